# Implementation targets of one level

set level $::env(LEVEL)
source flow/$level.cfg.tcl
source flow/libs.tcl
source flow/report.tcl

# Read the partition's views where they exist. The area figures need none,
# and the clock figures only the pin loads.
if {[info exists hard_macros]} {
    foreach master $hard_macros {
        if {![file exists $hard_macro_views/${master}_SS.lib]} {
            puts "targets: note, no timing views of $master, its pins are read from its abstract alone"
            unset hard_macros
            break
        }
    }
}
read_corner_libraries $repair_corners
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "targets: $design, [file tail $::env(STAGE_IN)]"

# Print one target and count the misses
set misses 0
proc target {name wanted measured passed} {
    global misses
    if {!$passed} {
        incr misses
    }
    puts "targets: $name, target $wanted, measured $measured, [expr {$passed ? {pass} : {FAIL}}]"
}

# Sort the instances, taps, fillers and decaps apart
set cells {}
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} &&
              ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}

# Measure the partition's utilization
if {[info exists core_utilization]} {
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    target "utilization" [format "%.0f%% within %.0f points" [expr {100 * $core_utilization}] $utilization_tolerance] \
        [format "%.1f%%" $utilization] [expr {abs($utilization - 100 * $core_utilization) <= $utilization_tolerance}]
}

# Measure the channels
# A channel is a gap between neighbouring partitions that holds no cell.
if {[info exists partition_channel]} {
    set channel_limit 12.0
    set placed [lsort -integer -index 1 [lmap inst $macros {
        expr {[[$inst getMaster] getName] eq "vpu_pair" ? [list $inst [[$inst getBBox] xMin]] : [continue]}
    }]]
    set channels 0
    foreach left [lrange $placed 0 end-1] right [lrange $placed 1 end] {
        set x1 [[[lindex $left 0] getBBox] xMax]
        set x2 [[[lindex $right 0] getBBox] xMin]
        set inside 0
        foreach inst $cells {
            set box [$inst getBBox]
            if {[$box xMin] >= $x1 && [$box xMax] <= $x2} {
                incr inside
                break
            }
        }
        if {!$inside} {
            incr channels
            set width [expr {($x2 - $x1) / double($dbu)}]
            target "channel between [[lindex $left 0] getName] and [[lindex $right 0] getName]" "at most $channel_limit um" \
                [format "%.2f um" $width] [expr {$width <= $channel_limit}]
        }
    }
    if {!$channels} {
        target "channels between partitions" "at most $channel_limit um" "no channel found" 0
    }
}

# Count the SLVT cells
set slvt 0
foreach inst $cells {
    if {[string match *_SL [[$inst getMaster] getName]]} {
        incr slvt
    }
}
set share [expr {100.0 * $slvt / [llength $cells]}]
target "SLVT share of cells" [format "at most %.0f%%" [expr {100 * $slvt_share_max}]] \
    [format "%.1f%% (%d of %d)" $share $slvt [llength $cells]] [expr {$share <= 100 * $slvt_share_max}]

# Measure the hold buffers
# A hold buffer is a cell that the hold repair named hold*, or any cell of
# the settings' hold_cells list (the HB delay cells), whatever its name.
set hold_area 0.0
set hold_count 0
foreach inst $cells {
    set master [$inst getMaster]
    set delay_cell 0
    foreach pattern $hold_cells {
        if {[string match $pattern [$master getName]]} {
            set delay_cell 1
        }
    }
    if {$delay_cell || [string match hold* [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    }
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]
target "hold-buffer area" "under 10% of cell area" \
    [format "%.2f%% (%d cells, %.1f of %.1f um2)" $hold_share $hold_count $hold_area $cell_area] [expr {$hold_share < 10.0}]

# Find the clock tree
set tree 0
foreach net [$block getNets] {
    if {[string match clknet_* [$net getName]]} {
        set tree 1
        break
    }
}
if {!$tree} {
    target "clock skew and insertion delay" "a built clock tree" "none at this stage" 0
    puts "targets: $misses missed"
    exit [expr {$misses > 0}]
}

set ::clock_tree_built 1
read_sdc constraints/${design}_$flow_mode.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) ne ""} {
    read_spef $::env(PARASITICS)
    puts "targets: note, clock wires from [file tail $::env(PARASITICS)]"
} else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    puts "targets: note, clock wires estimated from placement"
}

