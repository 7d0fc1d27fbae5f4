# Clock insertion delay and skew

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings.tcl
source $root/flow/corners.tcl
source $root/flow/helpers.tcl

# read the layout, and its parasitics if there are any
puts "clock_report: reading $::env(CLOCK_DB)"
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  puts "clock_report: parasitics from $::env(CLOCK_SPEF)"
  foreach corner [dict keys $timing_corners] {
    read_spef -corner $corner $::env(CLOCK_SPEF)
  }
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

proc summary {values} {
  set sorted [lsort -real $values]
  list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}

# measure each clock at its registers and at the macros
set out $::env(CLOCK_REPORT)
set stream [open $out w]
set header [format "%-9s %-6s %-10s %6s %8s %8s %8s %8s" clock corner sinks count min_ps mean_ps max_ps skew_ps]
puts $header
puts $stream $header
foreach clock {core_clk ring_clk} {
  set registers {}
  set macros {}
  foreach pin [register_clock_pins $clock] {
    lappend registers $pin
  }
  foreach iterm [macro_clock_pins] {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[clock_reaches $pin $clock]} {
      lappend macros $pin
    }
  }
  if {$registers eq ""} {
    error "$clock clocks no register"
  }
  foreach corner [dict keys $timing_corners] {
    foreach kind {registers macros} {
      set pins [set $kind]
      if {$pins eq ""} {
        continue
      }
      set middles {}
      foreach pin $pins {
        lassign [pin_latency $pin $clock $corner] early late
        lappend middles [expr {($early + $late) / 2}]
      }
      lassign [summary $middles] low mean high
      set skew [expr {$high - $low}]
      set line [format "%-9s %-6s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $clock $corner $kind [llength $pins] $low $mean $high $skew]
      puts $line
      puts $stream $line
      if {$kind eq "macros"} {
        foreach pin $pins middle $middles {
          set line [format "%-9s %-6s   %-28s %8.1f %+8.1f" $clock $corner [get_full_name $pin] $middle [expr {$middle - $mean_registers}]]
          puts $line
          puts $stream $line
        }
      } else {
        set mean_registers $mean
      }
    }
  }
}
close $stream
puts "clock_report: wrote $out"
