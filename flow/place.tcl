# Entiat-TMU global placement and scan

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/libraries.tcl
source $flow_dir/helpers.tcl
read_db $::env(STAGE_INPUT)
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
run_tool_hooks place
set block [ord::get_db_block]
set netlist_cells [dict create]
foreach inst [$block getInsts] {
  dict set netlist_cells [$inst getName] 1
}

# hold the ports' nets while placing
# The timing-driven placer would hang buffers and remapped logic on a port's
# net, after which buffer_ports leaves that port without a buffer. The
# clocks' ports stay free for the tree builder.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $clock_ports} {
    $net setDoNotTouch 1
    lappend port_nets $net
  }
}

# place globally, timing-driven
global_placement -timing_driven -density $place_density
adopt_buffers $netlist_cells
foreach net $port_nets {
  $net setDoNotTouch 0
}

# stitch the chains by location
source $flow_dir/scan_stitch.tcl

# buffer the ports
# Every port that switches gets a buffer between its pin and the logic, so
# no port drives or loads a gate of the design directly.
set before_ports [dict create]
foreach inst [$block getInsts] {
  dict set before_ports [$inst getName] 1
}
buffer_ports -buffer_cell $port_buffer
adopt_buffers $netlist_cells
set port_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before_ports [$inst getName]]} {
    lappend port_buffers $inst
  }
}

# hold the nets between the ports and their buffers
# Repair would otherwise hang loads on a port's own net ahead of its
# buffer, so that the port meets logic directly. The hold stays for every
# later stage, since it is kept in the database.
foreach inst $port_buffers {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND} && [llength [$net getBTerms]] > 0} {
      $net setDoNotTouch 1
    }
  }
}

# buffer scan_en and repair slew and load
estimate_parasitics -placement
repair_design
adopt_buffers $netlist_cells

# repair setup on the placement's wires
# Synthesis builds some adders as ripple chains that its estimate passes and
# placement does not, so the worst paths are sized up here, ahead of the
# clock tree, to keep the margin that the tree's skew and routing use up.
# The port buffers are held, since this repair would take some of them out.
foreach inst $port_buffers {
  $inst setDoNotTouch 1
}
repair_timing -setup -setup_margin $place_setup_margin
foreach inst $port_buffers {
  $inst setDoNotTouch 0
}
adopt_buffers $netlist_cells

# legalize
detailed_placement
check_placement -verbose
report_scan_enable

# save
set out $::env(STAGE_OUTPUT)
file mkdir $out
write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v
report_utilization $out/utilization.rpt
report_regions $out/regions.rpt
