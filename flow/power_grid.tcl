# Power grid

# mark the lane band for a denser mesh
# The grid builder takes one strap pattern a layer, so the band over the
# lanes gets a domain of its own on the same supplies. Its edges lie mid-row,
# so that no rail loses its vias, and the region goes once the grid stands.
set mesh_band [odb::dbRegion_create [ord::get_db_block] lane_mesh]
set band_y0 [expr {$core_y0 + ceil(($lane_y0 - $core_y0) / $row_height) * $row_height + $row_height / 2}]
set band_y1 [expr {$core_y0 + floor(($lane_y1 - $core_y0) / $row_height) * $row_height - $row_height / 2}]
odb::dbBox_create $mesh_band [dbu $lane_x0] [dbu $band_y0] [dbu $lane_x1] [dbu $band_y1]

set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name LANES -region lane_mesh -power VDD -ground VSS

# build the core grid and the lane grid
foreach {grid domain pitch width} [list core CORE $upper_mesh_pitch $mesh_width \
    lanes LANES [expr {$upper_mesh_pitch / 2}] $lane_mesh_width] {
  define_pdn_grid -name $grid -voltage_domains $domain -pins M9
  add_pdn_stripe -grid $grid -layer M1 -width $rail_width -followpins
  add_pdn_stripe -grid $grid -layer M2 -width $rail_width -followpins
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
  add_pdn_stripe -grid $grid -layer M7 -width $m7_width -spacing [expr {$mesh_pitch / 2 - $m7_width}] \
    -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
  add_pdn_stripe -grid $grid -layer M8 -width $width -spacing [expr {$pitch / 2 - $width}] \
    -pitch $pitch -offset 1.0
  add_pdn_stripe -grid $grid -layer M9 -width $width -spacing [expr {$pitch / 2 - $width}] \
    -pitch $pitch -offset 1.0

  # connect the layers
  # The V6 and V8 arrays get a wider cut pitch, because the default arrays
  # break the kit's cut spacing.
  add_pdn_connect -grid $grid -layers {M1 M2}
  add_pdn_connect -grid $grid -layers {M2 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M7 M8}
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

# reach the macro pins from the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $wide_macro_masters \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid macros -layers {M4 M5}

# feed the narrow macros through straps of their own
# An A or C macro is 8.36 um wide, so the core's M5 straps cross it once or
# twice a rail, and its whole current went through that one strap and its
# vias: the worst drop of release 1.3 lay at the C macros. Each orientation
# gets its pattern, which keeps the straps off the pin edge.
foreach {orient offset} [list R0 $narrow_macro_strap_offset MY $narrow_macro_strap_edge] {
  define_pdn_grid -name narrow_$orient -voltage_domains CORE -macro -cells $narrow_macro_masters -orient $orient \
    -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
  add_pdn_stripe -grid narrow_$orient -layer M5 -width 0.12 -spacing [expr {$narrow_macro_strap_pitch / 2 - 0.12}] \
    -pitch $narrow_macro_strap_pitch -offset $offset
  add_pdn_connect -grid narrow_$orient -layers {M4 M5}
  add_pdn_connect -grid narrow_$orient -layers {M5 M6}
}

pdngen
odb::dbRegion_destroy $mesh_band

# check that every cell and macro reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS
