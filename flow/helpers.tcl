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
