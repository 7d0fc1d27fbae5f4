# Entiat-TMU metal-only ECO

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/corners.tcl
source $flow_dir/helpers.tcl
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set out $::env(STAGE_OUTPUT)
file mkdir $out

# find a cell or net by its name as the netlist or the DEF writes it
proc find_named {kind name} {
  set block [ord::get_db_block]
  set method [expr {$kind eq "cell" ? "findInst" : "findNet"}]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set found [$block $method $candidate]
    if {$found ne "NULL"} {
      return $found
    }
  }
  error "ECO: no $kind named $name"
}

# trace a clock pin back to its clock gate or its block pin
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[is_clock_gate $driver]} {
      return [string map {\\ {}} [$driver getName]]
    }
    if {![is_tree_cell $driver]} {
      break
    }
    set next NULL
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  error "ECO: the clock of [[$iterm getInst] getName] reaches neither a gate nor a pin"
}

# list the free spares
# A spare is free while its inputs hang on its own cluster's ties and its
# output is open.
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}(\[0-9\]+)_(\[a-z0-9\]+)_\[0-9\]+\$" [$inst getName] -> cluster kind] || $kind eq "tie"} {
    continue
  }
  set open 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set open 0
    }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" \
        && ($net eq "NULL" || ![string match "${spare_prefix}${cluster}_tie_*" [$net getName]])} {
      set open 0
    }
  }
  if {$open} {
    set clock [expr {$kind eq "flop" ? [clock_source [$inst findITerm CLK]] : "-"}]
    dict set free [$inst getName] [list $kind $clock {*}[pin_location [lindex [$inst getITerms] 0]]]
  }
}
puts "ECO: [dict size $free] free spares"

