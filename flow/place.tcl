# Entiat-TMU global placement and scan

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/libraries.tcl
source $flow_dir/helpers.tcl
read_db $::env(STAGE_INPUT)
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
run_tool_hooks place
set block [ord::get_db_block]
set netlist_cells [dict create]
foreach inst [$block getInsts] {
  dict set netlist_cells [$inst getName] 1
}

# place globally, timing-driven
global_placement -timing_driven -density $place_density
adopt_buffers $netlist_cells

# stitch the chains by location
source $flow_dir/scan_stitch.tcl

# buffer the ports
# Every port that switches gets a buffer between its pin and the logic, so
# no port drives or loads a gate of the design directly.
buffer_ports -buffer_cell $port_buffer
adopt_buffers $netlist_cells

# buffer scan_en and repair slew and load
estimate_parasitics -placement
repair_design
adopt_buffers $netlist_cells

# legalize
detailed_placement
check_placement -verbose
report_scan_enable

# save
set out $::env(STAGE_OUTPUT)
file mkdir $out
write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v
report_utilization $out/utilization.rpt
report_regions $out/regions.rpt
