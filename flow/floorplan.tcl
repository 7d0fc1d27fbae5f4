# Entiat-TMU floorplan

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/libraries.tcl
source $flow_dir/helpers.tcl

# read technology, cells and macros
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}

# read the netlist
read_verilog $::env(SYNTH_NETLIST)
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set site [[$db findMaster BUFx2_ASAP7_75t_L] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# count the cell and macro areas
# Every DFFHQN flop is counted at the area of the SDFHx1 that replaces it.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area [scan_twin $master]]}]
  }
}

# take the frozen core, and count the taps that will fill it
lassign $core_size core_width core_height
set tap [$db findMaster $tap_master]
set tap_area [expr {[um [$tap getWidth]] * $row_height}]
set rows [expr {round($core_height / $row_height)}]
set taps_per_row [expr {round($core_width / $tap_distance) + 1}]
set tap_total [expr {$rows * $taps_per_row * $tap_area}]
set core_x0 $die_margin
set core_y0 $die_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $die_margin}]
set die_y1 [expr {$core_y1 + $die_margin}]
puts [format "Core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, taps about %.1f um2" \
  $core_width $core_height $cell_area $macro_area $tap_total]

# make the outline, rows and tracks
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# find the macros
set macros_a [macros_of fakeram7_256x32]
set macros_b [macros_of fakeram7_64x256]
set macros_c [macros_of fakeregfile_128x64]
set width_a [um [[[lindex $macros_a 0] getMaster] getWidth]]
set height_a [um [[[lindex $macros_a 0] getMaster] getHeight]]
set width_b [um [[[lindex $macros_b 0] getMaster] getWidth]]
set height_b [um [[[lindex $macros_b 0] getMaster] getHeight]]
set width_c [um [[[lindex $macros_c 0] getMaster] getWidth]]
set height_c [um [[[lindex $macros_c 0] getMaster] getHeight]]

# place the A pair in the north-east corner
# The A pair stands on the north edge above the B pair, so that neither macro
# pair bounds the lane band from the north. A0 stands on the B pair's pin line
# and A1, mirrored, faces it across a channel as wide as the B front, so that
# the channel and the B front form one strip of feeder logic that opens onto
# the lanes along its whole length.
set b_x [expr {$core_x1 - $width_b}]
set a_y [expr {$core_y1 - $height_a}]
set a1_x [expr {$b_x - $pin_front_space - $width_a}]
place_macro -macro_name [[lindex $macros_a 0] getName] -location [list $b_x $a_y] -orientation R0
place_macro -macro_name [[lindex $macros_a 1] getName] -location [list $a1_x $a_y] -orientation MY

# place the B pair on the east edge below the A pair
# B0 stands above B1, which is mirrored so that both read windows (the
# lowest part of each pin edge) meet beside the lanes. B0's origin lies on
# the 8-row grid, and B1 sits two M4 tracks below abutment, since its pins
# snap to the tracks.
set a_bottom [edge_of $macros_a yMin min]
set b0_y [snap_down [expr {$a_bottom - $macro_halo_y - $height_b}] [expr {8 * $row_height}]]
place_macro -macro_name [[lindex $macros_b 0] getName] -location [list $b_x $b0_y] -orientation R0
set b1_y [expr {[um [[[lindex $macros_b 0] getBBox] yMin]] - $height_b - 0.096}]
place_macro -macro_name [[lindex $macros_b 1] getName] -location [list $b_x $b1_y] -orientation MX

# find the trunk that gives both lane columns the same room
# The lane band runs from the port band to the B front over the core's full
# height. The C pair stands on the south edge, centred on the trunk. The east
# column loses the corner that A1 takes and the strip beside C0 that the
# completion unit takes below the B pair, so the trunk moves west until both
# columns hold the same area.
set lane_x0 [expr {$core_x0 + $port_band_width}]
set lane_x1 [expr {$b_x - $pin_front_space}]
set c_block [expr {2 * $width_c + $pin_front_space + 2 * $macro_halo_x}]
set a1_corner [expr {($width_a + $macro_halo_x) * ($height_a + $macro_halo_y)}]
set complete_height [expr {[edge_of $macros_b yMin min] - $macro_halo_y - $core_y0}]
set trunk_x [expr {(($lane_x0 + $lane_x1) * $core_height - ($lane_x1 - $c_block / 2) * $complete_height - $a1_corner) \
  / (2 * $core_height - $complete_height)}]
set trunk_x [snap $trunk_x $site_width]
puts [format "Lane band %.2f to %.2f um, trunk at %.2f um" $lane_x0 $lane_x1 $trunk_x]

# place the C pair on the south edge
# C1 is mirrored so that its pins face C0 across the channel, which opens
# north onto the trunk.
set channel_west [expr {$trunk_x - $pin_front_space / 2}]
set channel_east [expr {$trunk_x + $pin_front_space / 2}]
place_macro -macro_name [[lindex $macros_c 1] getName] -location [list [expr {$channel_west - $width_c}] $core_y0] -orientation MY
place_macro -macro_name [[lindex $macros_c 0] getName] -location [list $channel_east $core_y0] -orientation R0

# cut rows and insert taps
# Rows stop one halo short of every macro, so that the router has room to
# drop vias onto the M4 pins and the rails end clear of the obstruction.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# build the power grid
source $flow_dir/power_grid.tcl

# place the pins
source $flow_dir/pins.tcl

# set routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# save
set out $::env(STAGE_OUTPUT)
file mkdir $out
write_db $out/$design.odb
write_def $out/$design.def
report_utilization $out/utilization.rpt 1
