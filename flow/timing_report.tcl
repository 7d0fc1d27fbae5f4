# Placed timing report

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/libraries.tcl
source $flow_dir/helpers.tcl
read_db $::env(STAGE_INPUT)
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set out $::env(STAGE_OUTPUT)
file mkdir $out

# report the worst paths
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $out/timing.rpt
set summary [open $out/timing_summary.rpt w]
puts $summary "# slow corner, ideal clocks, wires estimated from placement, derates and uncertainty of the SDC"
foreach clock {core_clk ring_clk} {
  set slacks [lmap path [find_timing_paths -path_delay max -group_path_count 1 -to [all_registers -clock [get_clocks $clock] -data_pins]] {
    get_property $path slack
  }]
  puts $summary [format "worst_slack_%s_ps %.1f" $clock [tcl::mathfunc::min {*}$slacks]]
}
puts $summary [format "worst_slack_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "wns_ps %.1f" [expr {min(0.0, [sta::worst_slack -max])}]]
puts $summary [format "tns_ps %.1f" [sta::total_negative_slack -max]]

# report the accumulate loop of each lane
# The loop runs from each accumulator register of a lane back to the same
# registers, so only paths within one lane's accumulator are taken.
puts $summary [format "%-8s %6s %10s" lane flops loop_ps]
file delete $out/loops.rpt
foreach region [lsort -dictionary [lmap region [$block getRegions] { $region getName }]] {
  if {![regexp {^lane_([0-9]+)$} $region -> lane]} {
    continue
  }
  set names {}
  foreach group [[$block findRegion $region] getGroups] {
    foreach inst [$group getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {[regexp $accumulator_regexp $name]} {
        lappend names $name
      }
    }
  }
  if {$names eq ""} {
    error "no accumulator registers found in $region"
  }
  set flops [get_cells $names]
  set path [lindex [find_timing_paths -path_delay max -from $flops -to $flops] 0]
  if {$path eq ""} {
    error "no timed loop path in $region"
  }
  puts $summary [format "%-8s %6d %10.1f" $region [llength $names] [get_property $path slack]]
  report_checks -path_delay max -from $flops -to $flops -fields {slew cap fanout} -digits 1 >> $out/loops.rpt
}
close $summary
puts [read [open $out/timing_summary.rpt]]