# read the change
# Lines: spare NAME KIND [CLOCK] [at SPARE], disconnect CELL/PIN, connect
# CELL/PIN NET, scan NAME, grid fixed. A NET written new:NAME is made by the
# change.
set change_file $::env(ECO_CHANGE)
set stream [open $change_file]
set needs {}
set edits {}
set scans {}
set regrid 0
set line_number 0
while {[gets $stream line] >= 0} {
  incr line_number
  set line [string trim [regsub {#.*$} $line {}]]
  if {$line eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    spare {
      set at ""
      if {[lindex $words end-1] eq "at"} {
        set at [lindex $words end]
        set words [lrange $words 0 end-2]
      }
      if {[llength $words] ni {3 4} || ![dict exists $spare_masters [lindex $words 2]] || [lindex $words 2] eq "tie"} {
        error "ECO: $change_file:$line_number: expected spare NAME KIND \[CLOCK\] \[at SPARE\], with KIND one of the spare kinds"
      }
      if {([lindex $words 2] eq "flop") != ([llength $words] == 4)} {
        error "ECO: $change_file:$line_number: a flop, and only a flop, names its clock (a clock pin or a clock gate)"
      }
      lappend needs [list [lindex $words 1] [lindex $words 2] [lindex $words 3] $at]
    }
    grid {
      if {$words ne {grid fixed}} {
        error "ECO: $change_file:$line_number: expected grid fixed"
      }
      set regrid 1
    }
    scan {
      if {[llength $words] != 2} {
        error "ECO: $change_file:$line_number: expected scan NAME"
      }
      lappend scans [lindex $words 1]
    }
    disconnect {
      if {[llength $words] != 2} {
        error "ECO: $change_file:$line_number: expected disconnect CELL/PIN"
      }
      lappend edits $words
    }
    connect {
      if {[llength $words] != 3} {
        error "ECO: $change_file:$line_number: expected connect CELL/PIN NET"
      }
      lappend edits $words
    }
    default {
      error "ECO: $change_file:$line_number: unknown word [lindex $words 0]"
    }
  }
}
close $stream
if {$edits eq ""} {
  error "ECO: $change_file holds no connection to make or break"
}
foreach name $scans {
  if {[lindex [lsearch -inline -index 0 $needs $name] 1] ne "flop"} {
    error "ECO: $change_file: scan $name names no spare flop of the change"
  }
}

# split CELL/PIN, where CELL may be a spare of the change
proc split_pin {text} {
  set cut [string last / $text]
  if {$cut < 1} {
    error "ECO: $text is not CELL/PIN"
  }
  list [string range $text 0 [expr {$cut - 1}]] [string range $text [expr {$cut + 1}] end]
}

# pick the nearest free spare for each need
# Its target is the middle of the other cells' pins on the nets that the
# change gives it.
set chosen [dict create]
foreach need $needs {
  lassign $need name kind clock at
  if {$at ne ""} {
    if {![dict exists $free $at]} {
      error "ECO: $name asks for $at, which is no free spare"
    }
    lassign [dict get $free $at] spare_kind spare_clock
    if {$spare_kind ne $kind || ($kind eq "flop" && $spare_clock ne $clock)} {
      error "ECO: $name asks for $at, a $spare_kind spare[expr {$spare_kind eq "flop" ? " on $spare_clock" : ""}]"
    }
    dict unset free $at
    dict set chosen $name $at
    [$block findInst $at] setDoNotTouch 0
    puts "ECO: $name takes $at, as the change asks"
    continue
  }
  set nets {}
  foreach edit $edits {
    if {[lindex $edit 0] eq "connect" && [lindex [split_pin [lindex $edit 1]] 0] eq $name} {
      lappend nets [lindex $edit 2]
    }
  }
  set xs {}
  set ys {}
  foreach net_name $nets {
    if {[string match new:* $net_name]} {
      foreach edit $edits {
        lassign [split_pin [lindex $edit 1]] cell pin
        if {[lindex $edit 0] eq "connect" && [lindex $edit 2] eq $net_name && ![dict exists $chosen $cell] \
            && [lsearch -index 0 $needs $cell] < 0} {
          lassign [pin_location [[find_named cell $cell] findITerm $pin]] x y
          lappend xs $x
          lappend ys $y
        }
      }
    } else {
      foreach iterm [[find_named net $net_name] getITerms] {
        lassign [pin_location $iterm] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {$xs eq ""} {
    error "ECO: spare $name meets no placed cell, so there is nothing to place it near"
  }
  set target_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set target_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set best ""
  dict for {spare facts} $free {
    lassign $facts spare_kind spare_clock x y
    if {$spare_kind ne $kind || ($kind eq "flop" && $spare_clock ne $clock)} {
      continue
    }
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $spare $distance]
    }
  }
  if {$best eq ""} {
    error "ECO: no free $kind spare[expr {$kind eq "flop" ? " on $clock" : ""}] is left for $name"
  }
  lassign $best spare distance
  dict unset free $spare
  dict set chosen $name $spare
  [$block findInst $spare] setDoNotTouch 0
  puts [format "ECO: %s takes %s, %.1f um from its target %.1f %.1f" $name $spare $distance $target_x $target_y]
}

# time the base through the pins that the change reconnects
proc report_pin_slacks {pins file} {
  set stream [open $file w]
  puts $stream [format "%-48s %14s %14s" pin setup_slow_ps hold_fast_ps]
  foreach pin $pins {
    set found [sta::find_pin $pin]
    set slacks {}
    foreach {side corner} {max slow min fast} {
      set paths [find_timing_paths -through $found -path_delay $side -scenes $corner -group_path_count 1]
      lappend slacks [expr {$paths eq "" ? "untimed" : [format %.1f [get_property [lindex $paths 0] slack]]}]
    }
    puts $stream [format "%-48s %14s %14s" [string map {\\ {}} $pin] {*}$slacks]
  }
  close $stream
}
set watched {}
foreach edit $edits {
  lassign [split_pin [lindex $edit 1]] cell pin
  if {[lsearch -index 0 $needs $cell] < 0} {
    lappend watched "[[find_named cell $cell] getName]/$pin"
  }
}
set watched [lsort -unique $watched]
read_extraction $out/base.spef
report_pin_slacks $watched $out/pins_before.rpt

# build the supply grid again
# Only supply metal and vias change.
if {$regrid} {
  pdngen -ripup
  pdngen -reset
  source $flow_dir/power_grid.tcl
  puts [format "ECO: supply grid built again, straps %.2f um wide on M8 and M9" $mesh_width]
}

# make the change and note every net whose pins it moves
global_route -start_incremental
set touched [dict create]
set made [dict create]
foreach edit $edits {
  lassign $edit verb pin_text net_name
  lassign [split_pin $pin_text] cell pin
  if {[dict exists $chosen $cell]} {
    set cell [dict get $chosen $cell]
  }
  set iterm [[find_named cell $cell] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: $cell has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch 1
    } else {
      $iterm disconnect
    }
  }
  if {$verb eq "connect"} {
    if {[string match new:* $net_name]} {
      set short [string range $net_name 4 end]
      if {![dict exists $made $short]} {
        if {[$block findNet $short] ne "NULL"} {
          error "ECO: a net named $short exists already"
        }
        dict set made $short [odb::dbNet_create $block $short]
      }
      set net [dict get $made $short]
    } else {
      set net [find_named net $net_name]
    }
    $iterm connect $net
    dict set touched [$net getName] $net
  }
  puts "ECO: $verb [[$iterm getInst] getName]/$pin[expr {$verb eq "connect" ? " to [$net getName]" : ""}]"
}

# move a pin to another net, noting both nets as touched
proc move_pin {iterm net} {
  upvar touched touched
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  $iterm connect $net
  dict set touched [$net getName] $net
  puts "ECO: connect [[$iterm getInst] getName]/[[$iterm getMTerm] getName] to [$net getName]"
}

# read the base's chains, as the scan trace of its netlist orders them
set chain_of [dict create]
set chain_length [dict create]
if {$scans ne ""} {
  set stream [open $::env(SCAN_ORDER)]
  while {[gets $stream line] >= 0} {
    if {[regexp {^(\d+)\t\d+\t(\S+)$} $line -> chain flop]} {
      dict set chain_of $flop $chain
      dict incr chain_length $chain
    }
  }
  close $stream
  if {[dict size $chain_of] == 0} {
    error "ECO: no scan chain in $::env(SCAN_ORDER)"
  }
}

# join each scan flop of the change to a link of the shortest chain of its clock
# A link is a scan flop's SI net and the cell that drives it. Among the links
# of the shortest chains, the one that the flop lengthens least is taken, so
# that the chains stay balanced. The spare takes the net on its SI, and the
# flop after it takes the spare's QN, so that the chain gains one inverting
# stage. SE follows the flop after it.
set stitched {}
foreach name $scans {
  set spare [$block findInst [dict get $chosen $name]]
  lassign [pin_location [$spare findITerm SI]] spare_x spare_y
  set spare_clock [clock_source [$spare findITerm CLK]]
  set best ""
  foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {![string match SDFH* [[$inst getMaster] getName]] || ![dict exists $chain_of $plain]} {
      continue
    }
    set chain [dict get $chain_of $plain]
    set length [dict get $chain_length $chain]
    set link [[$inst findITerm SI] getNet]
    if {$link eq "NULL"} {
      continue
    }
    set driver ""
    foreach iterm [$link getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [string match "${spare_prefix}*" [[$driver getInst] getName]]} {
      continue
    }
    if {([clock_source [$inst findITerm CLK]] eq "ring_clk") != ($spare_clock eq "ring_clk")} {
      continue
    }
    lassign [pin_location $driver] driver_x driver_y
    lassign [pin_location [$inst findITerm SI]] next_x next_y
    set added [expr {abs($driver_x - $spare_x) + abs($driver_y - $spare_y) + abs($spare_x - $next_x) \
      + abs($spare_y - $next_y) - abs($driver_x - $next_x) - abs($driver_y - $next_y)}]
    if {$best eq "" || $length < [lindex $best 4] || ($length == [lindex $best 4] && $added < [lindex $best 1])} {
      set best [list $inst $added $link [$driver getInst] $length $chain]
    }
  }
  if {$best eq ""} {
    error "ECO: no chain link on the clock of $name"
  }
  lassign $best next added link driver length chain
  dict incr chain_length $chain
  set output [$spare findITerm QN]
  if {[$output getNet] eq "NULL"} {
    error "ECO: scan $name needs its QN on a net of the change"
  }
  move_pin [$spare findITerm SI] $link
  move_pin [$spare findITerm SE] [[$next findITerm SE] getNet]
  move_pin [$next findITerm SI] [$output getNet]
  lappend stitched [list $name [$spare getName] [$driver getName] [$next getName] $added $chain [dict get $chain_length $chain]]
  puts [format "ECO: scan %s joins chain %d between %s and %s, %.1f um more, %d flops" $name $chain \
    [$driver getName] [$next getName] $added [dict get $chain_length $chain]]
}

# take the wires off the touched nets and route them again
proc reroute {touched out} {
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: rerouting [dict size $touched] nets: [lsort [dict keys $touched]]"
  global_route -end_incremental
  detailed_route -output_drc $out/eco_drc.rpt -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
    -top_routing_layer [lindex [split $::signal_layers -] 1] -verbose 1
}
reroute $touched $out
set rerouted [dict keys $touched]

# hold of the scan links at the fast corner, mended with free spare buffers
# Each round puts the nearest free buffer in front of every SI pin that misses
# the margin, and routes again.
proc worst_hold {pin} {
  set paths [find_timing_paths -to [sta::find_pin $pin] -path_delay min -scenes fast -group_path_count 1]
  expr {$paths eq "" ? "untimed" : [get_property [lindex $paths 0] slack]}
}
set scan_pins {}
foreach link $stitched {
  lassign $link name spare driver next
  lappend scan_pins "$spare/SI" "$next/SI"
}
set hold_buffers {}
set scan_hold_margin [expr {[info exists ::env(SCAN_HOLD_MARGIN)] ? $::env(SCAN_HOLD_MARGIN) : $eco_hold_margin + 5}]
for {set round 1} {$scan_pins ne ""} {incr round} {
  read_extraction $out/scan_round.spef
  set short {}
  foreach pin $scan_pins {
    set slack [worst_hold $pin]
    if {$slack eq "untimed"} {
      error "ECO: the scan link into $pin is not timed"
    }
    puts [format "ECO: round %d, hold at %s %.1f ps" $round $pin $slack]
    if {$slack < $scan_hold_margin} {
      lappend short $pin
    }
  }
  if {$short eq ""} {
    break
  }
  if {$round > 4} {
    error "ECO: the scan links still miss hold after four rounds of buffers: $short"
  }
  global_route -start_incremental
  set touched [dict create]
  foreach pin $short {
    lassign [split_pin $pin] cell pin_name
    set iterm [[$block findInst $cell] findITerm $pin_name]
    lassign [pin_location $iterm] x y
    set best ""
    dict for {spare facts} $free {
      lassign $facts spare_kind spare_clock spare_x spare_y
      if {$spare_kind eq "buf"} {
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
          set best [list $spare $distance]
        }
      }
    }
    if {$best eq ""} {
      error "ECO: no free buffer is left for the hold of $pin"
    }
    set buffer [$block findInst [lindex $best 0]]
    dict unset free [lindex $best 0]
    $buffer setDoNotTouch 0
    set held [odb::dbNet_create $block "eco_hold_[llength $hold_buffers]"]
    move_pin [$buffer findITerm A] [$iterm getNet]
    move_pin [$buffer findITerm Y] $held
    move_pin $iterm $held
    lappend hold_buffers [list [$buffer getName] $pin]
  }
  reroute $touched $out
  lappend rerouted {*}[dict keys $touched]
}
set rerouted [lsort -unique $rerouted]
file delete -force $out/scan_round.spef
set antenna_faults [check_antennas -report_file $out/antenna.rpt]
puts "Antenna faults: $antenna_faults"
check_placement -verbose

# fail on any marker that the router leaves, supply metal included
set stream [open $out/eco_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $stream]]
close $stream
if {$markers > 0} {
  error "ECO: the router leaves $markers markers (eco_drc.rpt)"
}
puts "ECO: the router leaves 0 markers"

