# Static IR drop estimate

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/libraries.tcl
source $flow_dir/helpers.tcl
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set out $::env(STAGE_OUTPUT)
file mkdir $out

# give M8 and M9 a resistance
# The kit's LEF states none for them, and the drop analysis stops without
# one. The values are those of the kit's extraction rules.
foreach {layer resistance} $upper_mesh_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  puts [format "%s %.4g ohm a square" $layer [[[ord::get_db_tech] findLayer $layer] getResistance]]
}

# share out the power
# Each macro draws its own estimate, and the logic estimate is spread over
# the cells by area.
set cell_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}]
  }
}
set macro_total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set power [expr {[dict get $macro_power_mw [$master getName]] * 1e-3}]
    set macro_total [expr {$macro_total + $power}]
  } else {
    set power [expr {$logic_power_mw * 1e-3 * [master_area $master] / $cell_area}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
}
puts [format "Power: %.1f mW of logic, %.1f mW of macros" $logic_power_mw [expr {$macro_total * 1e3}]]

# place the bumps
# Each rail has bumps on a square pitch, the other rail's offset by half a
# pitch both ways, and the grid is centred on the block. A bump feeds the
# M9 straps under its pad. Points along each strap under the pad, 4 um
# apart, are also written in the form that the sign-off drop check takes as
# its sources, since the pad lands on the straps over its whole width.
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set points [open $out/sources.toml w]
foreach net {VDD VSS} shift {0.0 0.5} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [box_of $box]
      }
    }
  }
  set x_start [expr {fmod($die_width / 2 + $shift * $bump_pitch, $bump_pitch)}]
  set y_start [expr {fmod($die_height / 2 + $shift * $bump_pitch, $bump_pitch)}]
  set sources [open $out/[string tolower $net].vsrc w]
  set feeds {}
  for {set x $x_start} {$x <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $y_start} {$y <= $die_height} {set y [expr {$y + $bump_pitch}]} {
      puts $sources [format "%.3f, %.3f, %.1f, %.3f" $x $y $bump_pad [expr {$net eq "VDD" ? $supply_voltage : 0.0}]]
      set covered 0
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set strap_x [expr {($x0 + $x1) / 2}]
        if {abs($strap_x - $x) > $bump_pad / 2} {
          continue
        }
        foreach offset {-6.0 -2.0 2.0 6.0} {
          set strap_y [expr {$y + $offset}]
          if {$strap_y >= $y0 && $strap_y <= $y1} {
            lappend feeds [format {["M9", %.3f, %.3f]} $strap_x $strap_y]
            incr covered
          }
        }
      }
      if {$covered == 0} {
        error "the bump at $x $y has no $net strap under its pad"
      }
    }
  }
  close $sources
  puts $points "sources.$net = \[[join $feeds {, }]\]"
  puts "$net: [llength $feeds] feed points"
}
close $points

# solve each rail
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0
set summary [open $out/ir_drop.rpt w]
foreach net {VDD VSS} {
  set file $out/[string tolower $net]
  analyze_power_grid -net $net -vsrc $file.vsrc -voltage_file $file.voltage.csv
  set worst 0.0
  set stream [open $file.voltage.csv]
  gets $stream
  while {[gets $stream line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply_voltage - $voltage : $voltage}]
    set worst [expr {max($worst, $drop)}]
  }
  close $stream
  set line [format "%s worst drop %.2f mV, %.2f%% of %.2f V, %.2f%% of %.2f V" $net [expr {$worst * 1e3}] \
    [expr {100 * $worst / $supply_voltage}] $supply_voltage [expr {100 * $worst / $slow_supply_voltage}] $slow_supply_voltage]
  puts $line
  puts $summary $line
}
close $summary
