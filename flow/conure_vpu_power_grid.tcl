# Conure-VPU ports off the straps

# Move every port that lies on or next to a supply strap of its own layer
# The floorplan places the ports before the grid is built, so some stand on
# the M5 and M7 straps at the south and north edges and on the M6 straps at
# the west edge, which no router can clear. Each such port slides along its
# edge, one track at a time, to the nearest place that is two tracks clear
# of every strap, macro and port of its layer.
set die [$block getDieArea]
set straps [dict create]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict lappend straps [[$box getTechLayer] getName] \
                    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

# Count the partitions and banks as straps on the layers that they block
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set blocked {}
    foreach obstruction [$master getObstructions] {
        set layer [$obstruction getTechLayer]
        if {$layer ne "NULL" && [$layer getName] ni $blocked} {
            lappend blocked [$layer getName]
        }
    }
    foreach name $blocked {
        dict lappend straps $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Return whether a box comes within a clearance of any box in a list
proc near_any {box boxes clearance} {
    lassign $box x_min y_min x_max y_max
    foreach other $boxes {
        lassign $other o_x_min o_y_min o_x_max o_y_max
        if {$x_min - $clearance < $o_x_max && $o_x_min < $x_max + $clearance
                && $y_min - $clearance < $o_y_max && $o_y_min < $y_max + $clearance} {
            return 1
        }
    }
    return 0
}

# Collect the port shapes by layer
set ports {}
set shapes [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lappend ports [list $bterm $bpin [$box getTechLayer] $rect]
            dict lappend shapes $layer $rect
        }
    }
}

# Return the first free place for a pin of one layer along its edge, from
# a box on that layer's track grid, or an empty list. The pin's own shape,
# if it is on that layer, is left out of the ports it must keep clear of.
proc free_place {rect layer along_x own} {
    global straps shapes die
    set name [$layer getName]
    set pitch [$layer getPitch]
    set clearance [expr {2 * $pitch}]
    set supply [expr {[dict exists $straps $name] ? [dict get $straps $name] : {}}]
    set others [expr {[dict exists $shapes $name] ? [dict get $shapes $name] : {}}]
    if {[llength $own]} {
        set others [lsearch -all -inline -not -exact $others $own]
    }
    lassign $rect x_min y_min x_max y_max
    for {set step 0} {$step < 200} {incr step} {
        foreach sign {1 -1} {
            set delta [expr {$sign * $step * $pitch}]
            if {$along_x} {
                set trial [list [expr {$x_min + $delta}] $y_min [expr {$x_max + $delta}] $y_max]
                if {[lindex $trial 0] < [$die xMin] + $clearance || [lindex $trial 2] > [$die xMax] - $clearance} {
                    continue
                }
            } else {
                set trial [list $x_min [expr {$y_min + $delta}] $x_max [expr {$y_max + $delta}]]
                if {[lindex $trial 1] < [$die yMin] + $clearance || [lindex $trial 3] > [$die yMax] - $clearance} {
                    continue
                }
            }
            if {![near_any $trial $supply $clearance] && ![near_any $trial $others [expr {$pitch - 1}]]} {
                return $trial
            }
        }
    }
    return {}
}

# Take one pin of each layer and edge as the template of its shape and grid
set templates [dict create]
foreach port $ports {
    lassign $port bterm bpin layer rect
    lassign $rect x_min y_min x_max y_max
    set edge [expr {$y_min <= [$die yMin] ? "south" : $y_max >= [$die yMax] ? "north" : $x_min <= [$die xMin] ? "west" : "east"}]
    dict set templates "$edge [$layer getName]" $rect
}

set moved 0
set stuck 0
foreach port $ports {
    lassign $port bterm bpin layer rect
    set name [$layer getName]
    if {![dict exists $straps $name]} {
        continue
    }
    if {![near_any $rect [dict get $straps $name] [expr {2 * [$layer getPitch]}]]} {
        continue
    }

    # Slide along the edge: in x at the south and north edges, else in y.
    # Where the pin's own layer is full, try the other layers of its edge.
    lassign $rect x_min y_min x_max y_max
    set along_x [expr {$y_min <= [$die yMin] || $y_max >= [$die yMax]}]
    set edge [expr {$y_min <= [$die yMin] ? "south" : $y_max >= [$die yMax] ? "north" : $x_min <= [$die xMin] ? "west" : "east"}]
    set found [free_place $rect $layer $along_x $rect]
    set new_layer $layer
    if {![llength $found]} {
        foreach key [dict keys $templates "$edge *"] {
            set other [[ord::get_db_tech] findLayer [lindex $key 1]]
            if {$other eq $layer} {
                continue
            }
            # Start from the template's grid, nearest the pin's own place
            lassign [dict get $templates $key] t_x_min t_y_min t_x_max t_y_max
            set pitch [$other getPitch]
            if {$along_x} {
                set shift [expr {round(($x_min - $t_x_min) / double($pitch)) * $pitch}]
                set start [list [expr {$t_x_min + $shift}] $t_y_min [expr {$t_x_max + $shift}] $t_y_max]
            } else {
                set shift [expr {round(($y_min - $t_y_min) / double($pitch)) * $pitch}]
                set start [list $t_x_min [expr {$t_y_min + $shift}] $t_x_max [expr {$t_y_max + $shift}]]
            }
            set found [free_place $start $other $along_x {}]
            if {[llength $found]} {
                set new_layer $other
                break
            }
        }
    }
    if {![llength $found]} {
        puts "power_grid: no free place for port [$bterm getName] on $name"
        incr stuck
        continue
    }

    # Redraw the pin at its new place
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $new_layer {*}$found
    $pin setPlacementStatus $status
    dict set shapes $name [lsearch -all -inline -not -exact [dict get $shapes $name] $rect]
    dict lappend shapes [$new_layer getName] $found
    incr moved
}
puts "power_grid: $moved ports moved off the supply straps, $stuck without a free place"

# Check that no two ports share a place and none is left on a strap
set places [dict create]
set clashes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set key "[$layer getName] [$box xMin] [$box yMin]"
            if {[dict exists $places $key]} {
                puts "power_grid: ports [dict get $places $key] and [$bterm getName] share $key"
                incr clashes
            }
            dict set places $key [$bterm getName]
            set name [$layer getName]
            if {[dict exists $straps $name] && [near_any \
                    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [dict get $straps $name] [$layer getPitch]]} {
                puts "power_grid: port [$bterm getName] stays on a strap of $name"
                incr clashes
            }
        }
    }
}
if {$clashes} {
    error "power_grid: $clashes ports share a place or lie on a strap"
}
if {$stuck} {
    error "power_grid: $stuck ports stay on supply straps"
}
