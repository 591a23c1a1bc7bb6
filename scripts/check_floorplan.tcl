# Floorplan and scan check

# Read the settings, with any change given on the command line
set level $::env(LEVEL)
source flow/$level.cfg.tcl
if {[info exists ::env(SETTINGS)]} {
    puts "check: settings changed on the command line: $::env(SETTINGS)"
    eval $::env(SETTINGS)
}
read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Print each result and count the failures
set failures 0
proc result {passed text} {
    global failures
    if {$passed} {
        puts "  pass  $text"
    } else {
        puts "  FAIL  $text"
        incr failures
    }
}
proc microns {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

# Sort the instances
set cells {}
set macros {}
set physical 0.0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        set physical [expr {$physical + $area}]
    } else {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
puts "check: $design, [llength $cells] cells, [llength $macros] macros, core [microns [$core dx]] x [microns [$core dy]] um"

# Check the utilization
puts "utilization"
if {[info exists core_utilization]} {
    set utilization [expr {($cell_area + $macro_area) / $core_area}]
    set text [format "cells and macros fill %.1f%% of the core, target %.0f%% within %.0f points" \
        [expr {100 * $utilization}] [expr {100 * $core_utilization}] $utilization_tolerance]
    result [expr {abs($utilization - $core_utilization) * 100 <= $utilization_tolerance}] $text
} else {
    set free [expr {$core_area - $macro_area}]
    puts [format "  note  cells fill %.1f%% of the core outside the macros" [expr {100 * $cell_area / $free}]]
}

# Check the macro orientations, in the name order of the floorplan
puts "macro orientation"
set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
set groups {}
if {[info exists hard_macros]} {
    set partitions {}
    set banks {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] in $hard_macros} {
            lappend partitions $inst
        } else {
            lappend banks $inst
        }
    }
    lappend groups [lsort -command $by_name $partitions] $partition_orientations
    lappend groups [lsort -command $by_name $banks] $bank_orientations
} else {
    lappend groups [lsort -command $by_name $macros] $macro_orientations
}
foreach {group orientations} $groups {
    result [expr {[llength $group] == [llength $orientations]}] "[llength $group] macros for [llength $orientations] places in the settings"
    foreach inst $group orientation $orientations {
        if {$inst ne ""} {
            result [expr {[$inst getOrient] eq $orientation}] "[$inst getName] is [$inst getOrient], set to $orientation"
        }
    }
}

# Check that the macros are fixed inside the die and apart
puts "macro placement"
set die [$block getDieArea]
foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
    result [expr {$inside && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
        "[$inst getName] is fixed inside the die at ([microns [$box xMin]], [microns [$box yMin]])"
}
for {set first 0} {$first < [llength $macros]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set a [[lindex $macros $first] getBBox]
        set b [[lindex $macros $second] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            result 0 "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
        }
    }
}
if {[llength $macros] > 1} {
    puts "  pass  no two macros overlap"
}

# Check that no cell stands in a macro halo or a full blockage
puts "keep-outs"
set halo [expr {round($macro_halo * $dbu)}]
set crowded 0
set blocked 0
foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macros {
        set m [$macro getBBox]
        if {[$box xMin] < [$m xMax] + $halo && [$m xMin] - $halo < [$box xMax] && [$box yMin] < [$m yMax] + $halo && [$m yMin] - $halo < [$box yMax]} {
            incr crowded
        }
    }
    foreach blockage [$block getBlockages] {
        set b [$blockage getBBox]
        if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 && [$box xMin] < [$b xMax] && [$b xMin] < [$box xMax] && [$box yMin] < [$b yMax] && [$b yMin] < [$box yMax]} {
            incr blocked
        }
    }
}
result [expr {$crowded == 0}] "$crowded cells within the [format %.1f $macro_halo] um halo of a macro"
result [expr {$blocked == 0}] "$blocked cells in the full placement blockages"

