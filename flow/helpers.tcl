# Flow helpers

proc um {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc master_area {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# find the scan flop that replaces a plain flop
proc scan_twin {master} {
  if {[regexp $::plain_flop_pattern [$master getName] -> vt]} {
    return [[ord::get_db] findMaster $::scan_flop_base$vt]
  }
  return $master
}

# find both banks of a macro, bank 0 first
proc macros_of {master_name} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  if {[dict size $found] != 2} {
    error "expected two instances of $master_name, found [dict size $found]"
  }
  lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }
}

# report outline and utilization, with plain flops at their scan twins' area if asked
proc report_utilization {file {as_scan 0}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set width [um [$core dx]]
  set height [um [$core dy]]
  set cells 0.0
  set taps 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area [expr {$as_scan ? [scan_twin $master] : $master}]]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP" || [$master getName] eq $::tap_master} {
      set taps [expr {$taps + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set utilization [expr {100.0 * ($cells + $taps + $macros) / ($width * $height)}]
  set text [format "core_width_um %.3f\ncore_height_um %.3f\naspect %.3f\ncell_area_um2 %.1f\ntap_area_um2 %.1f\nmacro_area_um2 %.1f\nutilization_pct %.2f\n" \
    $width $height [expr {$height / $width}] $cells $taps $macros $utilization]
  puts -nonewline $text
  set stream [open $file w]
  puts -nonewline $stream $text
  close $stream
}

proc box_of {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

proc cells_area {insts} {
  set area 0.0
  foreach inst $insts {
    set area [expr {$area + [master_area [$inst getMaster]]}]
  }
  return $area
}

# round heights to whole rows, to a given total if one is given
# The rows left by rounding down go to the largest remainders.
proc share_rows {heights total} {
  if {$total < 0} {
    return [lmap height $heights { expr {int(ceil($height - 1e-6))} }]
  }
  set rows [lmap height $heights { expr {int(floor($height))} }]
  set order [lsort -real -decreasing -indices [lmap height $heights { expr {$height - floor($height)} }]]
  set left [expr {$total - [tcl::mathop::+ {*}$rows]}]
  foreach index [lrange $order 0 [expr {$left - 1}]] {
    lset rows $index [expr {[lindex $rows $index] + 1}]
  }
  return $rows
}

# find the extreme edge of a set of instances
proc edge_of {insts edge pick} {
  set values [lmap inst $insts { um [[$inst getBBox] $edge] }]
  tcl::mathfunc::$pick {*}$values
}

# report each region with the area of its members and of all cells placed in it
proc report_regions {file} {
  set block [ord::get_db_block]
  set stream [open $file w]
  set header [format "%-10s %6s %9s %8s %10s %10s" region boxes area_um2 cells member_pct placed_pct]
  puts $header
  puts $stream $header
  foreach region [$block getRegions] {
    set boxes [$region getBoundaries]
    set members {}
    foreach group [$region getGroups] {
      set members [concat $members [$group getInsts]]
    }
    set area 0.0
    set placed 0.0
    foreach box $boxes {
      set area [expr {$area + [um [$box getDX]] * [um [$box getDY]]}]
      foreach inst [$block getInsts] {
        if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
          continue
        }
        set cell [$inst getBBox]
        set overlap_x [expr {min([$cell xMax], [$box xMax]) - max([$cell xMin], [$box xMin])}]
        set overlap_y [expr {min([$cell yMax], [$box yMax]) - max([$cell yMin], [$box yMin])}]
        if {$overlap_x > 0 && $overlap_y > 0} {
          set placed [expr {$placed + [um $overlap_x] * [um $overlap_y]}]
        }
      }
    }
    set line [format "%-10s %6d %9.1f %8d %10.1f %10.1f" [$region getName] [llength $boxes] $area \
      [llength $members] [expr {100 * [cells_area $members] / $area}] [expr {100 * $placed / $area}]]
    puts $line
    puts $stream $line
  }
  close $stream
}

# put new cells whose loads all lie in one fence into that fence's group
# Cells of the netlist keep their places, so a feeder register that serves
# one lane stays out of its fence.
proc adopt_buffers {known} {
  set adopted 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getGroup] ne "NULL" || [dict exists $known [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    set groups {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getInst] ne $inst} {
          lappend groups [[$load getInst] getGroup]
        }
      }
      if {[llength [[$iterm getNet] getBTerms]] > 0} {
        lappend groups NULL
      }
    }
    set groups [lsort -unique $groups]
    if {[llength $groups] == 1 && $groups ne "NULL"} {
      $groups addInst $inst
      incr adopted
    }
  }
  puts "Adopted $adopted new cells into the fences of their loads"
}

# report the scan_en tree
proc report_scan_enable {} {
  set net [[[ord::get_db_block] findBTerm scan_en] getNet]
  puts "scan_en drives [llength [$net getITerms]] pins directly"
}

