# Scan stitching by location

set block [ord::get_db_block]

# find the scan flops of each clock
proc scan_flops_of {clock} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# order flops along rows of a serpentine, south to north
proc serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int([um $y] / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# split an ordered list into balanced chains
proc split_chains {flops count} {
  set chains {}
  set total [llength $flops]
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {($chain + 1) * $total / $count}]
    lappend chains [lrange $flops $start [expr {$end - 1}]]
    set start $end
  }
  return $chains
}

# find the net on a port, making one if it has none
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is not in the netlist"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# wire one chain from its scan_in port to its scan_out port
# A synchronizer's first stage never ends a chain, because its output would
# reach the scan_out port unsynchronized. Such a flop swaps with the one
# before it.
proc stitch_chain {index flops} {
  if {[regexp $::sync_first_stage_regexp [string map {\\ {}} [[lindex $flops end] getName]]]} {
    set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
  }
  set previous [port_net "scan_in\[$index\]"]
  set scan_enable [port_net scan_en]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $scan_enable
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }
  [[ord::get_db_block] findBTerm "scan_out\[$index\]"] connect $previous
  puts [format "Chain %d: %d flops, %s to %s" $index [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

# stitch the core_clk and ring_clk chains
set core_flops [scan_flops_of core_clk]
set ring_flops [scan_flops_of ring_clk]
set clocked [dict create]
foreach inst [concat $core_flops $ring_flops] {
  dict set clocked [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL" && ![dict exists $clocked [$inst getName]]} {
    error "[$inst getName] is on neither clock, so it can join no chain"
  }
}
set index 0
foreach chain [split_chains [serpentine $core_flops $scan_band] $scan_chains_core] {
  stitch_chain $index $chain
  incr index
}
foreach chain [split_chains [serpentine $ring_flops $scan_band] $scan_chains_ring] {
  stitch_chain $index $chain
  incr index
}

# remove the tie and buffers that held scan_out low, now without loads
set removed 1
while {$removed > 0} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "NULL" || ([llength [$output getBTerms]] == 0 && [llength [$output getITerms]] == 1)} {
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      puts "Removed [$inst getName], which drives nothing now"
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