# record the spares that the change took
set record [open $out/eco.rpt w]
puts $record [format "%-12s %-24s %-8s %9s %9s" need spare kind x_um y_um]
dict for {name spare} $chosen {
  set inst [$block findInst $spare]
  lassign [box_of [$inst getBBox]] x y
  puts $record [format "%-12s %-24s %-8s %9.3f %9.3f" $name $spare [lindex [lsearch -inline -index 0 $needs $name] 1] $x $y]
}
foreach buffer $hold_buffers {
  puts $record [format "%-12s %-24s %-8s   in front of %s" hold [lindex $buffer 0] buf [lindex $buffer 1]]
}
foreach link $stitched {
  puts $record [format "scan: %s (%s) between %s and %s, %.1f um more, chain %d now %d flops" {*}$link]
}
puts $record "nets rerouted: [llength $rerouted]"
foreach name $rerouted {
  puts $record "  $name"
}
close $record

# save
write_db $out/$design.odb
write_def $out/$design.def
write_verilog -remove_cells $physical_only_cells $out/$design.v

# time the result, through the same pins and the spares' inputs
read_extraction $out/$design.spef
report_stage_timing $out/timing_summary.rpt
report_macro_hold $out/macro_hold.rpt
dict for {name spare} $chosen {
  foreach iterm [[$block findInst $spare] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match "${spare_prefix}*_tie_*" [[$iterm getNet] getName]]} {
      lappend watched "$spare/[[$iterm getMTerm] getName]"
    }
  }
}
foreach link $stitched {
  lappend watched "[lindex $link 3]/SI"
}
report_pin_slacks $watched $out/pins_after.rpt
