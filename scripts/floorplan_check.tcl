# Floorplan and scan check

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings.tcl
source $root/flow/helpers.tcl
set passed 0
set failed 0

proc judge {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "check: pass $name ($detail)"
  } else {
    incr failed
    puts "check: FAIL $name ($detail)"
  }
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {min($ax1, $bx1) - max($ax0, $bx0) > 0.05 && min($ay1, $by1) - max($ay0, $by0) > 0.05}
}

# follow a net through buffers and inverters to the pins it reaches
proc reached_pins {net} {
  set found {}
  set todo [list $net]
  set seen [dict create]
  while {$todo ne ""} {
    set todo [lassign $todo net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend todo [$output getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend found $bterm
    }
  }
  return $found
}

# find the clock port behind a clock pin, through gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set body {
  # read the layout
  puts "check: reading $::env(CHECK_DEF)"
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
  read_def $::env(CHECK_DEF)
  set block [ord::get_db_block]
  set core [box_of [$block getCoreArea]]
  set die [box_of [$block getDieArea]]
  lassign $core core_x0 core_y0 core_x1 core_y1
  lassign $die die_x0 die_y0 die_x1 die_y1

  # flow settings
  judge settings/core_size [expr {$core_size eq {105.30 157.95}}] "core $core_size um"
  judge settings/signal_layers [expr {$signal_layers eq "M2-M7"}] "signal layers $signal_layers"
  judge settings/lane_density [expr {$lane_density <= 0.70}] "lane target $lane_density"
  judge settings/chains [expr {$scan_chains_core == 16 && $scan_chains_ring == 1}] \
    "$scan_chains_core core_clk chains, $scan_chains_ring ring_clk chain"
  judge settings/pin_front_space [expr {$pin_front_space >= 12.0}] "$pin_front_space um"

  # outline and utilization
  # A routed layout is held to the routed range, since tree, hold and repair
  # buffers come on top of the placement. Fill never counts.
  set routed [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "routed"}]
  set width [expr {$core_x1 - $core_x0}]
  set height [expr {$core_y1 - $core_y0}]
  set used 0.0
  foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      continue
    }
    set used [expr {$used + [master_area [$inst getMaster]]}]
  }
  set utilization [expr {100 * $used / ($width * $height)}]
  # The compact outline takes the die 10% under the 1.0 GHz grade's. Its trial
  # placement of the 2.0 netlist took 65.7% with the spares and 66.4% at global
  # route, without overflow and with the lanes clear of congestion, so
  # placement may take 67% and the routed layout 69%.
  judge outline/size [expr {abs($width - 105.30) < 0.001 && abs($height - 157.95) < 0.001 \
    && abs($die_x1 - $die_x0 - 107.46) < 0.001 && abs($die_y1 - $die_y0 - 160.11) < 0.001}] \
    [format "core %.2f x %.2f um, die %.2f x %.2f um" $width $height [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
  if {$routed} {
    judge outline/utilization [expr {$utilization >= 56.0 - 1.5 && $utilization <= 69.0}] [format "%.2f%%, routed" $utilization]
  } else {
    judge outline/utilization [expr {$utilization >= 56.0 - 1.5 && $utilization <= 67.0}] [format "%.2f%%" $utilization]
  }

  # macro places and orientations
  set expected {
    fakeram7_64x256 {R0 MX east}
    fakeram7_256x32 {R0 MY north}
    fakeregfile_128x64 {R0 MY south}
  }
  set macro_boxes {}
  dict for {master wanted} $expected {
    lassign $wanted orient0 orient1 edge
    set banks [macros_of $master]
    lassign $banks bank0 bank1
    set box0 [box_of [$bank0 getBBox]]
    set box1 [box_of [$bank1 getBBox]]
    lappend macro_boxes $box0 $box1
    set orients "[$bank0 getOrient] [$bank1 getOrient]"
    set ok [expr {$orients eq "$orient0 $orient1"}]
    switch $edge {
      east {
        set ok [expr {$ok && abs([lindex $box0 2] - $core_x1) < 0.1 && abs([lindex $box1 2] - $core_x1) < 0.1 && [lindex $box0 1] >= [lindex $box1 3] - 0.01}]
      }
      north {
        set ok [expr {$ok && abs([lindex $box0 3] - $core_y1) < 0.1 && abs([lindex $box1 3] - $core_y1) < 0.1 && [lindex $box1 2] <= [lindex $box0 0]}]
      }
      south {
        set ok [expr {$ok && abs([lindex $box0 1] - $core_y0) < 0.1 && abs([lindex $box1 1] - $core_y0) < 0.1 && [lindex $box1 2] <= [lindex $box0 0]}]
      }
    }
    judge macros/$master $ok "[$bank0 getName] $orient0 and [$bank1 getName] $orient1 on the $edge edge, found $orients"
  }

  # the A pair above the B pair, A0 on the B pair's pin line
  set a0 [box_of [[lindex [macros_of fakeram7_256x32] 0] getBBox]]
  set b0 [box_of [[lindex [macros_of fakeram7_64x256] 0] getBBox]]
  judge macros/a_above_b [expr {abs([lindex $a0 0] - [lindex $b0 0]) < 0.01 && [lindex $a0 1] >= [lindex $b0 3] - 0.01}] \
    [format "A0 at x %.2f over B0 at x %.2f, A0 from y %.2f, B0 to y %.2f um" [lindex $a0 0] [lindex $b0 0] [lindex $a0 1] [lindex $b0 3]]

  # the M9 mesh over every lane fence
  # Each rail needs a strap over the whole height of each fence box at least
  # every upper_mesh_pitch across it.
  set straps [dict create VDD {} VSS {}]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
          dict lappend straps $net [list [expr {([um [$wire xMin]] + [um [$wire xMax]]) / 2}] [um [$wire yMin]] [um [$wire yMax]]]
        }
      }
    }
  }
  set sparse {}
  foreach region [$block getRegions] {
    if {![string match lane_* [$region getName]]} {
      continue
    }
    foreach box [$region getBoundaries] {
      lassign [box_of $box] x0 y0 x1 y1
      foreach net {VDD VSS} {
        set inside {}
        foreach strap [dict get $straps $net] {
          lassign $strap x strap_y0 strap_y1
          if {$x > $x0 && $x < $x1 && $strap_y0 <= $y0 + 0.3 && $strap_y1 >= $y1 - 0.3} {
            lappend inside $x
          }
        }
        set xs [lsort -real -unique [concat $x0 $inside $x1]]
        set gap 0.0
        foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
          set gap [expr {max($gap, $right - $left)}]
        }
        if {$gap > $upper_mesh_pitch + 0.01} {
          lappend sparse [format "%s %s gap %.2f um" [$region getName] $net $gap]
        }
      }
    }
  }
  judge supply/lane_mesh [expr {$sparse eq ""}] [expr {$sparse eq "" ? "M9 straps of each rail every $upper_mesh_pitch um or less over every lane fence" : [join [lrange $sparse 0 3] {, }]}]

  # keep-outs in front of every pin window
  set fences {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend fences [list [$region getName] [box_of $box]]
    }
  }
  set blockages {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
      lappend blockages [box_of [$blockage getBBox]]
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set macro [box_of [$inst getBBox]]
    set window {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [box_of [$iterm getBBox]]
      if {$window eq ""} {
        set window $pin
      } else {
        set window [list [expr {min([lindex $window 0], [lindex $pin 0])}] [expr {min([lindex $window 1], [lindex $pin 1])}] \
          [expr {max([lindex $window 2], [lindex $pin 2])}] [expr {max([lindex $window 3], [lindex $pin 3])}]]
      }
    }
    lassign $window wx0 wy0 wx1 wy1
    if {abs($wx0 - [lindex $macro 0]) < 0.1} {
      set front [list [expr {$wx0 - $pin_front_space}] $wy0 $wx0 $wy1]
      set side west
    } elseif {abs($wx1 - [lindex $macro 2]) < 0.1} {
      set front [list $wx1 $wy0 [expr {$wx1 + $pin_front_space}] $wy1]
      set side east
    } else {
      judge keepout/[$inst getName] 0 "pins on no side edge"
      continue
    }
    set problems {}
    if {[lindex $front 0] < $core_x0 - 0.01 || [lindex $front 2] > $core_x1 + 0.01} {
      lappend problems "leaves the core"
    }
    foreach other $macro_boxes {
      if {$other ne $macro && [overlap $front $other]} {
        lappend problems "meets a macro"
      }
    }
    foreach fence $fences {
      if {[overlap $front [lindex $fence 1]]} {
        lappend problems "meets fence [lindex $fence 0]"
      }
    }
    foreach blockage $blockages {
      if {[overlap $front $blockage]} {
        lappend problems "meets a placement blockage"
      }
    }
    set rows 0.0
    foreach row [$block getRows] {
      lassign [box_of [$row getBBox]] rx0 ry0 rx1 ry1
      set dx [expr {min($rx1, [lindex $front 2]) - max($rx0, [lindex $front 0])}]
      set dy [expr {min($ry1, [lindex $front 3]) - max($ry0, [lindex $front 1])}]
      if {$dx > 0 && $dy > 0} {
        set rows [expr {$rows + $dx * $dy}]
      }
    }
    set cover [expr {100 * $rows / ($pin_front_space * ($wy1 - $wy0))}]
    if {$cover < 80} {
      lappend problems [format "rows cover %.0f%%" $cover]
    }
    judge keepout/[$inst getName] [expr {$problems eq ""}] [format "%s side, %.1f um deep, rows %.0f%%%s" $side $pin_front_space $cover \
      [expr {$problems eq "" ? "" : ", [join [lsort -unique $problems] {, }]"}]]
  }

  # pin edges and the west order
  set order {}
  set stream [open $root/doc/interface.rst]
  set lines [split [read $stream] \n]
  close $stream
  set start [lsearch -exact $lines "West-edge pin order"]
  if {$start < 0} {
    error "doc/interface.rst has no West-edge pin order"
  }
  set rules 0
  foreach line [lrange $lines $start end] {
    if {[regexp {^=+\s+=+} $line]} {
      incr rules
      continue
    }
    if {$rules == 3} {
      break
    }
    if {$rules == 2} {
      regsub {^[0-9]+\s+} $line {} names
      foreach name [split $names ,] {
        set name [regsub {\[.*\]} [string trim $name] {}]
        if {$name ne ""} {
          lappend order $name
        }
      }
    }
  }
  puts "check: west pin order from doc/interface.rst: [llength $order] ports"
  set west {}
  foreach name $order {
    set bits {}
    foreach bterm [$block getBTerms] {
      set bit [$bterm getName]
      if {$bit eq $name} {
        lappend bits [list 0 $bterm]
      } elseif {[string first "$name\[" $bit] == 0 && [scan [string range $bit [string length $name] end] {[%d]} index] == 1} {
        lappend bits [list $index $bterm]
      }
    }
    if {$bits eq ""} {
      judge pins/$name 0 "named in the pin order but not a port"
    }
    foreach entry [lsort -integer -index 0 $bits] {
      lappend west [lindex $entry 1]
    }
  }
  set misplaced {}
  set layers {}
  set previous 1e9
  set disorder 0
  foreach bterm $west {
    set box [box_of [$bterm getBBox]]
    set y [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
    if {abs([lindex $box 0] - $die_x0) > 0.01} {
      lappend misplaced [$bterm getName]
    }
    if {$y >= $previous} {
      incr disorder
    }
    set previous $y
    set pin [lindex [$bterm getBPins] 0]
    dict incr layers [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
  }
  judge pins/west_edge [expr {$misplaced eq ""}] "[llength $west] core ports[expr {$misplaced eq "" ? "" : ", off the edge: [lrange $misplaced 0 4]"}]"
  judge pins/west_order [expr {$disorder == 0}] "$disorder out of order"
  judge pins/west_layers [expr {[lsort [dict keys $layers]] eq {M4 M6}}] "layers $layers"
  set ring_wrong {}
  set ring_count 0
  set other_ports {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [lsearch -exact $west $bterm] >= 0} {
      continue
    }
    set box [box_of [$bterm getBBox]]
    if {[regexp {^(ring_in_|ring_clk$|ring_rst_n$)} $name]} {
      incr ring_count
      if {abs([lindex $box 3] - $die_y1) > 0.01 || [lindex $box 0] < ($die_x0 + $die_x1) / 2} {
        lappend ring_wrong $name
      }
    } elseif {[regexp {^ring_out_} $name]} {
      incr ring_count
      if {abs([lindex $box 1] - $die_y0) > 0.01 || [lindex $box 0] < ($die_x0 + $die_x1) / 2} {
        lappend ring_wrong $name
      }
    } else {
      lappend other_ports $name
    }
  }
  judge pins/ring [expr {$ring_wrong eq "" && $ring_count > 0}] "$ring_count ring pins[expr {$ring_wrong eq "" ? "" : ", misplaced: $ring_wrong"}]"
  judge pins/all_sided [expr {$other_ports eq ""}] "[llength $other_ports] ports on no edge rule [lrange $other_ports 0 4]"

  # scan chains
  set chained [dict create]
  set chain_lengths {}
  set chains_ok 1
  set details {}
  for {set chain 0} {$chain < $scan_chains_core + $scan_chains_ring} {incr chain} {
    set want [expr {$chain < $scan_chains_core ? "core_clk" : "ring_clk"}]
    set start [$block findBTerm "scan_in\[$chain\]"]
    set end [$block findBTerm "scan_out\[$chain\]"]
    if {$start eq "NULL" || $end eq "NULL" || [$start getNet] eq "NULL"} {
      set chains_ok 0
      lappend details "chain $chain has no ports"
      continue
    }
    set net [$start getNet]
    set length 0
    set last ""
    while 1 {
      set next {}
      foreach pin [reached_pins $net] {
        if {[string match *dbBTerm* $pin]} {
          if {[string match scan_out* [$pin getName]]} {
            lappend next "port:[$pin getName]"
          }
        } elseif {[[$pin getMTerm] getName] eq "SI"} {
          lappend next $pin
        }
      }
      if {[llength $next] != 1} {
        set chains_ok 0
        lappend details "chain $chain forks or breaks after $length flops"
        break
      }
      set next [lindex $next 0]
      if {[string match port:* $next]} {
        if {$next ne "port:scan_out\[$chain\]"} {
          set chains_ok 0
          lappend details "chain $chain ends on $next"
        }
        break
      }
      set flop [$next getInst]
      if {[dict exists $chained [$flop getName]]} {
        set chains_ok 0
        lappend details "chain $chain loops"
        break
      }
      dict set chained [$flop getName] $chain
      if {[clock_port [$flop findITerm CLK]] ne $want} {
        set chains_ok 0
        lappend details "[$flop getName] in chain $chain is not on $want"
      }
      incr length
      set last $flop
      set net [[$flop findITerm QN] getNet]
    }
    if {$last ne "" && [regexp $sync_first_stage_regexp [string map {\\ {}} [$last getName]]]} {
      set chains_ok 0
      lappend details "chain $chain ends on the synchronizer stage [$last getName]"
    }
    lappend chain_lengths $length
  }

  # leave out spare flops in no chain, whose scan pins are tied low by design
  set scan_flops 0
  set spare_flops 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      if {[dict exists $chained [$inst getName]]} {
        incr scan_flops
      } elseif {[string first $spare_prefix [$inst getName]] == 0} {
        incr spare_flops
      } else {
        incr scan_flops
        set chains_ok 0
        lappend details "[$inst getName] is in no chain"
      }
    }
  }
  set core_lengths [lrange $chain_lengths 0 [expr {$scan_chains_core - 1}]]
  set balanced [expr {$core_lengths ne "" && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 1}]
  judge scan/chains $chains_ok "[llength $chain_lengths] chains over $scan_flops scan flops, $spare_flops spare flops left out[expr {$details eq "" ? "" : ": [lrange $details 0 2]"}]"
  judge scan/balance $balanced "core_clk chains of $core_lengths flops, ring_clk chain of [lindex $chain_lengths end]"

  # lane fences
  set lanes 0
  foreach region [$block getRegions] {
    if {![regexp {^lane_} [$region getName]]} {
      continue
    }
    incr lanes
    set area 0.0
    foreach box [$region getBoundaries] {
      set area [expr {$area + [um [$box getDX]] * [um [$box getDY]]}]
    }
    set members {}
    foreach group [$region getGroups] {
      set members [concat $members [$group getInsts]]
    }

    # judge the lane's own cells, as the fence was sized for them from synthesis
    # at the plan's 70% (lane_density); placement repair may resize and split
    # them by up to a point more. The repair, tree and hold buffers that joined
    # the lane come on top and are reported.
    set own {}
    foreach inst $members {
      set name [string map {\\ {}} [$inst getName]]
      if {[regexp $lane_instance_regexp $name]} {
        lappend own $inst
      }
    }
    set density [expr {100 * [cells_area $own] / $area}]
    set total [expr {100 * [cells_area $members] / $area}]
    judge lanes/[$region getName] [expr {$density <= 100 * $lane_density + 1.0 + 1e-6}] \
      [format "%.1f um2, %d own cells, %.1f%%, %.1f%% with %d added buffers" $area [llength $own] $density $total \
        [expr {[llength $members] - [llength $own]}]]
  }
  judge lanes/count [expr {$lanes == $lane_count}] "$lanes lane fences"
}

if {[catch $body message]} {
  puts "check: FAIL could not run: $message"
  incr failed
}
puts "floorplan_check: $passed passed, $failed failed"
exit [expr {$failed > 0}]
