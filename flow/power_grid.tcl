# Power grid

source flow/setup.tcl
read_db $::env(STAGE_IN)
read_sdc constraints/${design}_$flow_mode.sdc

# Connect the supplies of every cell
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Keep the second set of M6 straps off the strip but over the dense partitions
# The obstructions are removed once the grid is built.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepouts {}
if {[info exists m6_dense_instances]} {
    set layer [[ord::get_db_tech] findLayer M6]
    set die [$block getDieArea]

    # Take the x ranges of the second set: the dense partitions over their
    # whole height, and every partition in the band over the register files
    set full {}
    foreach name $m6_dense_instances {
        set box [[$block findInst $name] getBBox]
        lappend full [list [$box xMin] [$box xMax]]
    }
    set band $full
    if {[info exists m6_dense_band_bottom]} {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] in $hard_macros} {
                lappend band [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
            }
        }
        set band_bottom [expr {round($m6_dense_band_bottom * $dbu)}]
    } else {
        set band_bottom [$die yMax]
    }

    set pitch [expr {round($m6_strap_pitch * $dbu)}]
    set width [expr {round($m6_strap_width * $dbu)}]
    set clearance [expr {round(0.1 * $dbu)}]
    set y [expr {round(($m6_strap_offset + $m6_strap_pitch / 4) * $dbu)}]
    while {$y < [$die yMax]} {
        foreach start [list $y [expr {$y + $pitch / 2}]] {
            set low [expr {$start - $clearance}]
            set high [expr {min([$die yMax], $start + $width + $clearance)}]
            set ranges [lsort -integer -index 0 [expr {$start >= $band_bottom ? $band : $full}]]

            # Block the gaps between the allowed ranges
            set x [$die xMin]
            foreach range [concat $ranges [list [list [$die xMax] [$die xMax]]]] {
                lassign $range x_min x_max
                if {$x_min > $x} {
                    lappend keepouts [odb::dbObstruction_create $block $layer $x $low $x_min $high]
                }
                set x [expr {max($x, $x_max)}]
            }
        }
        incr y $pitch
    }

    # Take the third and fourth sets over the end partitions only, which no
    # signal of the top crosses on M6
    if {[info exists m6_end_instances]} {
        set ends {}
        foreach name $m6_end_instances {
            set box [[$block findInst $name] getBBox]
            lappend ends [list [$box xMin] [$box xMax]]
        }
        set ends [lsort -integer -index 0 $ends]
        foreach fraction {0.125 0.375} {
            set y [expr {round(($m6_strap_offset + $m6_strap_pitch * $fraction) * $dbu)}]
            while {$y < [$die yMax]} {
                foreach start [list $y [expr {$y + $pitch / 2}]] {
                    set low [expr {$start - $clearance}]
                    set high [expr {min([$die yMax], $start + $width + $clearance)}]
                    set x [$die xMin]
                    foreach range [concat $ends [list [list [$die xMax] [$die xMax]]]] {
                        lassign $range x_min x_max
                        if {$x_min > $x} {
                            lappend keepouts [odb::dbObstruction_create $block $layer $x $low $x_min $high]
                        }
                        set x [expr {max($x, $x_max)}]
                    }
                }
                incr y $pitch
            }
        }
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

# Clip the supply shapes to the die
# The grid generator runs straps half a rail width past the core, which
# lies on the die's edges, so they would stand outside the outline.
set die [$block getDieArea]
set clipped 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            set outside [expr {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] \
                || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]}]
            if {!$outside} {
                continue
            }
            if {[$box isVia]} {
                error "power_grid: a $net via at [$box getViaXY] reaches past the die"
            }
            odb::dbSBox_create $swire [$box getTechLayer] [expr {max([$box xMin], [$die xMin])}] \
                [expr {max([$box yMin], [$die yMin])}] [expr {min([$box xMax], [$die xMax])}] \
                [expr {min([$box yMax], [$die yMax])}] [$box getWireShapeType]
            odb::dbSBox_destroy $box
            incr clipped
        }
    }
}
foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            set boxes {}
            set outside 0
            foreach box [$bpin getBoxes] {
                lappend boxes [list [$box getTechLayer] [expr {max([$box xMin], [$die xMin])}] \
                    [expr {max([$box yMin], [$die yMin])}] [expr {min([$box xMax], [$die xMax])}] \
                    [expr {min([$box yMax], [$die yMax])}]]
                if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] \
                        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
                    set outside 1
                }
            }
            if {!$outside} {
                continue
            }
            set status [$bpin getPlacementStatus]
            odb::dbBPin_destroy $bpin
            set bpin [odb::dbBPin_create $bterm]
            foreach box $boxes {
                odb::dbBox_create $bpin {*}$box
            }
            $bpin setPlacementStatus $status
            incr clipped
        }
    }
}
puts "power_grid: $clipped supply shapes and pins clipped to the die"
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_OUT)