# Return the domain of a clock pin
# That is the root gate above it, the clock port, or ring_clk where the ring
# clock mux passes it.
proc domain {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return none
        }
        set inst [$driver getInst]
        if {[regexp {^u_root_gate([0-9]+)\.} [$inst getName] -> gate]} {
            return [expr {$gate < 4 ? "u_pair$gate" : "top"}]
        }
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getName] eq "ring_clk"} {
                    return ring_clk
                }
            }
            return "behind [$inst getName]"
        }
    }
    return none
}

# Sort the clock pins by domain
set sinks {}
set partition_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "vpu_pair"} {
        set iterm [$inst findITerm clk]
        dict set partition_pins [domain $iterm] "[$inst getName]/clk"
    } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
        set iterm [$inst findITerm CLK]
        dict lappend sinks [domain $iterm] "[$inst getName]/CLK"
    }
}

# Read the partition's own latencies
set inner {}
if {[info exists ::env(INNER)] && [file exists $::env(INNER)]} {
    set channel [open $::env(INNER)]
    foreach line [split [read $channel] \n] {
        if {[regexp {^targets: note, clk (\S+) insertion min (\S+) mean (\S+) max (\S+)} $line -> corner low mean high]} {
            dict set inner $corner [list $low $mean $high]
        }
    }
    close $channel
}

set corners [lmap scene [get_scenes] {get_name $scene}]
foreach corner $corners {
    set means {}
    dict for {name pins} [lsort -stride 2 -index 0 $sinks] {
        set times {}
        foreach pin $pins {
            set time [clock_arrival [get_pins $pin] $corner]
            if {$time ne ""} {
                lappend times $time
            }
        }
        if {![llength $times]} {
            target "clock $name at $corner" "a clock at every register" "no clock arrives" 0
            continue
        }
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts [format "targets: note, %s %s insertion min %.1f mean %.1f max %.1f" $name $corner $low $mean $high]
        target "clock skew $name $corner" "at most $clock_max_skew ps" [format "%.1f ps over %d registers" \
            [expr {$high - $low}] [llength $times]] [expr {$high - $low <= $clock_max_skew}]
        if {$name eq "top"} {
            dict set means $name $mean
        }
    }

    # Add the partitions' own latencies
    dict for {name pin} $partition_pins {
        if {![dict exists $inner $corner]} {
            target "clock $name $corner" "the partition's own latencies" "no partition targets run to add" 0
            continue
        }
        lassign [dict get $inner $corner] inner_low inner_mean inner_high
        set at_pin [clock_arrival [get_pins $pin] $corner]
        if {$at_pin eq ""} {
            target "clock $name $corner" "a clock at the partition pin" "no clock arrives" 0
            continue
        }
        puts [format "targets: note, %s %s insertion min %.1f mean %.1f max %.1f, %.1f of it at the pin" \
            $name $corner [expr {$at_pin + $inner_low}] [expr {$at_pin + $inner_mean}] [expr {$at_pin + $inner_high}] $at_pin]
        dict set means $name [expr {$at_pin + $inner_mean}]
    }

    # Compare the five trees
    # The partitions' test-mode hold budgets assume that the mean insertion
    # delays of the five domains lie within tree_skew of each other.
    if {$design eq "conure_vpu"} {
        set source [open constraints/vpu_pair_common.sdc]
        regexp {set tree_skew (\d+)} [read $source] -> tree_skew
        close $source
        set values [dict values $means]
        set spread [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] : 0}]
        set listing [join [lmap {name mean} $means {format "%s %.1f" $name $mean}] ", "]
        target "insertion delay of the five domains $corner" "means within $tree_skew ps" \
            [format "%.1f ps apart (%s)" $spread $listing] [expr {[dict size $means] == 5 && $spread <= $tree_skew}]
    }
}

puts "targets: $misses missed"
exit [expr {$misses > 0}]