# Check that the channels between partitions are blocked
if {[info exists hard_macros]} {
    set placed [lsort -integer -index 1 [lmap inst $partitions {list $inst [[$inst getBBox] xMin]}]]
    foreach left [lrange $placed 0 end-1] right [lrange $placed 1 end] {
        set gap [expr {[[[lindex $right 0] getBBox] xMin] - [[[lindex $left 0] getBBox] xMax]}]
        if {$gap > 0 && $gap < $min_row_width * $dbu} {
            set x1 [[[lindex $left 0] getBBox] xMax]
            set covered 0
            foreach blockage [$block getBlockages] {
                set b [$blockage getBBox]
                if {![$blockage isSoft] && [$b xMin] <= $x1 && [$b xMax] >= $x1 + $gap && [$b dy] >= [$core dy]} {
                    set covered 1
                }
            }
            result $covered "channel of [microns $gap] um between [[lindex $left 0] getName] and [[lindex $right 0] getName] is blocked"
        }
    }
}

# Check that no cell stands in a row piece under 14 um, which ASAP7 leaves
# without taps
puts "short rows"
set narrowest 1e9
set rows_by_y {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_by_y [$box yMin] [list [$box xMin] [$box xMax]]
    set narrowest [expr {min($narrowest, [$box dx] / double($dbu))}]
}
set stranded 0
foreach inst $cells {
    lassign [$inst getLocation] x y
    set width 0
    if {[dict exists $rows_by_y $y]} {
        foreach piece [dict get $rows_by_y $y] {
            if {$x >= [lindex $piece 0] && $x < [lindex $piece 1]} {
                set width [expr {[lindex $piece 1] - [lindex $piece 0]}]
            }
        }
    }
    if {$width < 14.0 * $dbu} {
        incr stranded
    }
}
result [expr {$narrowest >= $min_row_width}] [format "narrowest row piece %.3f um, least %.1f um" $narrowest $min_row_width]
result [expr {$stranded == 0}] "$stranded cells outside a row piece of 14 um or more"

# Check the pin sides
puts "pin sides"
proc side {bterm} {
    set box [$bterm getBBox]
    set die [$::block getDieArea]
    if {[$box xMin] <= [$die xMin]} {return left}
    if {[$box xMax] >= [$die xMax]} {return right}
    if {[$box yMin] <= [$die yMin]} {return bottom}
    if {[$box yMax] >= [$die yMax]} {return top}
    return inside
}
if {[info exists pin_side]} {
    set sides [list * $pin_side]
} else {
    set sides {clk top rst_n top iss_* top res_* top fill_* bottom store_* bottom ring_* left test_mode left scan_* left}
}
foreach {pattern wanted} $sides {
    set count 0
    set wrong 0
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
            incr count
            if {[side $bterm] ne $wanted} {
                incr wrong
            }
        }
    }
    result [expr {$count > 0 && $wrong == 0}] "$count pins $pattern on the $wanted edge, $wrong elsewhere"
}

# Check the routing layers and the signal band over the inner partitions
puts "routing layers"
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
result [expr {[$block getMaxRoutingLayer] == $top_level}] \
    "signal routing ends at layer [$block getMaxRoutingLayer], set to $top_routing_layer"
