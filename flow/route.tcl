# Entiat-TMU detailed routing and fill

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/corners.tcl
source $flow_dir/helpers.tcl
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set out $::env(STAGE_OUTPUT)
file mkdir $out

# route in detail
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
require_clean_route $out/route_drc.rpt route

# check antennas
# The kit states no antenna rules, so this finds nothing unless that changes.
set antenna_faults [check_antennas -report_file $out/antenna.rpt]
puts "Antenna faults: $antenna_faults"

# fill every row
# Fillers carry only the M1 rails, so they go in after routing. Each gap
# takes fillers of its neighbours' threshold voltage, taps included.
filler_placement $filler_cells
global_connect
check_placement -verbose

# save
write_db $out/$design.odb
write_def $out/$design.def
report_utilization $out/utilization.rpt

# time the routed layout with extracted parasitics
read_extraction $out/$design.spef
report_stage_timing $out/timing_summary.rpt
report_macro_hold $out/macro_hold.rpt
