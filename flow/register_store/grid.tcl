# band and strip grid
# The band's rows take the slice's own pattern of M1 and M2 rails with M5 and M6 straps. M7 straps join
# them, and the slices' M6 strap pins, to the M8 and M9 meshes, which carry nothing else and take most of
# their layers. M9 is the cluster's pin layer towards the bumps.
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $rail_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$upper_strap_pitch / 2 - 0.544}] \
  -pitch $upper_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing 1.0 -pitch $mesh_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing 1.0 -pitch $mesh_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 arrays stand 34 nm apart, below the deck's 45 nm spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# The default V8 arrays break the layout's via rules.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slice grid
# The core's M7 straps cross the slices and drop vias onto every M6 strap pin.
define_pdn_grid -name slices -voltage_domains Core -macro -cells store_slice -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

# output-store grid
# The macros' supply pins are M4 bars across their width, crossed by the band's M5 straps.
define_pdn_grid -name macros -voltage_domains Core -macro -cells $macros -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}
