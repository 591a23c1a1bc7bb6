# Lane-pair grid, second straps

# Add a second M5 strap beside each pin strap below and over the macros
# Each register file draws most of the partition's current through the few
# straps that cross its M4 stripes, so over a macro the second strap takes
# two copies of the pin strap's vias side by side, one near each of its
# edges. The second strap keeps apart from the pin strap because a change of width
# would break the rule that M5 shapes are rectangles, and it takes copies of
# the pin strap's via stacks and patches. It stops short of the pin channels
# between the macros, where M5 is the only vertical layer left.
set lower_end $strip_height
set macro_spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macro_masters} {
        set box [$inst getBBox]
        set lower_end [expr {min($lower_end, [$box yMin] / double($dbu) - $lower_strap_clearance)}]
        lappend macro_spans [list [$box xMin] [$box xMax] [$box yMin]]
    }
}
set lower_top [expr {round($lower_end * $dbu)}]
set width [expr {round($lower_strap_width * $dbu)}]
set gap [expr {round($lower_strap_gap * $dbu)}]
set inset [expr {round($macro_strap_inset * $dbu)}]
set m5 [[ord::get_db_tech] findLayer M5]
# Copy no via within a strap width of the outermost rows' rails, whose
# patches would reach past the die's edges
set row_low [[$block getDieArea] yMax]
set row_high [[$block getDieArea] yMin]
foreach row [$block getRows] {
    set row_low [expr {min($row_low, [[$row getBBox] yMin])}]
    set row_high [expr {max($row_high, [[$row getBBox] yMax])}]
}
set stack_low [expr {$row_low - $width}]
set stack_high [expr {$row_high + $width}]

# Find the pin straps
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m5 && [$box getDY] > $lower_top} {
                lappend straps [list $swire [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            }
        }
    }
}

# Copy the via stacks and patches of a pin strap between two heights
proc copy_stacks {swire x_min x_max low high offset} {
    global m5
    set copies 0
    foreach box [$swire getWires] {
        if {![$box isVia]} {
            if {[$box getTechLayer] ne $m5 && [$box xMin] >= $x_min && [$box xMax] <= $x_max
                    && [$box yMin] >= $low && [$box yMax] <= $high} {
                odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $offset}] [$box yMin] \
                    [expr {[$box xMax] + $offset}] [$box yMax] [$box getWireShapeType]
            }
            continue
        }
        lassign [$box getViaXY] x y
        if {$x < $x_min || $x > $x_max || $y < $low || $y > $high} {
            continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
            set via [$box getBlockVia]
        }
        odb::dbSBox_create $swire $via [expr {$x + $offset}] $y STRIPE
        incr copies
    }
    return $copies
}

set added 0
set stacks 0
foreach strap $straps {
    lassign $strap swire x_min x_max y_min y_max

    # Place the second strap away from the neighbour of the other net
    set new_min [expr {$x_max + $gap}]
    foreach other $straps {
        if {[lindex $other 0] ne $swire && [lindex $other 1] > $x_max && [lindex $other 1] - $x_max < $width} {
            set new_min [expr {$x_min - $gap - $width}]
        }
    }
    set new_max [expr {$new_min + $width}]
    set offset [expr {$new_min + $width / 2 - ($x_min + $x_max) / 2}]

    # Below the macros
    odb::dbSBox_create $swire $m5 $new_min [[$block getDieArea] yMin] $new_max $lower_top STRIPE
    incr stacks [copy_stacks $swire $x_min $x_max $stack_low [expr {$lower_top - $width}] $offset]
    incr added

    # Over a macro that both straps cross within its stripes
    foreach span $macro_spans {
        lassign $span macro_min macro_max macro_bottom
        if {min($x_min, $new_min) >= $macro_min + $inset && max($x_max, $new_max) <= $macro_max - $inset} {
            odb::dbSBox_create $swire $m5 $new_min $macro_bottom $new_max [[$block getDieArea] yMax] STRIPE
            set side [expr {($width - ($x_max - $x_min)) / 2}]
            foreach shift [list -$side $side] {
                incr stacks [copy_stacks $swire $x_min $x_max $macro_bottom $stack_high [expr {$offset + $shift}]]
            }
            incr added
        }
    }
}
puts [format "power_grid: %d second M5 straps, below y %.3f um and over the macros, with %d vias" \
    $added $lower_end $stacks]
