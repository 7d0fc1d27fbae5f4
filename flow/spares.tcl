# Entiat-TMU spare cells

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/libraries.tcl
source $flow_dir/helpers.tcl
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set site [[lindex [$block getRows] 0] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# lay out one cluster in two rows
# Each row has its own tie cell, which holds every input of that row low.
set cluster_rows {}
set cluster_width 0.0
foreach row $spare_rows {
  set cells {}
  set width 0.0
  foreach kind $row {
    set master [$db findMaster [dict get $spare_masters $kind]]
    if {$master eq "NULL"} {
      error "no master [dict get $spare_masters $kind] for spare kind $kind"
    }
    lappend cells $kind $master $width
    set width [expr {$width + [um [$master getWidth]]}]
  }
  lappend cluster_rows $cells
  set cluster_width [expr {max($cluster_width, $width)}]
}
set cluster_height [expr {[llength $cluster_rows] * $row_height}]
puts [format "Cluster: %.3f x %.3f um" $cluster_width $cluster_height]

# collect row segments and the spans that fixed cells and macro halos take
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [um [$box xMin]] [um [$box xMax]] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $row_spans]]
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIXED FIRM COVER LOCKED}} {
    continue
  }
  set box [$inst getBBox]
  set halo [expr {[[$inst getMaster] isBlock] ? max($macro_halo_x, $macro_halo_y) : 0.0}]
  set x0 [expr {[um [$box xMin]] - $halo}]
  set x1 [expr {[um [$box xMax]] + $halo}]
  set y0 [expr {[um [$box yMin]] - $halo}]
  set y1 [expr {[um [$box yMax]] + $halo}]
  foreach y $row_ys {
    if {[um $y] < $y1 - 1e-6 && [um $y] + $row_height > $y0 + 1e-6} {
      dict lappend taken $y [list $x0 $x1]
    }
  }
}

# find the fences
set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list $region [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

# judge a cluster's place
# It must lie on whole row segments, clear of fixed cells and halos, and
# either inside one fence or outside all of them. The fence's region, or
# NULL, comes back, and "" where the place is not legal.
proc cluster_fits {x row_index} {
  global row_ys row_spans taken fences cluster_width cluster_rows row_height
  set x1 [expr {$x + $cluster_width}]
  set rows [llength $cluster_rows]
  if {$row_index < 0 || $row_index + $rows > [llength $row_ys]} {
    return ""
  }
  for {set step 0} {$step < $rows} {incr step} {
    set y [lindex $row_ys [expr {$row_index + $step}]]
    set covered 0
    foreach span [dict get $row_spans $y] {
      if {[lindex $span 0] <= $x + 1e-6 && [lindex $span 1] >= $x1 - 1e-6} {
        set covered 1
      }
    }
    if {!$covered} {
      return ""
    }
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        if {[lindex $span 0] < $x1 - 1e-6 && [lindex $span 1] > $x + 1e-6} {
          return ""
        }
      }
    }
  }
  set y0 [um [lindex $row_ys $row_index]]
  set y1 [expr {$y0 + $rows * $row_height}]
  set home NULL
  foreach fence $fences {
    lassign $fence region fx0 fy0 fx1 fy1
    if {$fx0 >= $x1 - 1e-6 || $fx1 <= $x + 1e-6 || $fy0 >= $y1 - 1e-6 || $fy1 <= $y0 + 1e-6} {
      continue
    }
    if {$fx0 > $x + 1e-6 || $fx1 < $x1 - 1e-6 || $fy0 > $y0 + 1e-6 || $fy1 < $y1 - 1e-6} {
      return ""
    }
    set home $region
  }
  return $home
}

# find the legal place nearest a point, searching outwards row by row
proc place_near {x y reach} {
  global row_ys site_width cluster_width cluster_height row_height
  set x [snap [expr {$x - $cluster_width / 2}] $site_width]
  set y [expr {$y - $cluster_height / 2}]
  set start -1
  set best ""
  foreach row_y $row_ys {
    if {[um $row_y] > $y} {
      break
    }
    incr start
  }
  set start [expr {max(0, $start)}]
  set steps [expr {int($reach / $site_width)}]
  for {set offset 0} {$offset <= int($reach / $row_height)} {incr offset} {
    foreach row_index [lsort -unique [list [expr {$start - $offset}] [expr {$start + $offset}]]] {
      for {set step 0} {$step <= $steps} {incr step} {
        foreach candidate [lsort -unique [list [expr {$x - $step * $site_width}] [expr {$x + $step * $site_width}]]] {
          set home [cluster_fits $candidate $row_index]
          if {$home eq ""} {
            continue
          }
          set distance [expr {abs($candidate - $x) + $offset * $row_height}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $candidate $row_index $home]
          }
          break
        }
      }
    }
    if {$best ne "" && [lindex $best 0] <= ($offset + 1) * $row_height} {
      break
    }
  }
  return $best
}

