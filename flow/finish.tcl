# Entiat-TMU final views

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/corners.tcl
source $flow_dir/helpers.tcl
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set out $::env(STAGE_OUTPUT)
file mkdir $out

# check the placement once more
check_placement -verbose

# write the layout and the routed netlist
# The netlist leaves out the cells without logic, so it matches synthesis
# and the equivalence check.
write_db $out/$design.odb
write_def $out/$design.def
write_verilog -remove_cells $physical_only_cells $out/$design.v

# extract parasitics and time both corners
read_extraction $out/$design.spef
report_stage_timing $out/timing_summary.rpt
report_macro_hold $out/macro_hold.rpt
report_checks -path_delay max -scenes [lindex [dict keys $timing_corners] 0] -group_path_count 5 \
  -fields {slew cap fanout} -digits 1 > $out/timing_setup.rpt
report_checks -path_delay min -scenes [lindex [dict keys $timing_corners] end] -group_path_count 5 \
  -fields {slew cap fanout} -digits 1 > $out/timing_hold.rpt
