# Entiat-TMU global routing

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/corners.tcl
source $flow_dir/helpers.tcl
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
run_tool_hooks grt
set block [ord::get_db_block]
set known_cells [dict create]
foreach inst [$block getInsts] {
  dict set known_cells [$inst getName] 1
}
set out $::env(STAGE_OUTPUT)
file mkdir $out

# keep vias off the macro pins
# Each macro pin is a 24 nm square on M4 beside the macro's own M4 rails. A
# via dropped straight onto it leaves an M4 stub that the router widens into
# those rails, so M5 is blocked over a strip along every pin edge and each
# pin is entered along M4.
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set pin_x0 [tcl::mathfunc::min {*}$xs]
  set pin_x1 [tcl::mathfunc::max {*}$xs]
  set outline [$inst getBBox]
  lassign $macro_pin_strip outside inside
  if {$pin_x0 - [$outline xMin] < [$outline xMax] - $pin_x1} {
    set x0 [expr {$pin_x0 - [dbu $outside]}]
    set x1 [expr {$pin_x1 + [dbu $inside]}]
  } else {
    set x0 [expr {$pin_x0 - [dbu $inside]}]
    set x1 [expr {$pin_x1 + [dbu $outside]}]
  }
  odb::dbObstruction_create $block $m5 $x0 [tcl::mathfunc::min {*}$ys] $x1 [tcl::mathfunc::max {*}$ys]
}

# route on M2 to M7
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing $out/timing_routed.rpt

# repair slew, setup and hold on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
adopt_buffers $known_cells
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt
estimate_parasitics -global_routing
global_connect

# save
write_db $out/$design.odb
write_def $out/$design.def
report_utilization $out/utilization.rpt
report_stage_timing $out/timing_summary.rpt
report_macro_hold $out/macro_hold.rpt