# site the clusters
# Each fence box is split into equal parts small enough that every point of a
# part lies within the spare reach of its centre, and each part gets a
# cluster. Outside the fences the clusters stand on columns that follow the
# floorplan's strips, at the spare pitch.
set targets {}
foreach fence $fences {
  lassign $fence region x0 y0 x1 y1
  set best ""
  for {set across 1} {$across <= 4} {incr across} {
    for {set up 1} {$up <= 4} {incr up} {
      if {($x1 - $x0) / $across + ($y1 - $y0) / $up <= 2 * $spare_reach} {
        if {$best eq "" || $across * $up < [lindex $best 0] * [lindex $best 1]} {
          set best [list $across $up]
        }
      }
    }
  }
  lassign $best across up
  for {set i 0} {$i < $across} {incr i} {
    for {set j 0} {$j < $up} {incr j} {
      lappend targets [list [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $across}] \
        [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / $up}] [$region getName]]
    }
  }
}
set core [$block getCoreArea]
lassign [box_of $core] core_x0 core_y0 core_x1 core_y1
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [box_of [$inst getBBox]] [$inst getOrient]]
  }
}
set fence_boxes [lmap fence $fences { lrange $fence 1 end }]
set blocked [concat $fence_boxes [lmap macro $macros { lindex $macro 0 }]]

# tell whether a box meets a fence or a macro
proc meets_any {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other bx0 by0 bx1 by1
    if {$bx0 < $x1 - 1e-6 && $bx1 > $x0 + 1e-6 && $by0 < $y1 - 1e-6 && $by1 > $y0 + 1e-6} {
      return 1
    }
  }
  return 0
}

# find the columns of the grid outside the fences
# Each column runs down the middle of a strip that the floorplan leaves for
# logic: the port band, the front of every macro's pin edge, and the room
# between a macro or fence and the core's east edge. A column spans its
# strip's height only.
set columns [list [list [expr {$core_x0 + $port_band_width / 2}] $core_y0 $core_y1]]
foreach macro $macros {
  lassign $macro box orient
  lassign $box x0 y0 x1 y1
  set front_x [expr {$orient in {MY R180} ? $x1 + $pin_front_space / 2 : $x0 - $pin_front_space / 2}]
  lappend columns [list $front_x $y0 $y1]
}
foreach box [concat $fence_boxes [lmap macro $macros { lindex $macro 0 }]] {
  lassign $box x0 y0 x1 y1
  set room [list $x1 $y0 $core_x1 $y1]
  if {$core_x1 - $x1 >= $cluster_width + 2 * $site_width && ![meets_any $room $blocked]} {
    lappend columns [list [expr {($x1 + $core_x1) / 2}] $y0 $y1]
  }
}

# step each column at the spare pitch, dropping points over a fence or a macro
set points [dict create]
foreach column $columns {
  lassign $column x y0 y1
  set count [expr {max(1, int(ceil(($y1 - $y0) / $spare_pitch)))}]
  for {set step 0} {$step < $count} {incr step} {
    set y [expr {$y0 + ($step + 0.5) * ($y1 - $y0) / $count}]
    set key [format "%.2f %.2f" $x $y]
    if {[dict exists $points $key] || [meets_any [list $x $y $x $y] $blocked]} {
      continue
    }
    dict set points $key 1
    lappend targets [list $x $y grid]
  }
}
puts "Spare sites: [llength $targets]"

# pick each cluster's clock
# A cluster's flop takes the clock net that most of the registers nearest to
# that cluster hang on, so that a late fix to those registers finds its clock.
set register_nets [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL"} {
      lassign [pin_location [$inst findITerm CLK]] x y
      lappend register_nets $x $y $clock
    }
  }
}

