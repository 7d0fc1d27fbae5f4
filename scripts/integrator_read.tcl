# Block views as the core reads them

set role $::env(INTEGRATOR_ROLE)
set corner $::env(INTEGRATOR_CORNER)
set out_dir $::env(INTEGRATOR_DIR)
set failures {}
file mkdir $out_dir

proc say {text} {
  puts "integrator_read: $text"
  flush stdout
}

proc fail {text} {
  lappend ::failures $text
  say "FAIL $text"
}

proc ps {seconds} {
  expr {$seconds * 1e12}
}

# port groups with their clocks and budgets in ps
# Scan ports carry nothing in functional mode and get half the period of their clock.
set scan_core scan_en
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_core "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set budgets [list \
  op_ core_clk 530 {op_*} \
  tw_ core_clk 590 {tw_*} \
  cr_ core_clk 470 {cr_*} \
  ring_in_ ring_clk 2500 {ring_in_*} \
  ring_out_ ring_clk 2500 {ring_out_*} \
  scan_ core_clk 588 $scan_core \
  scan_ ring_clk 2500 {scan_in[16] scan_out[16]}]
set resets {core_rst_n 1000 ring_rst_n 5000}
set groups {op_ tw_ cr_ ring_in_ ring_out_ scan_ reset}

proc group_ports {group} {
  if {$group eq "reset"} {
    return [get_ports [dict keys $::resets]]
  }
  set ports {}
  foreach {name clock delay patterns} $::budgets {
    if {$name eq $group} {
      set ports [concat $ports [get_ports $patterns]]
    }
  }
  return $ports
}

# find the earliest and latest rising clock arrival at a pin
proc rise_arrivals {pin} {
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      lappend times [ps [[$paths next] arrival]]
    }
    $paths finish
  }
  if {$times eq ""} {
    error "no clock reaches [get_full_name $pin]"
  }
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# find a group's worst slack, and its worst slack once the budget counts from the clock pin
# Sign-off counts a budget from the clock's arrival at a reference register, the
# late arrival for setup and the early one for hold. Taking that arrival out
# again lets flat and model slacks compare. A reset's bound ignores the clock,
# while the model's check still holds its latency, so there the register's
# clock is added.
set references {}

proc worst_slacks {ports side} {
  set queries {}
  set inputs [get_ports -quiet $ports -filter "direction == input"]
  set outputs [get_ports -quiet $ports -filter "direction == output"]
  if {[llength $inputs]} {
    lappend queries [list -from $inputs]
  }
  if {[llength $outputs]} {
    lappend queries [list -to $outputs]
  }
  set worst ""
  set from_pin ""
  set port ""
  # Read each search's paths before the next, which frees them.
  foreach query $queries {
    foreach end [find_timing_paths {*}$query -path_delay $side -group_path_count 1] {
      set slack [ps [$end slack]]
      if {[$end is_output_delay]} {
        set shift [expr {-[ps [$end target_clk_delay]]}]
        set name [get_full_name [$end pin]]
      } elseif {[$end is_path_delay]} {
        set shift [ps [$end target_clk_delay]]
        set name [get_full_name [get_property $end startpoint]]
      } else {
        set clock [get_name [get_property $end startpoint_clock]]
        set shift 0.0
        if {[dict exists $::references $clock]} {
          set shift [lindex [dict get $::references $clock] [expr {$side eq "max"}]]
        }
        set name [get_full_name [get_property $end startpoint]]
      }
      if {$side eq "min"} {
        set shift [expr {-$shift}]
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set port $name
      }
      if {$from_pin eq "" || $slack + $shift < $from_pin} {
        set from_pin [expr {$slack + $shift}]
      }
    }
  }
  list $worst $from_pin $port
}

# time every group at both checks and write the figures
proc report_groups {file} {
  set flat [expr {$::role eq "flat"}]
  set stream [open $file w]
  puts $stream [join {group check slack_ps from_pin_ps port} \t]
  if {$flat} {
    say [format "%-9s %-5s %9s %9s  %s" group check slack from_pin port]
  } else {
    say [format "%-9s %-5s %9s  %s" group check slack port]
  }
  foreach group $::groups {
    set ports [group_ports $group]
    foreach {side check} {max setup min hold} {
      lassign [worst_slacks $ports $side] worst from_pin port
      if {$worst eq "" && $group eq "reset" && $check eq "hold"} {
        say [format "%-9s %-5s %9s  %s" $group $check - "false path"]
        continue
      }
      if {$worst eq ""} {
        fail "$group $check: no timed path"
        continue
      }
      if {$flat} {
        say [format "%-9s %-5s %9.1f %9.1f  %s" $group $check $worst $from_pin $port]
      } else {
        say [format "%-9s %-5s %9.1f  %s" $group $check $worst $port]
      }
      puts $stream [join [list $group $check [format %.2f $worst] [format %.2f $from_pin] $port] \t]
    }
  }
  close $stream
}

