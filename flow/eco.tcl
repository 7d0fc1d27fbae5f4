# Entiat-TMU ECO on the routed layout

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/corners.tcl
source $flow_dir/helpers.tcl
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
run_tool_hooks eco
set block [ord::get_db_block]
set out $::env(STAGE_OUTPUT)
file mkdir $out

# time the routed layout on extracted parasitics
remove_fillers
read_extraction $out/routed.spef
report_stage_timing $out/timing_before.rpt

# note each cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair slew, setup and hold where the routed layout misses them
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement -verbose

# take the wires off every net of a new, resized or moved cell
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  odb::dbWire_destroy [$net getWire]
}
puts "ECO: rerouting [dict size $touched] nets"
global_route -end_incremental

# route the changes and fill every row again
detailed_route -output_drc $out/eco_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
require_clean_route $out/eco_drc.rpt eco
set antenna_faults [check_antennas -report_file $out/antenna.rpt]
puts "Antenna faults: $antenna_faults"
filler_placement $filler_cells
global_connect
check_placement -verbose

# save
write_db $out/$design.odb
write_def $out/$design.def
report_utilization $out/utilization.rpt

# time the result
read_extraction $out/$design.spef
report_stage_timing $out/timing_summary.rpt
report_macro_hold $out/macro_hold.rpt
