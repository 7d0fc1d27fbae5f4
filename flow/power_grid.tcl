# Power grid

# build the core grid
# M8 and M9 carry one mesh over the whole core, 1.0 um straps at a 4 um pitch
# for each rail. Straps 2 um apart leave the 1.0 um that the kit asks between
# VDD and VSS beside metal 1 um wide (M8.S.8, M9.S.8), and every bump pad
# covers at least two straps of its rail wherever it lands.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$mesh_pitch / 2 - $m7_width}] \
  -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$upper_mesh_pitch / 2 - $mesh_width}] \
  -pitch $upper_mesh_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$upper_mesh_pitch / 2 - $mesh_width}] \
  -pitch $upper_mesh_pitch -offset 1.0

# connect the layers
# The V6 and V8 arrays get a wider cut pitch, because the default arrays
# break the kit's cut spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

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

# check that every cell and macro reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS
