# Accumulate loop report

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings.tcl
source $root/flow/libraries.tcl
source $root/flow/helpers.tcl

# The hand-off promises 5% on-chip variation, which the constraints must set
# on cell and net delays alike. The script reads it back from the timer and
# fails when it is not in force.
set ocv_share 0.05

# exception commands that only hand back their words, for reading write_sdc
namespace eval ::exception_words {}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
  proc ::exception_words::$command {args} "concat $command \$args"
}

proc fail {message} {
  puts "loop_report: FAIL $message"
  if {[info exists ::env(LOOP_REPORT)]} {
    file delete $::env(LOOP_REPORT).new $::env(LOOP_REPORT)
  }
  exit 1
}

# find the worst loop path of one lane in its report
# The report must show a plain setup check over one period of core_clk, with
# no path delay, multicycle or other exception.
proc parse_loop {text period} {
  if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end]} {
    return [list 0 "no start or end point in the report"]
  }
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
  set statement "none, setup check of core_clk from $launch to $capture ps"
  list 1 $start $end $arrival $required $slack $statement
}

# flatten the object lists of an exception's option
proc exception_objects {words option} {
  set objects {}
  foreach name [list -$option -rise_$option -fall_$option] {
    foreach at [lsearch -all -exact $words $name] {
      set objects [concat $objects [lindex $words [expr {$at + 1}]]]
    }
  }
  while {[llength $objects] != [llength [concat {*}$objects]]} {
    set objects [concat {*}$objects]
  }
  return $objects
}

# tell whether an object list is core_clk or lies inside a lane
proc names_loop {objects prefix} {
  foreach object $objects {
    if {[sta::object_type $object] eq "Clock"} {
      if {[get_name $object] eq "core_clk"} {
        return 1
      }
    } elseif {[string first "$prefix." [get_full_name $object]] == 0 || [string first "$prefix/" [get_full_name $object]] == 0} {
      return 1
    }
  }
  return 0
}

