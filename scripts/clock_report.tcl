# Clock insertion delay and skew

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings.tcl
source $root/flow/corners.tcl
source $root/flow/helpers.tcl

proc fail {message} {
  puts "clock_report: FAIL $message"
  exit 1
}

# The skew bound is the one that the clock tree was built to
if {![info exists ::env(CTS_ARGS)] || ![regexp {\-max_skew\s+([0-9.]+)} $::env(CTS_ARGS) -> skew_bound]} {
  fail "no -max_skew in CTS_ARGS, so there is no skew bound"
}

proc summary {values} {
  set sorted [lsort -real $values]
  list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}

set body {
  # read the layout, and its parasitics if there are any
  puts "clock_report: reading $::env(CLOCK_DB)"
  read_db $::env(CLOCK_DB)
  set ::clock_tree_built 1
  read_flow_constraints
  set_propagated_clock [all_clocks]
  if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    puts "clock_report: parasitics from $::env(CLOCK_SPEF)"
    if {![file readable $::env(CLOCK_SPEF)]} {
      fail "cannot read $::env(CLOCK_SPEF)"
    }
    foreach corner [dict keys $timing_corners] {
      read_spef -corner $corner $::env(CLOCK_SPEF)
    }
  } else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
  }

  # measure each clock at its registers and at the macros
  # Macros are left out of the skew bound, since their clocks are set early on purpose.
  set out $::env(CLOCK_REPORT)
  set over {}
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
      fail "$clock clocks no register"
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
        if {$kind eq "registers" && $skew > $skew_bound} {
          set first [lindex $pins [lsearch -exact $middles $low]]
          set last [lindex $pins [lsearch -exact $middles $high]]
          lappend over [format "%s skew at %s %.1f ps over the bound of %s ps, from %s to %s" \
            $clock $corner $skew $skew_bound [get_full_name $first] [get_full_name $last]]
        }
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

  # judge the register skew of each clock and corner
  foreach problem $over {
    puts "clock_report: $problem"
  }
  if {$over ne ""} {
    fail "[llength $over] register skews over the bound of $skew_bound ps"
  }
  puts "clock_report: PASS, register skew within $skew_bound ps for every clock and corner"
}

if {[catch $body message]} {
  fail "could not run: $message"
}
exit 0