proc read_table {file} {
  set found {}
  set stream [open $file]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] group check slack from_pin port
    dict set found $group,$check [list $slack $from_pin $port]
  }
  close $stream
  return $found
}

# read the rows of the first table after a line of the interface document
proc table_rows {lines title} {
  set start [lsearch -exact $lines $title]
  if {$start < 0} {
    error "the interface has no '$title'"
  }
  set rows {}
  set rules 0
  foreach line [lrange $lines $start end] {
    if {[regexp {^=+\s+=+} $line]} {
      incr rules
    } elseif {$rules == 2} {
      lappend rows $line
    }
    if {$rules == 3} {
      return $rows
    }
  }
  error "the table after '$title' has no end"
}

# read the west pin order and the ring ports' edges from the interface
proc interface_pins {file} {
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream

  set west {}
  foreach row [table_rows $lines "West-edge pin order"] {
    regsub {^[0-9]+\s+} [string trim $row] {} names
    foreach name [split $names ,] {
      set name [string trim $name]
      if {[regexp {^(\w+)\[([0-9]+):([0-9]+)\]$} $name -> base high low]} {
        # Buses run from bit 0 in the north to their highest bit in the south.
        for {set bit [expr {min($low, $high)}]} {$bit <= max($low, $high)} {incr bit} {
          lappend west "$base\[$bit\]"
        }
      } elseif {$name ne ""} {
        lappend west $name
      }
    }
  }

  set edges {}
  foreach row [table_rows $lines "Ring clock domain:"] {
    if {![regexp {^(\w+)\s+(in|out)\s+([0-9]+)\s+(\w+)} $row -> name direction bits edge]} {
      continue
    }
    if {$bits == 1} {
      dict lappend edges $edge $name
    } else {
      for {set bit 0} {$bit < $bits} {incr bit} {
        dict lappend edges $edge "$name\[$bit\]"
      }
    }
  }
  list $west $edges
}

# check each pin's edge and the west order against the interface
proc check_pins {master interface} {
  lassign [interface_pins $interface] west_order ring_edges
  set width [$master getWidth]
  set height [$master getHeight]
  set found {west {} east {} north {} south {} inside {}}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {$boxes eq ""} {
      fail "pins: [$mterm getName] has no shape"
      continue
    }
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
    if {$x0 <= 0} {
      set edge west
    } elseif {$x1 >= $width} {
      set edge east
    } elseif {$y1 >= $height} {
      set edge north
    } elseif {$y0 <= 0} {
      set edge south
    } else {
      set edge inside
    }
    dict lappend found $edge [list [$mterm getName] [expr {($y0 + $y1) / 2}]]
  }

  # west edge, north to south
  set west [lmap pin [lsort -integer -decreasing -index 1 [dict get $found west]] { lindex $pin 0 }]
  set missing [lmap name $west_order { if {$name in $west} continue; set name }]
  set extra [lmap name $west { if {$name in $west_order} continue; set name }]
  if {$missing ne "" || $extra ne ""} {
    fail "pins: west edge lacks [llength $missing] ([lrange $missing 0 3]) and has [llength $extra] others ([lrange $extra 0 3])"
  } elseif {$west ne $west_order} {
    for {set at 0} {[lindex $west $at] eq [lindex $west_order $at]} {incr at} {}
    fail "pins: west order breaks at place [expr {$at + 1}], [lindex $west $at] where the interface has [lindex $west_order $at]"
  } else {
    say "pins: west edge holds [llength $west] pins in the interface order, [lindex $west 0] to [lindex $west end]"
  }

  # other edges, and no pin inside the outline
  foreach edge {north south east inside} {
    set have [lsort [lmap pin [dict get $found $edge] { lindex $pin 0 }]]
    set want [expr {[dict exists $ring_edges $edge] ? [lsort [dict get $ring_edges $edge]] : {}}]
    if {$have ne $want} {
      set missing [lmap name $want { if {$name in $have} continue; set name }]
      set extra [lmap name $have { if {$name in $want} continue; set name }]
      fail "pins: $edge edge lacks {$missing} and has {$extra}"
    } elseif {$edge eq "inside"} {
      say "pins: none inside the outline"
    } else {
      say "pins: $edge edge holds [llength $have] pins, as the interface has them"
    }
  }
}

