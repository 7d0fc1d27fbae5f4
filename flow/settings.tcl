# Entiat-TMU flow settings

set design tmu
set flow_dir [file dirname [file normalize [info script]]]
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set thread_count 4

# libraries
# The R cell LEF serves the tap cell and the RVT cells.
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_masters {fakeram7_256x32 fakeram7_64x256 fakeregfile_128x64}
set cell_vts {LVT SLVT RVT}
set corner_tag SS
set timing_corners {slow SS fast FF}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFF* ASYNC* DHL* DLL*}

# floorplan
# The compact outline holds the die at 107.46 x 160.11 um, 10% under the
# 1.0 GHz grade's, at an aspect of 1.49: 1,950 sites by 585 rows. The port band
# and the macro fronts are sized from what release 2.0 placed in them, so that
# the lane band keeps the room that its loops need.
set core_size {105.30 157.95}
set die_margin 1.08
set port_band_width 11.0
set pin_front_space 12.0
set macro_halo_x 0.54
set macro_halo_y 0.54

# pins
set west_pin_layers {M4 M6}
set west_pin_margin 2.0
set ring_pin_layer M5
set ring_pin_pitch 0.48
set ring_pin_corner_space 3.0

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
set rail_width 0.018
set strap_pitch 5.4
set mesh_pitch 12.0
set mesh_width 1.0
set upper_mesh_pitch 4.0
set m7_width 0.544
set wide_macro_masters {fakeram7_64x256}
set narrow_macro_masters {fakeram7_256x32 fakeregfile_128x64}
set narrow_macro_strap_pitch 1.08
set narrow_macro_strap_offset 0.6
set narrow_macro_strap_edge 0.06

# scan
set plain_flop_pattern {^DFFHQNx[0-9]+_ASAP7_75t_(L|SL|R)$}
set scan_flop_base SDFHx1_ASAP7_75t_
set scan_chains_core 16
set scan_chains_ring 1
set scan_band 5.4
set sync_first_stage_regexp {[./](meta|sampled)\$}

# lanes
set lane_count 8
set lane_density 0.70
set lane_instance_regexp {^(.*?lane[^./]*?(?:\[|_)([0-9]+)\]?(?:[./]u_lane)?)[./]}
set lane_gap 0.54
set trunk_width 2.16
set complete_instance_regexp {^(u_complete)[./]}
set complete_density 0.70
set ring_strip_width 4.0
set accumulator_regexp {[./]acc\[[0-9]+\]}

# placement
set place_density 0.62
set place_setup_margin 40
set port_buffer BUFx2_ASAP7_75t_L

# drop estimate
set bump_pitch 50.0
set bump_pad 16.0
set upper_mesh_resistance {M8 8.4e-3 M9 8.9e-3}
set logic_power_mw 23.0
set macro_power_mw {fakeram7_64x256 4.71 fakeram7_256x32 2.36 fakeregfile_128x64 2.36}
set supply_voltage 0.70
set slow_supply_voltage 0.63

# spares
# Clusters of RVT spares, in two rows with a tie cell each, stand within
# spare_reach of every register. The search takes a cluster up to
# spare_search from its site to clear taps and halos.
set spare_prefix spare_
set spare_masters {
  tie TIELOx1_ASAP7_75t_R
  inv INVx2_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  xor2 XOR2x1_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  flop SDFHx1_ASAP7_75t_R
}
set spare_rows {
  {tie inv inv nand2 nand2 nor2 nor2}
  {tie xor2 aoi22 buf buf flop}
}
set spare_pitch 16.2
set spare_reach 20.0
set spare_search 6.0

# clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set macro_clock_buffer BUFx6f_ASAP7_75t_SL
set macro_clock_offset 2.0
set cts_setup_margin 30
set cts_hold_margin 5

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set macro_pin_strip {0.25 0.1}
set route_setup_margin 30
set route_hold_margin 10
set eco_setup_margin 30
set eco_hold_margin 5
set filler_cells {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL FILLER*_ASAP7_75t_R}

# final views
set physical_only_cells {TAPCELL* FILLER* DECAP*}
