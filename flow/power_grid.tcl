# Power grid

source flow/setup.tcl
read_db $::env(STAGE_IN)
read_sdc constraints/${design}_$flow_mode.sdc

# Connect the supplies of every cell
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Keep the second set of M6 straps off the middle of the strip
# Signals along the strip have only M6 over the partitions next to the top
# region, so between their outer edges only the first set is built. The
# obstructions are removed once the grid is built.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepouts {}
if {[info exists m6_sparse_instances]} {
    set layer [[ord::get_db_tech] findLayer M6]
    set x_min [[$block getDieArea] xMax]
    set x_max [[$block getDieArea] xMin]
    foreach name $m6_sparse_instances {
        set box [[$block findInst $name] getBBox]
        set x_min [expr {min($x_min, [$box xMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
    }
    set pitch [expr {round($m6_strap_pitch * $dbu)}]
    set width [expr {round($m6_strap_width * $dbu)}]
    set clearance [expr {round(0.1 * $dbu)}]
    set y [expr {round(($m6_strap_offset + $m6_strap_pitch / 4) * $dbu)}]
    set die_top [[$block getDieArea] yMax]
    while {$y < $die_top} {
        foreach start [list $y [expr {$y + $pitch / 2}]] {
            lappend keepouts [odb::dbObstruction_create $block $layer $x_min [expr {$start - $clearance}] \
                $x_max [expr {min($die_top, $start + $width + $clearance)}]]
        }
        incr y $pitch
    }
}

# Build the level's grid
source $grid_script
pdngen
foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}

# Finish the level's grid
if {[file exists flow/${design}_power_grid.tcl]} {
    source flow/${design}_power_grid.tcl
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_OUT)