# read the functional constraints with scan_en free
# Case analysis on scan_en would hide the shift paths into SI and, through the
# clock gates' SE pins, the registers behind every gate, so hold repair would
# miss scan shift. Setup from scan_en is left to the shift mode, whose period
# is 8.5 times longer.
# Source the layout tool's hooks that the make include names for this stage.
# PNR_HOOKS lists files; each is sourced at global level with ::hook_stage set.
proc run_tool_hooks {stage} {
  if {![info exists ::env(PNR_HOOKS)]} {
    return
  }
  set ::hook_stage $stage
  foreach hook $::env(PNR_HOOKS) {
    uplevel #0 [list source $hook]
  }
}

proc read_flow_constraints {} {
  read_sdc $::env(FLOW_SDC)
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

# find the macro pins that the clock network reaches
proc macro_clock_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin ne "NULL" && $pin ne "" && [sta::is_clock $pin]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [um $x] [um $y]
}

proc is_clock_gate {inst} {
  regexp {^ICG} [[$inst getMaster] getName]
}

proc is_tree_cell {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

# list the nets of a clock ahead of its gates
proc ungated_clock_nets {root_name} {
  set found {}
  set todo [list [[[ord::get_db_block] findBTerm $root_name] getNet]]
  while {$todo ne ""} {
    set todo [lassign $todo net]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![is_tree_cell $inst]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend todo [$output getNet]
        }
      }
    }
  }
  return $found
}

# find the ungated net of a clock that feeds the clock gate nearest a point
proc nearest_gate_net {root_name x y} {
  set best ""
  foreach net [ungated_clock_nets $root_name] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![is_clock_gate [$iterm getInst]]} {
        continue
      }
      lassign [pin_location $iterm] gate_x gate_y
      set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "$root_name reaches no clock gate"
  }
  return $best
}

# report worst and total slack of setup and hold at each corner
proc report_stage_timing {file} {
  set stream [open $file w]
  set header [format "%-6s %-6s %10s %12s %9s" corner check worst_ps total_ps failing]
  puts $header
  puts $stream $header
  foreach corner [dict keys $::timing_corners] {
    foreach {side check} {max setup min hold} {
      set worst ""
      foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      set total 0.0
      set failing 0
      foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 \
          -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $end slack]}]
        incr failing
      }
      set line [format "%-6s %-6s %10.1f %12.1f %9d" $corner $check $worst $total $failing]
      puts $line
      puts $stream $line
    }
  }
  close $stream
}

# report the buffers in front of each macro's inputs and its worst hold at each corner
# A buffer counts when it lies between a macro input and the cell that
# drives it, so hold buffers and any repair buffer on those nets are counted.
proc report_macro_hold {file} {
  set stream [open $file w]
  set header [format "%-8s %7s %8s %s" macro inputs buffers [join [lmap corner [dict keys $::timing_corners] { format "%12s" hold_${corner}_ps }] " "]]
  puts $header
  puts $stream $header
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set buffers [dict create]
    set pins {}
    foreach iterm [$inst getITerms] {
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [sta::is_clock $pin]} {
        continue
      }
      lappend pins $pin
      set net [$iterm getNet]
      while {1} {
        set driver NULL
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} {
            set driver $candidate
          }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
          break
        }
        dict set buffers [[$driver getInst] getName] 1
        set net [[[$driver getInst] findITerm A] getNet]
      }
    }
    set holds {}
    foreach corner [dict keys $::timing_corners] {
      set worst ""
      foreach end [find_timing_paths -path_delay min -scenes $corner -to $pins -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend holds [format "%12.1f" $worst]
    }
    set line [format "%-8s %7d %8d %s" [string map {.u_macro {}} [$inst getName]] [llength $pins] [dict size $buffers] [join $holds " "]]
    puts $line
    puts $stream $line
  }
  close $stream
}

# find the rising-edge latency of a clock pin, early and late
proc pin_latency {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin] in: $text"
  }
  list $early $late
}

proc clock_reaches {pin clock} {
  with_output_to_variable text { report_arrival -scene [lindex [dict keys $::timing_corners] 0] $pin }
  string match "*($clock ^)*" $text
}

# find the clock pins of a clock's registers, clock gates and macros left out
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {![[$inst getMaster] isBlock] && ![is_clock_gate $inst]} {
      lappend pins $pin
    }
  }
  return $pins
}

# extract the routed layout, write its parasitics and time every corner with them
proc read_extraction {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner [dict keys $::timing_corners] {
    read_spef -corner $corner $spef
  }
}

# fail a stage whose detailed routing leaves any marker, supply metal included
proc require_clean_route {report stage} {
  set stream [open $report]
  set markers [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  if {$markers > 0} {
    error "$stage: the router leaves $markers markers ([file tail $report])"
  }
  puts "$stage: the router leaves 0 markers"
}
