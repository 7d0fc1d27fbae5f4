# Scan flop swap

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/libraries.tcl
source $flow_dir/helpers.tcl
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

# replace every plain flop by the scan flop of its Vt
# The masters differ in pins, so each flop is made anew under its own name
# with D, CLK and QN on their nets. SI and SE stay open until stitching.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $master]
  if {$twin eq $master} {
    continue
  }
  if {$twin eq "NULL"} {
    error "no scan twin for [$master getName]"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  incr swapped
}
puts "Swapped $swapped flops to scan flops"

# check that no plain flop is left
foreach inst [$block getInsts] {
  if {[regexp $plain_flop_pattern [[$inst getMaster] getName]]} {
    error "[$inst getName] is still a plain flop"
  }
}

# save
set out $::env(STAGE_OUTPUT)
file mkdir $out
write_db $out/$design.odb
write_def $out/$design.def
report_utilization $out/utilization.rpt
