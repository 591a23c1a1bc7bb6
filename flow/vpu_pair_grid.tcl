# Lane-pair power grid

# Rails and straps
# M3 straps lie under the M5 straps so that each crossing of a rail reaches
# M5 through a short stack. M3 stops at the macros, and M5 runs over them to
# pick up their M4 stripes. The M5 straps are the partition's power pins.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.09 -spacing 0.09 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M5}

# Pick up the register files' M4 stripes with the M5 straps over them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}