# write a top with the block as its only instance and one port for each of its pins
proc write_top {master file} {
  set ports {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(\w+)\[([0-9]+)\]$} [$mterm getName] -> base bit]} {
      dict lappend ports $base [list $direction $bit]
    } else {
      dict lappend ports [$mterm getName] [list $direction -1]
    }
  }
  set stream [open $file w]
  puts $stream "// Generated by scripts/integrator_read.tcl from the abstract of [$master getName]"
  puts $stream "module [$master getName]_top ([join [dict keys $ports] {, }]);"
  dict for {name bits} $ports {
    set high [tcl::mathfunc::max {*}[lmap bit $bits { lindex $bit 1 }]]
    if {$high >= 0 && [llength $bits] != $high + 1} {
      fail "pins: bus $name has [llength $bits] bits up to bit $high"
    }
    set range [expr {$high >= 0 ? "\[$high:0\] " : ""}]
    puts $stream "  [lindex $bits 0 0] $range$name;"
  }
  set connections [lmap name [dict keys $ports] { format ".%s(%s)" $name $name }]
  puts $stream "  [$master getName] u_block ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream
  dict size $ports
}

# report the clock latency that the model holds for each clock
proc report_model_latency {} {
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -digits 1
  set text [sta::redirect_string_end]
  set found {}
  set clock ""
  set edges ""
  foreach line [split $text \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
      continue
    }
    if {[regexp {^(rise|fall) -> (rise|fall)} $line edges]} {
      continue
    }
    if {$edges eq "rise -> rise" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+) internal clock latency} $line -> early late]} {
      dict set found $clock [list $early $late]
    }
  }
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    if {![dict exists $found $clock]} {
      fail "the model gives $clock no clock latency inside the block"
      continue
    }
    lassign [dict get $found $clock] early late
    say "$clock latency inside the block, rising: $early ps early to $late ps late"
  }
}

# read the libraries of one corner
foreach lef $::env(INTEGRATOR_LEFS) {
  read_lef $lef
}
foreach lib $::env(INTEGRATOR_LIBS) {
  read_liberty $lib
}

