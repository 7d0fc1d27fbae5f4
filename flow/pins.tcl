# Pin placement

set west_order {
  op_valid op_ready op_data
  tw_valid tw_ready tw_buf tw_slot tw_row tw_data
  core_clk core_rst_n
  cr_req_valid cr_req_ready cr_req_bank cr_req_row cr_valid cr_ready cr_data
  scan_en scan_in scan_out
}
set north_order {ring_clk ring_rst_n ring_in_valid ring_in_start ring_in_data ring_in_ready}
set south_order {ring_out_valid ring_out_start ring_out_data ring_out_ready}

# expand ports into bits, lowest bit first
proc port_bits {names} {
  set block [ord::get_db_block]
  set bits {}
  foreach name $names {
    if {[$block findBTerm $name] ne "NULL"} {
      lappend bits $name
      continue
    }
    set found {}
    foreach bterm [$block getBTerms] {
      set bit [$bterm getName]
      if {[string first "$name\[" $bit] == 0 && [scan [string range $bit [string length $name] end] {[%d]} index] == 1} {
        lappend found [list $index $bit]
      }
    }
    if {$found eq ""} {
      error "port $name is not in the netlist"
    }
    foreach entry [lsort -integer -index 0 $found] {
      lappend bits [lindex $entry 1]
    }
  }
  return $bits
}

# find the tracks of a layer along one axis
proc layer_tracks {layer axis} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  lmap track $tracks { um $track }
}

# find the supply straps that end at the west edge of the core
proc west_strap_bands {layer reach} {
  set bands {}
  foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        if {[um [$box xMin]] <= $reach} {
          lappend bands [list [um [$box yMin]] [um [$box yMax]]]
        }
      }
    }
  }
  return $bands
}

set west_bits [port_bits $west_order]
set north_bits [port_bits $north_order]
set south_bits [port_bits $south_order]

# spread the west pins evenly from north to south on alternate layers
# A pin whose M6 track would lie in front of an M6 strap goes on M4, so the
# router can leave every pin straight on its own layer, and the order holds.
set west_top [expr {$core_y1 - $west_pin_margin}]
set west_bottom [expr {$core_y0 + $west_pin_margin}]
foreach layer $west_pin_layers {
  set tracks($layer) [lsort -real -decreasing [layer_tracks $layer y]]
  set bands($layer) [west_strap_bands $layer [expr {$core_x0 + 1.0}]]
  set clearance($layer) [expr {2 * [um [[[ord::get_db_tech] findLayer $layer] getPitch]]}]
}

# find the highest free track of a layer at or below a height
proc free_track {layer ceiling} {
  upvar tracks tracks bands bands clearance clearance last last
  foreach y $tracks($layer) {
    if {$y > $ceiling || $y > $last($layer) - $clearance($layer)} {
      continue
    }
    set clear 1
    foreach band $bands($layer) {
      if {$y > [lindex $band 0] - $clearance($layer) && $y < [lindex $band 1] + $clearance($layer)} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return $y
    }
  }
  return -1
}

# give every west pin a layer and a track at one target pitch
# Each pin takes the highest free track at or below its target, so pins
# that must step around a strap push the rest down a little.
proc assign_west {bits pitch} {
  global west_pin_layers west_top die_y1 core_y0
  upvar tracks tracks bands bands clearance clearance
  foreach layer $west_pin_layers {
    set last($layer) $die_y1
  }
  set places {}
  set index 0
  set previous $die_y1
  foreach bit $bits {
    set target [expr {min($west_top - $index * $pitch, $previous - 0.01)}]
    set layers [lrange [concat $west_pin_layers $west_pin_layers] [expr {$index % 2}] [expr {$index % 2 + 1}]]
    set chosen ""
    set best -1
    foreach layer $layers {
      set y [free_track $layer $target]
      if {$y > $best} {
        set chosen $layer
        set best $y
      }
      if {$y > $target - $pitch} {
        break
      }
    }
    if {$best < $core_y0} {
      return {}
    }
    set last($chosen) $best
    set previous $best
    lappend places [list $bit $chosen $best]
    incr index
  }
  return $places
}

# tighten the pitch until the lowest pin clears the bottom margin
set west_pitch [expr {($west_top - $west_bottom) / ([llength $west_bits] - 1)}]
for {set attempt 0} {$attempt < 20} {incr attempt} {
  set places [assign_west $west_bits $west_pitch]
  set lowest [expr {$places eq "" ? -1 : [lindex $places end 2]}]
  if {$lowest >= $west_bottom} {
    break
  }
  set west_pitch [expr {$west_pitch * 0.998}]
}
if {$lowest < $west_bottom} {
  error [format "the west pins reach %.3f um, below the margin at %.3f um" $lowest $west_bottom]
}
puts [format "West pins: %d at a target pitch of %.4f um, from %.3f to %.3f um" \
  [llength $places] $west_pitch [lindex $places 0 2] $lowest]
foreach place $places {
  lassign $place bit layer y
  place_pin -pin_name $bit -layer $layer -location [list 0 $y] -force_to_die_boundary
}

# place ring_in on the north edge and ring_out on the south edge, near the east corners
foreach {bits edge_y} [list $north_bits $die_y1 $south_bits 0] {
  set x [expr {$die_x1 - $ring_pin_corner_space}]
  foreach bit $bits {
    place_pin -pin_name $bit -layer $ring_pin_layer -location [list $x $edge_y] -force_to_die_boundary
    set x [expr {$x - $ring_pin_pitch}]
  }
}

# check that every port has a place
set placed [concat $west_bits $north_bits $south_bits]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    error "port [$bterm getName] has no edge"
  }
}