set body {
  # read the routed layout with its extracted parasitics
  puts "loop_report: reading $::env(LOOP_DB) and $::env(LOOP_SPEF)"
  foreach file [list $::env(LOOP_DB) $::env(LOOP_SPEF) $::env(LOOP_SDC)] {
    if {![file readable $file]} {
      fail "cannot read $file"
    }
  }
  read_db $::env(LOOP_DB)
  set ::clock_tree_built 1
  read_sdc $::env(LOOP_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(LOOP_SPEF)
  set period [get_property [get_clocks core_clk] period]

  # list the drivers that the parasitics leave out
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set unannotated [dict create]
  foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)$} $line -> pin]} {
      dict set unannotated [string map {\\ {}} $pin] 1
    }
  }

  # read back the constraints in force, as the timer writes them
  set stream [file tempfile constraints_file loop_report.sdc]
  close $stream
  write_sdc $constraints_file
  set stream [open $constraints_file]
  set constraints [read $stream]
  close $stream
  file delete $constraints_file

  # check the design-wide derates of cell and net delays
  # A line that names no delay type sets cell and net delays together. Lines
  # with objects (the macros) or split by edge or path kind are left out.
  set derates [dict create]
  foreach line [split $constraints \n] {
    if {![regexp {^set_timing_derate\s+(.*)$} $line -> words] || [regexp {[\[\\]} $words]} {
      continue
    }
    if {[regexp {\-(rise|fall|clock|data)\M} $words]} {
      continue
    }
    set edge [expr {[lsearch -exact $words -late] >= 0 ? "late" : "early"}]
    set types [lsearch -all -inline -regexp $words {^-(cell_delay|net_delay)$}]
    if {$types eq ""} {
      set types {-cell_delay -net_delay}
    }
    foreach type $types {
      dict set derates $edge$type [lindex $words end]
    }
  }
  set wanted [dict create late [expr {1 + $ocv_share}] early [expr {1 - $ocv_share}]]
  dict for {edge value} $wanted {
    foreach type {-cell_delay -net_delay} {
      if {![dict exists $derates $edge$type] || abs([dict get $derates $edge$type] - $value) > 1e-6} {
        fail "the constraints set no $edge derate of $value on [string range $type 1 end]"
      }
    }
  }
  set ocv [format "%.0f%% OCV (derates %.2f late, %.2f early on cell and net delays)" \
    [expr {100 * $ocv_share}] [dict get $wanted late] [dict get $wanted early]]
  puts "loop_report: $ocv in force"

  # collect the exceptions in force that act on setup
  set exceptions {}
  set statement ""
  foreach line [split $constraints \n] {
    append statement $line \n
    if {![info complete $statement]} {
      continue
    }
    set command [lindex [regexp -inline {^[a-z_]+} $statement] 0]
    if {$command in {set_false_path set_multicycle_path set_max_delay}} {
      set words [namespace eval ::exception_words [string map {\\\n " "} $statement]]
      if {!("-hold" in $words && "-setup" ni $words)} {
        lappend exceptions $words
      }
    }
    set statement ""
  }
  puts "loop_report: [llength $exceptions] exceptions act on setup"

  # sort the accumulator registers by lane
  set lanes [dict create]
  set prefixes [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $lane_instance_regexp $name -> prefix lane] && [regexp $accumulator_regexp $name]} {
      dict lappend lanes $lane $name
      dict set prefixes $lane $prefix
    }
  }

  # time each lane's loop
  set out $::env(LOOP_REPORT)
  set rows {}
  set paths {}
  set worst ""
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    if {![dict exists $lanes $lane]} {
      fail "lane $lane has no accumulator registers"
    }
    set names [dict get $lanes $lane]
    set flops [get_cells $names]
    set data [get_pins -of_objects $flops -filter "direction == input && name == D"]
    if {[llength $data] != [llength $flops]} {
      fail "lane $lane: [llength $flops] accumulator registers but [llength $data] data pins"
    }

    # check that no exception in force reaches the loop
    # An exception reaches it when each of its from, through and to lists
    # that is given names core_clk or an instance of the lane.
    set prefix [dict get $prefixes $lane]
    foreach words $exceptions {
      set from [exception_objects $words from]
      set through [exception_objects $words through]
      set to [exception_objects $words to]
      if {($from eq "" || [names_loop $from $prefix]) && ($through eq "" || [names_loop $through $prefix]) \
          && ($to eq "" || [names_loop $to $prefix])} {
        fail "lane $lane: the loop is under an exception, [lindex $words 0] [lsearch -all -inline -glob $words -*]"
      }
    }

    # check that every accumulator bit ends a timed loop path
    set ends [find_timing_paths -path_delay max -from $flops -to $data -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $ends] != [llength $flops]} {
      fail "lane $lane: [llength $ends] of [llength $flops] accumulator bits end a timed loop path"
    }
    foreach end $ends {
      if {![$end is_check] || [$end is_path_delay] || [$end path_group_name] ne "core_clk" \
          || abs([sta::time_sta_ui [$end target_clk_time]] - $period) > 0.01} {
        fail "lane $lane: the loop path to [get_full_name [$end pin]] is not a plain setup check over one period"
      }
    }

    # parse the worst path of the lane
    with_output_to_variable text { report_checks -path_delay max -from $flops -to $data -digits 2 -fields {slew cap fanout} }
    lappend paths "lane $lane\n$text"
    set parsed [parse_loop $text $period]
    if {![lindex $parsed 0]} {
      fail "lane $lane: [lindex $parsed 1]"
    }
    lassign $parsed ok start end arrival required slack statement
    if {$start ni $names || $end ni $names} {
      fail "lane $lane: the worst path runs from $start to $end, not between accumulator registers"
    }
    foreach {line pin} [regexp -all -line -inline {^[\s0-9.-]+[\^v] (\S+) \(} $text] {
      if {[dict exists $unannotated $pin]} {
        fail "lane $lane: the net driven by $pin carries no parasitics"
      }
    }
    lappend rows [format "%-4d  %-36s  %-36s  %10.1f  %11.1f  %8.1f  %s" \
      $lane $start $end $arrival $required $slack $statement]
    puts "loop_report: lane $lane slack $slack ps, $start to $end"
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {[dict size $lanes] != $lane_count} {
    fail "found [dict size $lanes] lanes with accumulators, expected $lane_count"
  }
  if {$worst < 0} {
    fail "the worst lane misses its loop by [expr {-$worst}] ps"
  }

  # write the report, and replace the old one only when every lane passed
  set title "Accumulate loop of each lane"
  if {[info exists ::env(LOOP_TITLE)]} {
    set title [string trim $::env(LOOP_TITLE)]
  }
  set stream [open $out.new w]
  puts $stream "# $title"
  puts $stream "# layout $::env(LOOP_DB), parasitics $::env(LOOP_SPEF)"
  puts $stream "# constraints $::env(LOOP_SDC), core_clk period [format %g $period] ps, propagated clocks"
  puts $stream "# corner $corner_tag, $ocv, times in ps"
  puts $stream "# exception: none means that no exception in force reaches the lane's loop and that the"
  puts $stream "# timer checks the worst path as plain setup from launch to capture edge of core_clk"
  puts $stream ""
  puts $stream [format "%-4s  %-36s  %-36s  %10s  %11s  %8s  %s" \
    lane start_register end_register arrival required slack exception]
  puts $stream [join $rows \n]
  puts $stream ""
  puts $stream "# worst lane slack $worst ps"
  puts $stream ""
  puts $stream "# timer report of each lane's worst path"
  puts $stream [join $paths \n]
  close $stream
  file rename -force $out.new $out
  puts "loop_report: PASS, worst lane slack $worst ps, report in $out"
}

if {[catch $body message]} {
  fail $message
}
exit 0