if {$role eq "flat"} {
  # link the routed netlist with sign-off's parasitics and constraints
  say "$corner flat session on $::env(INTEGRATOR_NETLIST) with $::env(INTEGRATOR_SPEF)"
  read_verilog $::env(INTEGRATOR_NETLIST)
  link_design $::env(INTEGRATOR_DESIGN)
  read_spef $::env(INTEGRATOR_SPEF)
  set ::clock_tree_built 1
  source $::env(INTEGRATOR_SDC)
  # Read the parasitics again, because the constraints ask for arrivals and the
  # timer then keeps the nets it reduced before the last loads were set.
  read_spef $::env(INTEGRATOR_SPEF)
  set_propagated_clock [all_clocks]

  # find the registers that the budgets count from
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set pin [lindex [at_mean_arrival $clock] end]
    dict set references $clock [rise_arrivals $pin]
    lassign [dict get $references $clock] early late
    say [format "%s budgets count from %s, %.1f ps early and %.1f ps late" $clock [get_full_name $pin] $early $late]
  }

  say "$corner flat port paths in ps, budgets from the mean clock arrival at the registers"
  report_groups $out_dir/flat_$corner.tsv
} else {
  # check the abstract's pins
  set block_lef [lindex $::env(INTEGRATOR_LEFS) end]
  set block_lib [lindex $::env(INTEGRATOR_LIBS) end]
  say "$corner model session on $block_lef and $block_lib"
  set master ""
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {[$candidate isBlock]} {
        set master $candidate
      }
    }
  }
  if {$master eq ""} {
    error "$block_lef holds no block"
  }
  check_pins $master $::env(INTEGRATOR_INTERFACE)

  # link a one-instance top
  set top_file $out_dir/[$master getName]_top.v
  set port_count [write_top $master $top_file]
  read_verilog $top_file
  link_design [$master getName]_top
  set lef_pins [lsort [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    list [$mterm getName] [string tolower [$mterm getIoType]]
  }]]

  # compare the abstract's pins with the timing view's
  set lib_pins {}
  set ports [[get_lib_cells */[$master getName]] liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set bits [list $port]
    if {[$port is_bus]} {
      set bits {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend bits [$members next]
      }
      $members finish
    }
    foreach bit $bits {
      set direction [sta::liberty_port_direction $bit]
      if {$direction ni {power ground}} {
        lappend lib_pins [list [get_name $bit] $direction]
      }
    }
  }
  $ports finish
  set lib_pins [lsort $lib_pins]
  if {$lef_pins ne $lib_pins} {
    set only_lef [lmap pin $lef_pins { if {$pin in $lib_pins} continue; set pin }]
    set only_lib [lmap pin $lib_pins { if {$pin in $lef_pins} continue; set pin }]
    fail "pins: [llength $only_lef] only in the abstract ([lrange $only_lef 0 2]), [llength $only_lib] only in the timing view ([lrange $only_lib 0 2])"
  } else {
    say "top: $port_count ports in $top_file, [llength $lib_pins] pins alike in the abstract and the timing view"
  }

  # clocks, drivers, loads and derates of the core
  create_clock -name core_clk -period 1000 [get_ports core_clk]
  create_clock -name ring_clk -period 5000 [get_ports ring_clk]
  set_clock_uncertainty -setup 35 [all_clocks]
  set_clock_uncertainty -hold 8 [all_clocks]
  set_propagated_clock [all_clocks]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
  set_load 5 [all_inputs]
  set_load 5 [all_outputs]
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay

  # Hold scan_en low, since the functional mode never shifts.
  set_case_analysis 0 [get_ports scan_en]

  # asynchronous resets
  foreach {port period} $resets {
    # The reset only enters a two-flop synchronizer, so its wire is bounded to one period of its clock.
    set_max_delay -ignore_clock_latency $period -from [get_ports $port]
    # A synchronizer's first stage needs no hold check on an asynchronous pin.
    set_false_path -hold -from [get_ports $port]
  }

  # port budgets
  foreach {group clock delay patterns} $budgets {
    set inputs [get_ports $patterns -filter "direction == input"]
    set outputs [get_ports $patterns -filter "direction == output"]
    if {[llength $inputs]} {
      set_input_delay -clock $clock -max $delay $inputs
      set_input_delay -clock $clock -min 0 $inputs
    }
    if {[llength $outputs]} {
      set_output_delay -clock $clock -max $delay $outputs
      set_output_delay -clock $clock -min 0 $outputs
    }
  }

  report_model_latency
  say "$corner model port paths in ps, budgets from the clock at the block's pin"
  report_groups $out_dir/model_$corner.tsv

  # compare with the flat figures
  # The model is judged by what remains once the clock shift is taken out. It
  # fails where that makes it more optimistic than flat timing by more than the
  # tolerance, or where the budget would be missed.
  set flat_file $::env(INTEGRATOR_FLAT)
  set tolerance $::env(INTEGRATOR_TOLERANCE)
  if {![file exists $flat_file]} {
    fail "no flat figures in $flat_file"
  } else {
    say "$corner model against flat in ps: the clock shift is the reference arrival, the rest what remains"
    say [format "%-9s %-5s %9s %9s %11s %9s %9s" group check model flat difference clock rest]
    set flat [read_table $flat_file]
    set model [read_table $out_dir/model_$corner.tsv]
    set worst_rest ""
    dict for {key values} $flat {
      lassign [split $key ,] group check
      lassign $values flat_slack flat_from_pin
      if {![dict exists $model $key]} {
        fail "$group $check: flat timing has a figure and the model none"
        continue
      }
      set model_slack [lindex [dict get $model $key] 0]
      set clock_shift [expr {$flat_from_pin - $flat_slack}]
      set rest [expr {$model_slack - $flat_from_pin}]
      say [format "%-9s %-5s %9.1f %9.1f %11.1f %9.1f %9.1f" $group $check $model_slack $flat_slack \
        [expr {$model_slack - $flat_slack}] $clock_shift $rest]
      if {$rest > $tolerance} {
        fail [format "%s %s: the model is %.1f ps more optimistic than flat timing, over %s ps" $group $check $rest $tolerance]
      }
      if {$model_slack - $clock_shift < 0} {
        fail [format "%s %s: %.1f ps against the budget counted from the registers" $group $check [expr {$model_slack - $clock_shift}]]
      }
      if {$worst_rest eq "" || $rest > $worst_rest} {
        set worst_rest $rest
      }
    }
    if {$worst_rest ne ""} {
      say [format "largest rest %+.1f ps, where a positive rest is the model's optimism, against a tolerance of %s ps" $worst_rest $tolerance]
    }
  }
}

if {$failures eq ""} {
  say "PASS, $corner $role session"
} else {
  say "FAIL, $corner $role session: [llength $failures] findings"
  exit 1
}