# place the clusters
set spares {}
set clusters {}
set index 0
foreach target [lsort -real -index 1 [lsort -real -index 0 $targets]] {
  lassign $target x y origin
  set found [place_near $x $y $spare_search]
  if {$found eq ""} {
    error [format "no room for a spare cluster near %.2f %.2f (%s)" $x $y $origin]
  }
  lassign $found distance cluster_x row_index home
  lappend clusters [list [format "%02d" $index] $cluster_x $row_index $home $origin]
  incr index
}
set votes [dict create]
foreach {x y net} $register_nets {
  set best ""
  foreach cluster $clusters {
    lassign $cluster name cluster_x row_index
    set distance [expr {abs($x - $cluster_x - $cluster_width / 2) + abs($y - [um [lindex $row_ys $row_index]] - $cluster_height / 2)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  dict incr votes "$best [$net getName]"
}
set cluster_clocks [dict create]
dict for {vote count} $votes {
  lassign $vote name net_name
  if {![dict exists $cluster_clocks $name] || $count > [lindex [dict get $cluster_clocks $name] 1]} {
    dict set cluster_clocks $name [list $net_name $count]
  }
}

# put a cluster that serves no register on the ungated core clock
foreach cluster $clusters {
  set name [lindex $cluster 0]
  if {![dict exists $cluster_clocks $name]} {
    dict set cluster_clocks $name [list [[[$block findBTerm core_clk] getNet] getName] 0]
  }
}

# give the ring domain a spare flop if no cluster chose it
set ring_net [[$block findBTerm ring_clk] getNet]
set ring_clusters [dict filter $cluster_clocks script {name choice} { expr {[lindex $choice 0] eq [$ring_net getName]} }]
if {[dict size $ring_clusters] == 0} {
  set best ""
  dict for {vote count} $votes {
    lassign $vote name net_name
    if {$net_name eq [$ring_net getName] && ($best eq "" || $count > [lindex $best 1])} {
      set best [list $name $count]
    }
  }
  if {$best eq ""} {
    error "no register hangs on ring_clk"
  }
  dict set cluster_clocks [lindex $best 0] [list [$ring_net getName] [lindex $best 1]]
}

# create the cells, fixed and tied
set ties {}
set report [open $::env(STAGE_OUTPUT)/spares.rpt w]
puts $report [format "%-8s %9s %9s %-10s %-8s %s" cluster x_um y_um region site clock]
foreach cluster $clusters {
  lassign $cluster name cluster_x row_index home origin
  set counts [dict create]
  set step 0
  foreach cells $cluster_rows {
    set row_y [lindex $row_ys [expr {$row_index + $step}]]
    set orient [lindex [lindex [dict get $row_spans $row_y] 0] 2]
    set tie ""
    foreach {kind master offset} $cells {
      dict incr counts $kind
      set inst_name $spare_prefix${name}_${kind}_[expr {[dict get $counts $kind] - 1}]
      set inst [odb::dbInst_create $block $master $inst_name]
      $inst setOrient $orient
      $inst setLocation [dbu [expr {$cluster_x + $offset}]] $row_y
      $inst setPlacementStatus FIRM
      if {$home ne "NULL"} {
        [lindex [$home getGroups] 0] addInst $inst
      }
      if {$kind eq "tie"} {
        set tie [odb::dbNet_create $block ${inst_name}_low]
        [$inst findITerm L] connect $tie
        lappend ties $tie
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
            $iterm connect $tie
          }
        }
      }
      if {$kind eq "flop"} {
        set clock [$block findNet [lindex [dict get $cluster_clocks $name] 0]]
        [$inst findITerm CLK] connect $clock
      }
      lappend spares $inst
    }
    incr step
  }
  set region [expr {$home eq "NULL" ? "-" : [$home getName]}]
  set clock [$block findNet [lindex [dict get $cluster_clocks $name] 0]]
  set clock_name [$clock getName]
  foreach iterm [$clock getITerms] {
    if {[$iterm isOutputSignal] && [is_clock_gate [$iterm getInst]]} {
      set clock_name "behind [[$iterm getInst] getName]"
    }
  }
  puts $report [format "%-8s %9.3f %9.3f %-10s %-8s %s" $name $cluster_x [um [lindex $row_ys $row_index]] $region \
    $origin $clock_name]
}
close $report

# keep repair off the spares and their ties
# A spare flop stays free, because the tree builder stops on a sink it may
# not touch.
foreach inst $spares {
  if {![regexp {_flop_} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach tie $ties {
  $tie setDoNotTouch 1
}
puts [format "Placed %d spare cells in %d clusters, %.1f um2" [llength $spares] [llength $clusters] [cells_area $spares]]

# move the placed cells off the clusters
detailed_placement
check_placement -verbose
global_connect

# save
set out $::env(STAGE_OUTPUT)
write_db $out/$design.odb
write_def $out/$design.def
report_utilization $out/utilization.rpt
report_regions $out/regions.rpt