set high 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                incr high
            }
        }
    }
}
result [expr {$high == 0}] "$high signal pins above $top_routing_layer"
if {[info exists m6_sparse_instances]} {
    set m6 [$tech findLayer M6]
    set spacing [$m6 getSpacing]

    # Collect the M6 straps and the vias of both supply nets
    set straps {}
    set vias {}
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia]} {
                    if {[$wire getTechLayer] eq $m6} {
                        lappend straps [list $name [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
                    }
                    continue
                }
                set via [$wire getTechVia]
                if {$via eq "NULL"} {
                    set via [$wire getBlockVia]
                }
                if {[[$via getBottomLayer] getRoutingLevel] <= [$m6 getRoutingLevel]} {
                    lappend vias [list $name [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
                }
            }
        }
    }

    # Check that every via at M6 or below over a partition lies inside an M6 strap of its net
    foreach entry $placed {
        set inst [lindex $entry 0]
        set box [$inst getBBox]
        set over 0
        set outside 0
        foreach via $vias {
            lassign $via name x_min y_min x_max y_max
            if {$x_max <= [$box xMin] || $x_min >= [$box xMax] || $y_max <= [$box yMin] || $y_min >= [$box yMax]} {
                continue
            }
            incr over
            set inside 0
            foreach strap $straps {
                lassign $strap strap_net s_x_min s_y_min s_x_max s_y_max
                if {$strap_net eq $name && $x_min >= $s_x_min && $x_max <= $s_x_max && $y_min >= $s_y_min && $y_max <= $s_y_max} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                incr outside
                if {$outside <= 3} {
                    puts "    $name via at ([microns $x_min], [microns $y_min]) over [$inst getName] lies outside every M6 strap"
                }
            }
        }
        result [expr {$over > 0 && $outside == 0}] "$outside of $over supply vias at M6 or below over [$inst getName] outside an M6 strap of their net"
    }

    # Measure the share of M6 tracks that the straps take across the middle of the strip
    # A track counts as taken where a signal wire on it would come within
    # the minimum spacing of a strap. The middle runs from the west edge of
    # the first sparse partition to the east edge of the last.
    set x_min [[$block getDieArea] xMax]
    set x_max [[$block getDieArea] xMin]
    foreach name $m6_sparse_instances {
        set box [[$block findInst $name] getBBox]
        set x_min [expr {min($x_min, [$box xMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
    }
    set grid [$block findTrackGrid $m6]
    set tracks [$grid getGridY]
    set half_wire [expr {[$m6 getWidth] / 2}]
    set worst 0.0
    set worst_x $x_min
    for {set x $x_min} {$x < $x_max} {incr x $dbu} {
        set taken {}
        foreach strap $straps {
            lassign $strap strap_net s_x_min s_y_min s_x_max s_y_max
            if {$s_x_min <= $x && $x <= $s_x_max} {
                set low [lsearch -integer -sorted -bisect $tracks [expr {$s_y_min - $half_wire - $spacing}]]
                set high [lsearch -integer -sorted -bisect $tracks [expr {$s_y_max + $half_wire + $spacing - 1}]]
                for {set index [expr {$low + 1}]} {$index <= $high} {incr index} {
                    dict set taken $index 1
                }
            }
        }
        set share [expr {100.0 * [dict size $taken] / [llength $tracks]}]
        if {$share > $worst} {
            set worst $share
            set worst_x $x
        }
    }
    result [expr {$worst <= $m6_power_share_max}] [format "M6 power share %.1f%% at x = %s um, between x = %s and %s um, at most %.0f%%" \
        $worst [microns $worst_x] [microns $x_min] [microns $x_max] $m6_power_share_max]
}

# Trace each scan chain from its input through buffers and flops
puts "scan chains"
# Return the flop whose scan input the net reaches, through buffers
proc next_flop {net {depth 0}} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    if {$depth < 4} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set output [[$iterm getInst] findITerm Y]
                set flop [next_flop [$output getNet] [expr {$depth + 1}]]
                if {$flop ne ""} {
                    return $flop
                }
            }
        }
    }
    return ""
}

# Tell whether the net reaches the port through buffers and the test_mode gate
proc reaches_port {net bterm {depth 0}} {
    if {[$bterm getNet] eq $net} {
        return 1
    }
    if {$depth < 4} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(BUF|AND2)} [[[$iterm getInst] getMaster] getName]]} {
                set output [[$iterm getInst] findITerm Y]
                if {[$output getNet] ne "NULL" && [reaches_port [$output getNet] $bterm [expr {$depth + 1}]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

set lengths {}
set flops 0
foreach inst $cells {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr flops
    }
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bit [expr {$scan_first_port + $chain}]
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set length 0
    set last ""
    while {[set flop [next_flop $net]] ne ""} {
        incr length
        set last $flop
        set net [[$flop findITerm QN] getNet]
        if {$length > $flops} {
            break
        }
    }
    set ends 0
    if {$last ne ""} {
        set ends [reaches_port [[$last findITerm QN] getNet] [$block findBTerm "scan_out\[$bit\]"]]
    }
    set synchronizer 0
    foreach pattern $sync_first_stage {
        if {$last ne "" && [string match $pattern [$last getName]]} {
            set synchronizer 1
        }
    }
    lappend lengths $length
    result [expr {$length > 0 && $ends && !$synchronizer}] "chain scan_in\[$bit\] to scan_out\[$bit\]: $length flops"
}
set total [tcl::mathop::+ {*}$lengths]
result [expr {$total == $flops}] "$total of $flops scan flops on the chains"
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
result [expr {[llength $lengths] == $scan_chains && $spread <= $chain_balance}] \
    [format "%d chains from %d to %d flops, %.1f%% apart, at most %.0f%%" [llength $lengths] $shortest $longest $spread $chain_balance]

if {$failures} {
    puts "check: $failures checks failed"
    exit 1
}
puts "check: all passed"
