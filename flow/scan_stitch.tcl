# Scan chain stitch

source flow/setup.tcl
read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set count [llength $flops]
puts "scan_stitch: $count scan flops into $scan_chains chains"

# Order the flops of each stretch of a pass by the net on their clock pin,
# keeping the order of the pass within each net, so that a chain crosses
# from one gated clock to another at most once a stretch for each gate. A
# step between two flops of different gates is a short path between two
# subtrees whose latencies differ, which hold repair pads.
proc group_by_clock {pass window} {
    set window [expr {round($window * $::dbu)}]
    set result {}
    set stretch {}
    set start ""
    foreach entry $pass {
        set x [lindex $entry 1]
        if {$start ne "" && abs($x - $start) >= $window} {
            lappend result {*}[clock_order $stretch]
            set stretch {}
            set start ""
        }
        if {$start eq ""} {
            set start $x
        }
        lappend stretch $entry
    }
    lappend result {*}[clock_order $stretch]
    return $result
}

proc clock_order {stretch} {
    set keyed {}
    set index 0
    foreach entry $stretch {
        set net [[[lindex $entry 0] findITerm CLK] getNet]
        set name [expr {$net eq "NULL" ? "" : [$net getName]}]
        lappend keyed [list $name $index $entry]
        incr index
    }
    return [lmap item [lsort -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Cut the die into one horizontal band per chain with equal counts.
# Each band is walked in two passes, away from the scan ports and back,
# so that a chain starts and ends near its ports.
set flops [lsort -integer -index 2 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set band [lrange $flops $first $last]
    set middle [expr {[llength $band] / 2}]
    set outward [lsort -integer -index 1 [lrange $band 0 [expr {$middle - 1}]]]
    set inward [lsort -integer -index 1 [lrange $band $middle end]]
    if {$scan_port_side eq "right"} {
        set outward [lreverse $outward]
    } else {
        set inward [lreverse $inward]
    }
    if {[info exists scan_group_window]} {
        set outward [group_by_clock $outward $scan_group_window]
        set inward [group_by_clock $inward $scan_group_window]
    }
    set order [lmap entry [concat $outward $inward] {lindex $entry 0}]

    # Never end a chain on the first stage of a synchronizer
    set end [expr {[llength $order] - 1}]
    foreach pattern $sync_first_stage {
        if {[string match $pattern [[lindex $order $end] getName]]} {
            set order [lreplace $order [expr {$end - 1}] $end [lindex $order $end] [lindex $order [expr {$end - 1}]]]
        }
    }
    lappend chains $order
}

# Give the bands to the ports in the order of the ports along the edge
set ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bit [expr {$scan_first_port + $chain}]
    set bterm [$block findBTerm "scan_in\[$bit\]"]
    lappend ports [list $bit [[$bterm getBBox] yMin]]
}
set ports [lsort -integer -index 1 $ports]

# Wire each chain from its scan input to its scan output
set definitions [open [file rootname $::env(STAGE_OUT)].chains w]
foreach port $ports order $chains {
    set bit [lindex $port 0]
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set net [$scan_in getNet]
    foreach flop $order {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $net
        }
    }

    # Gate the chain's end with test_mode where the scan outputs must stay
    # constant in func
    if {$scan_output_gate ne ""} {
        set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$bit"]
        [$gate findITerm A] connect $net
        [$gate findITerm B] connect [[$block findBTerm $scan_output_gate] getNet]
        set net [odb::dbNet_create $block "scan_out_gated_$bit"]
        [$gate findITerm Y] connect $net
    }

    # Drive the scan output from the chain's end. Synthesis left a constant
    # there: its buffer is rewired, or else the port moves over.
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    set driver [[$scan_out getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        $input disconnect
        $input connect $net
    } else {
        $scan_out connect $net
    }
    puts $definitions "chain $bit scan_in\[$bit\] scan_out\[$bit\] length [llength $order]"
    foreach flop $order {
        puts $definitions "  [$flop getName]"
    }
}
close $definitions

# Remove the constants that the scan outputs no longer need
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
        }
    }
}

write_db $::env(STAGE_OUT)
