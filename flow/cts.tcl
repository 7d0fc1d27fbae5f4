# Entiat-TMU clock tree

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/corners.tcl
source $flow_dir/helpers.tcl
read_db $::env(STAGE_INPUT)
read_flow_constraints
source $platform_dir/setRC.tcl
run_tool_hooks cts
set block [ord::get_db_block]
set out $::env(STAGE_OUTPUT)
file mkdir $out
set known_cells [dict create]
foreach inst [$block getInsts] {
  dict set known_cells [$inst getName] 1
}

# price clock wires on M5
# The platform's clock wire value is 51 ohm/um, nearly three times what the
# tree's own layers give, and it would make the builder stack buffers.
set_wire_rc -clock -layer $clock_wire_layer

# take the macros off the clock
# The builder would give them a tree of their own, clocked far ahead of the
# registers. They join the register tree after it is built.
set macro_pins {}
foreach iterm [macro_clock_pins] {
  lappend macro_pins $iterm [$iterm getNet]
  $iterm disconnect
}
puts "Took [expr {[llength $macro_pins] / 2}] macro clock pins off the tree"

# build both trees
# Options of the tree builder that OpenROAD lacks come from the tool setup.
set tool_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$tool_args
set_propagated_clock [all_clocks]

# hang each macro on the register tree, level with the clock gates
# Each macro gets a clock buffer of its own beside its clock pins, fed from
# the ungated net of the clock gate nearest to it. The heavy macro pins stay
# off the balanced tree, and the macro is clocked a little ahead of the
# registers around it, which takes part of the hold that its inputs need at
# the fast corner. Hold repair adds the rest.
set macro_clocks [dict create]
foreach {iterm root} $macro_pins {
  dict lappend macro_clocks [[$iterm getInst] getName] $iterm $root
}
dict for {macro pins} $macro_clocks {
  set xs {}
  set ys {}
  foreach {iterm root} $pins {
    lassign [pin_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set feed [nearest_gate_net [$root getName] $x $y]
  set name [string map {.u_macro {} . _} $macro]_clock
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach {iterm root} $pins {
    $iterm connect $net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] ${name}_buffer]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  set box [[$block findInst $macro] getBBox]
  set side [expr {$x < [um [$box xCenter]] ? -1 : 1}]
  $buffer setLocation [dbu [expr {$x + $side * $macro_clock_offset}]] [dbu $y]
  $buffer setPlacementStatus PLACED
  puts [format "%s clocked from %s by %s" $macro [$feed getName] [$buffer getName]]
}
detailed_placement

# time the tree and the ports against it
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1 > $out/clock_tree_built.rpt
report_clock_skew -digits 1 >> $out/clock_tree_built.rpt
report_macro_hold $out/macro_hold_before.rpt

# repair setup at the slow corner and hold at both
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
adopt_buffers $known_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# connect the supplies of the new cells
global_connect

# save
write_db $out/$design.odb
write_def $out/$design.def
report_utilization $out/utilization.rpt
report_stage_timing $out/timing_summary.rpt
report_macro_hold $out/macro_hold.rpt
