# Accumulate loop report

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings.tcl
source $root/flow/libraries.tcl
source $root/flow/helpers.tcl

proc fail {message} {
  puts "loop_report: FAIL $message"
  exit 1
}

# find the worst loop path of one lane in its report
# The report must show a plain setup check over one period of core_clk, with
# no path delay, multicycle or other exception.
proc parse_loop {text period} {
  if {![regexp {Path Group: (\S+)} $text -> group]} {
    return [list 0 "no path group in the report"]
  }
  if {$group ne "core_clk"} {
    return [list 0 "the path is in group $group, not core_clk"]
  }
  if {[regexp -nocase {max_delay|min_delay|multicycle|false} $text]} {
    return [list 0 "the path carries an exception"]
  }
  set edges [regexp -all -inline {([-0-9.]+)\s+[-0-9.]+\s+clock core_clk \(rise edge\)} $text]
  if {[llength $edges] != 4} {
    return [list 0 "no launch and capture edges of core_clk in the report"]
  }
  set launch [lindex $edges 1]
  set capture [lindex $edges 3]
  if {abs($launch) > 0.01 || abs($capture - $period) > 0.01} {
    return [list 0 "the path is checked from edge $launch to $capture, not over one period of $period"]
  }
  if {![regexp {library setup time} $text]} {
    return [list 0 "the path ends in no setup check"]
  }
  if {![regexp {([-0-9.]+)\s+data arrival time} $text -> arrival]} {
    return [list 0 "no data arrival time in the report"]
  }
  if {![regexp {\n\s+([-0-9.]+)\s+data required time\n-+\n} $text -> required]} {
    return [list 0 "no data required time in the report"]
  }
  if {![regexp {\n\s+([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack verdict]} {
    return [list 0 "no slack in the report"]
  }
  list 1 $slack $arrival $required
}

set body {
  # read the routed layout with its extracted parasitics
  puts "loop_report: reading $::env(LOOP_DB) and $::env(LOOP_SPEF)"
  read_db $::env(LOOP_DB)
  set ::clock_tree_built 1
  read_sdc $::env(LOOP_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(LOOP_SPEF)
  set period [get_property [get_clocks core_clk] period]

  # sort the accumulator registers by lane
  set lanes [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $lane_instance_regexp $name -> prefix lane] && [regexp $accumulator_regexp $name]} {
      dict lappend lanes $lane $name
    }
  }

  # time each lane's loop
  set out $::env(LOOP_REPORT)
  file delete $out.paths
  set lines [list [format "%-6s %6s %9s %10s %11s %9s" lane flops ends arrival_ps required_ps slack_ps]]
  set worst ""
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    if {![dict exists $lanes $lane]} {
      fail "lane $lane has no accumulator registers"
    }
    set flops [get_cells [dict get $lanes $lane]]
    set data [get_pins -of_objects $flops -filter "direction == input && name == D"]
    if {[llength $data] != [llength $flops]} {
      fail "lane $lane: [llength $flops] accumulator registers but [llength $data] data pins"
    }

    # check that every accumulator bit ends a timed loop path
    set ends [find_timing_paths -path_delay max -from $flops -to $data -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $ends] != [llength $flops]} {
      fail "lane $lane: [llength $ends] of [llength $flops] accumulator bits end a timed loop path"
    }
    foreach end $ends {
      if {![$end is_check] || [$end is_path_delay] || [$end path_group_name] ne "core_clk"} {
        fail "lane $lane: the loop path to [get_full_name [$end pin]] is not a plain setup check"
      }
    }

    with_output_to_variable text { report_checks -path_delay max -from $flops -to $data -digits 2 -fields {slew cap fanout} }
    set stream [open $out.paths a]
    puts $stream "lane $lane\n$text"
    close $stream
    set parsed [parse_loop $text $period]
    if {![lindex $parsed 0]} {
      fail "lane $lane: [lindex $parsed 1]"
    }
    lassign $parsed ok slack arrival required
    lappend lines [format "%-6d %6d %9d %10.1f %11.1f %9.1f" $lane [llength $flops] [llength $ends] $arrival $required $slack]
    puts "loop_report: lane $lane slack $slack ps"
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {[dict size $lanes] != $lane_count} {
    fail "found [dict size $lanes] lanes with accumulators, expected $lane_count"
  }

  # write the report
  set stream [open $out w]
  puts $stream "# accumulate loop of each lane, SS, 5% OCV, extracted parasitics"
  puts $stream [join $lines \n]
  close $stream
  puts [join $lines \n]
  if {$worst < 0} {
    fail "the worst lane misses its loop by [expr {-$worst}] ps"
  }
  puts "loop_report: PASS, worst lane slack $worst ps"
}

if {[catch $body message]} {
  fail $message
}
exit 0
