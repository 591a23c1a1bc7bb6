# Conure-VPU power grid

# Rails and straps
# M5 and M6 feed the top's own rows and land on the partitions' M5 pins. M7
# ties M6 to M8, and M8 and M9 carry the current from the bumps, which land
# on the M9 straps, along and across the strip.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35

# M6 straps at an even pitch, and the second set between them
set m6_spacing [expr {$m6_strap_pitch / 2 - $m6_strap_width}]
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_spacing \
    -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_spacing \
    -pitch $m6_strap_pitch -offset [expr {$m6_strap_offset + $m6_strap_pitch / 4}]

if {[info exists m6_end_instances]} {
    foreach fraction {0.125 0.375} {
        add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_spacing \
            -pitch $m6_strap_pitch -offset [expr {$m6_strap_offset + $m6_strap_pitch * $fraction}]
    }
}

add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 2.0

# M8 and M9 at the widest strap and the smallest spacing of the kit's rules
# A 16 um landing pad then always covers two whole M9 straps of its own net.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default via arrays between these straps break the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Land the M6 straps on the partitions' M5 pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $hard_macros
add_pdn_connect -grid partitions -layers {M5 M6}

# Pick up the banks' M4 stripes with the M5 straps over them
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $macro_masters \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid banks -layers {M4 M5}
