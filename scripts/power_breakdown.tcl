# Entiat-TMU power of each cell, for the breakdown by unit and kind
#
# Reads the layout, typical parasitics, port loads and pin activities of a
# sign-off run, as sign-off's power check does, and writes one
# line a cell: its power, and for a register also the internal power of its
# clock pin alone (every other pin of the register quiet). A buffer or
# inverter also gets the units that its output reaches through further
# buffers and inverters, so that broadcast trees can be told apart.
# scripts/power_breakdown.py sums the lines up.
#
# It runs in OpenROAD, which reads sign-off's database and sets pin
# activities as sign-off does. Environment: BREAKDOWN_SIGNOFF (the sign-off
# run's folder), BREAKDOWN_OUT, PLATFORM_DIR.

source [file join [file dirname [info script]] .. flow settings.tcl]
set signoff_dir $::env(BREAKDOWN_SIGNOFF)
set spef $signoff_dir/parasitics/TT.spef
foreach needed [list $signoff_dir/layout/final.odb $spef $signoff_dir/power/ports.sdc \
                  $signoff_dir/activity/activity.tcl] {
  if {![file exists $needed]} {
    puts "power_breakdown: FAIL, $needed is missing"
    exit 1
  }
}

# the typical corner of every flavour, the macros' one view
foreach vt {RVT LVT SLVT} {
  foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $signoff_dir/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
source $signoff_dir/power/ports.sdc
namespace eval ::so {}
source $signoff_dir/activity/activity.tcl

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

# unit of a cell that synthesis named, else the empty string
proc unit_of {name} {
  if {[regexp {^g_lane\[([0-9]+)\]\.u_lane\.} $name -> lane]} {
    return lane$lane
  }
  if {[regexp {^(u_[a-z0-9_]+)\.} $name -> unit]} {
    return $unit
  }
  return ""
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [get_property $inst ref_name]
}

# units reached from an output pin through repeaters, at most depth levels deep
proc reached_units {pin depth} {
  set units [dict create]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  foreach load [get_pins -quiet -of_objects $net -filter {direction == input}] {
    set inst [$load instance]
    set unit [unit_of [plain $inst]]
    if {[is_repeater $inst] && $depth > 0} {
      foreach out [get_pins -quiet -of_objects $inst -filter {direction == output}] {
        foreach reached [reached_units $out [expr {$depth - 1}]] {
          dict set units $reached 1
        }
      }
    } elseif {$unit ne ""} {
      dict set units $unit 1
    } else {
      dict set units top 1
    }
  }
  return [dict keys $units]
}

set scene [sta::cmd_scene]
set instances [sta::network_leaf_instances]
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [plain $inst] 1
}

# full power of every cell, and the units that each repeater reaches
set power [dict create]
set reach [dict create]
foreach inst $instances {
  set name [plain $inst]
  dict set power $name [sta::instance_power $inst $scene]
  if {[is_repeater $inst] && ![dict exists $registers $name]} {
    set out [lindex [get_pins -quiet -of_objects $inst -filter {direction == output}] 0]
    if {$out ne ""} {
      dict set reach $name [lsort [reached_units $out 8]]
    }
  }
}

# the registers again with every pin but the clock quiet
set clock_only [dict create]
foreach inst [all_registers -cells] {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] eq "CLK" || [$pin is_pwr_gnd]} {
      continue
    }
    sta::set_power_pin_activity $pin 0 0.5
  }
}
foreach inst [all_registers -cells] {
  dict set clock_only [plain $inst] [lindex [sta::instance_power $inst $scene] 0]
}

set table [open $::env(BREAKDOWN_OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tregister\tclock_pin_internal_w\treaches"
set count 0
foreach inst $instances {
  set name [plain $inst]
  set register [dict exists $registers $name]
  set clock_pin [expr {$register ? [dict get $clock_only $name] : 0}]
  set reached [expr {[dict exists $reach $name] ? [join [dict get $reach $name] ,] : ""}]
  puts $table [join [list $name [get_property $inst ref_name] {*}[dict get $power $name] $register $clock_pin $reached] \t]
  incr count
}
close $table
puts "power_breakdown: wrote $count cells into $::env(BREAKDOWN_OUT)"
