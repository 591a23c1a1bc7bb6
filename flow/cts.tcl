# Clock tree

set level $::env(LEVEL)
source flow/$level.cfg.tcl
source flow/libs.tcl
source flow/report.tcl
read_corner_libraries $repair_corners
read_db $::env(STAGE_IN)
read_sdc constraints/${design}_$flow_mode.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return the clock root above a net (the first clock gate or port, through
# buffers and inverters) and the number of inverters passed on the way
proc clock_root {net} {
    set inverters 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list "port [$bterm getName]" $inverters]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list none $inverters]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
            return [list [$inst getName] $inverters]
        }
        if {[string match INV* $master] || [string match CKINV* $master]} {
            incr inverters
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return [list none $inverters]
}

# Take the macros' clock pins off the tree, keeping their roots and the
# registers that start the shortest paths into their inputs
set held {}
set macro_drivers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} {
        continue
    }
    set name [$inst getName]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    with_output_to_variable text {
        report_checks -path_delay min -to $inputs -group_path_count 100000 -endpoint_path_count 2 -format summary
    }
    set drivers {}
    foreach line [split $text \n] {
        set start [lindex $line 0]
        set cell [file dirname $start]
        if {[string match */* $start] && [llength [get_pins -quiet $cell/CLK]]} {
            dict set drivers $cell/CLK 1
        }
    }
    if {![dict size $drivers]} {
        error "cts: no register starts a path into $name"
    }
    dict set macro_drivers $name $drivers
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL"} {
            lappend held $iterm [lindex [clock_root [$iterm getNet]] 0]
            $iterm disconnect
        }
    }
}
puts "cts: [expr {[llength $held] / 2}] macro clock pins held off the tree"

# Build the tree with bounded skew
clock_tree_synthesis -max_skew $clock_max_skew

# Build trees behind the gates that the builder takes as sinks, such as the
# register ring's clock mux, whose registers would otherwise hang on one net
set gated {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
        continue
    }
    if {[regexp {^(BUF|INV|HB|ICG|CKINV)} [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            lappend gated [$net getName]
            break
        }
    }
}
if {[llength $gated]} {
    puts "cts: trees behind gates on [join $gated {, }]"
    clock_tree_synthesis -max_skew $clock_max_skew -clk_nets $gated
}
estimate_parasitics -placement

# Return the mean clock latency of a list of pins in one corner
proc mean_latency {pins corner} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [clock_arrival [get_pins $pin] $corner]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Return the signed error of a gated branch's mean latency against the free
# registers' (a sample of them, measured afresh), the largest over the
# repair corners
proc branch_error {sample} {
    set worst 0.0
    foreach corner $::repair_corners {
        set error [expr {[mean_latency $sample $corner] - [mean_latency $::free_sample $corner]}]
        if {abs($error) >= abs($worst)} {
            set worst $error
        }
    }
    return $worst
}

# Speed up each gated branch. The builder hangs a clock gate on the same
# level of the tree as the free registers' leaf buffers and puts a buffer
# of its own below the gate, so that a gated register comes later than a
# free one by the gate's delay (about 20 ps at SS and 10 at FF). Where one
# buffer drives all of a gate's registers, the stage tries the gate at each
# listed size and threshold voltage, then the buffer at each listed size
# no weaker than its own, and keeps the change that brings the registers'
# mean latency nearest the free registers' at the worse repair corner. The
# buffer keeps driving the registers, so their clock slew does not grow.
if {[info exists gated_branch_gates]} {
    set by_root {}
    foreach inst [$block getInsts] {
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            dict lappend by_root [lindex [clock_root [[$inst findITerm CLK] getNet]] 0] "[$inst getName]/CLK"
        }
    }
    set free_root ""
    dict for {root pins} $by_root {
        if {[string match "port *" $root] && ($free_root eq "" || [llength $pins] > [llength [dict get $by_root $free_root]])} {
            set free_root $root
        }
    }
    if {$free_root eq ""} {
        error "cts: no register hangs on a clock port"
    }
    set free_pins [dict get $by_root $free_root]
    set free_sample [lmap {pin skip1 skip2 skip3 skip4 skip5 skip6 skip7} $free_pins {set pin}]
    puts [format "cts: %d free registers on %s, mean latency %s" [llength $free_pins] $free_root \
        [join [lmap corner $repair_corners {format "%.1f ps at %s" [mean_latency $free_sample $corner] $corner}] ", "]]
    set gate_masters [lmap name $gated_branch_gates {[ord::get_db] findMaster $name}]
    set buffer_masters [lmap name $gated_branch_buffers {[ord::get_db] findMaster $name}]

    # Return the drive strength in a buffer's name
    proc buffer_drive {master} {
        regexp {^BUFx([0-9]+)} [$master getName] -> size
        return $size
    }

    # Keep the master of an instance that brings a sample nearest the free
    # registers, and return its error
    proc best_master {inst masters sample} {
        set best [$inst getMaster]
        set best_error [branch_error $sample]
        foreach master $masters {
            $inst swapMaster $master
            estimate_parasitics -placement
            set error [branch_error $sample]
            if {abs($error) < abs($best_error)} {
                set best $master
                set best_error $error
            }
        }
        $inst swapMaster $best
        estimate_parasitics -placement
        return $best_error
    }

    dict for {root pins} $by_root {
        set gate [$block findInst $root]
        if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
            continue
        }
        if {[lindex [clock_root [[$gate findITerm CLK] getNet]] 0] ne $free_root} {
            continue
        }
        set gate_net [[$gate findITerm GCLK] getNet]
        set loads [lmap iterm [$gate_net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
        if {[llength $loads] != 1 || [llength [$gate_net getBTerms]]} {
            continue
        }
        set buffer [[lindex $loads 0] getInst]
        if {![regexp {^BUF} [[$buffer getMaster] getName]]} {
            continue
        }
        set count [llength $pins]
        set sample [lsort -unique [lmap k {0 1 2 3 4 5 6 7} {lindex $pins [expr {$k * ($count - 1) / 7}]}]]
        set start_error [branch_error $sample]
        set start_gate [[$gate getMaster] getName]
        set start_buffer [[$buffer getMaster] getName]
        best_master $gate $gate_masters $sample
        set stronger [lmap master $buffer_masters {
            if {[buffer_drive $master] >= [buffer_drive [$buffer getMaster]]} {set master} else continue
        }]
        set error [best_master $buffer $stronger $sample]
        puts [format "cts: %s (%d registers), %.1f ps off the free registers with %s and %s, now %.1f ps with %s and %s" \
            [$gate getName] $count $start_error $start_gate $start_buffer $error \
            [[$gate getMaster] getName] [[$buffer getMaster] getName]]
    }
    puts [format "cts: free registers' mean latency %s after the gated branches" \
        [join [lmap corner $repair_corners {format "%.1f ps at %s" [mean_latency $free_sample $corner] $corner}] ", "]]
}

# Collect the nets of true polarity under the held pins' roots, and under
# the roots of the clock gates that clock nothing but held pins, such as a
# register file's port gates. A gate that also clocks registers stays where
# the tree put it.
set roots [lsort -unique [dict values $held]]
set gate_roots {}
foreach root $roots {
    set gate [$block findInst $root]
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set output [[$gate findITerm GCLK] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1} {
        dict set gate_roots $root [lindex [clock_root [[$gate findITerm CLK] getNet]] 0]
    }
}
set roots [lsort -unique [concat $roots [dict values $gate_roots]]]
set taps {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    lassign [clock_root $net] root inverters
    if {$root in $roots && $inverters % 2 == 0} {
        dict lappend taps $root $net
    }
}

# Return the place of a pin in microns
proc location {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}


# Group the held pins by macro and root
set groups {}
foreach {iterm root} $held {
    dict lappend groups [list [[$iterm getInst] getName] $root] $iterm
}

# Clock each macro from a buffer of its own beside each group of its clock
# pins, fed from the tap of their root that brings the pins the latency of
# the registers whose short paths reach the macro's inputs, less the set
# lead. The macros' clock pins are too heavy to hang on a leaf of the tree,
# whose slew and delay they would spoil. Where the root is a clock gate of
# the macro's own, the gate's clock input moves along the taps instead, so
# that the gate's delay is taken from the lead of an earlier tap. The lead
# is met at the last corner, where hold is closed, and is larger at the
# slow corner.
set corner [lindex $repair_corners end]
set index 0
dict for {group iterms} $groups {
    lassign $group name root
    set pins [lmap iterm $iterms {string cat $name / [[$iterm getMTerm] getName]}]
    set drivers [dict get $macro_drivers $name]
    set reference [mean_latency [dict keys $drivers] $corner]
    set target [expr {$reference - $macro_clock_lead}]
    puts [format "cts: %d registers drive %s at a mean latency of %.1f ps at %s, target %.1f ps for %s" \
        [dict size $drivers] $name $reference $corner $target [join [lmap pin $pins {file tail $pin}]]]

    # Put a buffer beside the clock pins
    set places [lmap iterm $iterms {location $iterm}]
    set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
    set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
    set tap [lindex [dict get $taps $root] 0]
    foreach iterm $iterms {
        $iterm connect $tap
    }
    set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins $pins] \
        -location [list $x $y] -buffer_name ${name}_clock$index -net_name ${name}_clock$index]
    incr index
    set buffer [$block findInst [get_full_name $buffer]]
    set own_net [[$buffer findITerm Y] getNet]

    # Choose what moves along which taps
    if {[dict exists $gate_roots $root]} {
        set moving [[$block findInst $root] findITerm CLK]
        set candidates [dict get $taps [dict get $gate_roots $root]]
        set excluded [list $own_net $tap]
    } else {
        set moving [$buffer findITerm A]
        set candidates [dict get $taps $root]
        set excluded [list $own_net]
    }

    # Feed the moving pin from a buffer of its own beside the tap's driver.
    # Hung straight on a trunk, the wire to the macro delays every register
    # below that trunk, by up to 50 ps at the slow corner.
    unset -nocomplain feed
    if {[info exists macro_clock_feed]} {
        set load [get_pins "[[$moving getInst] getName]/[[$moving getMTerm] getName]"]
        set feed [insert_buffer -buffer_cell $macro_clock_feed -load_pins $load \
            -buffer_name ${name}_feed$index -net_name ${name}_feed$index]
        set feed [$block findInst [get_full_name $feed]]
        lappend excluded [[$feed findITerm Y] getNet]
        set moving [$feed findITerm A]
    }

    # Move the input along the taps until the pins reach the target. The
    # first guess takes 25 ps for the buffer, any gate and their wires, and
    # each try corrects that.
    set extra 25.0
    set tried {}
    set best [$moving getNet]
    set best_error [expr {abs([mean_latency $pins $corner] - $target)}]
    for {set round 0} {$round < 8} {incr round} {
        set ranked {}
        foreach net $candidates {
            set driver [$net getFirstOutput]
            if {$net in $excluded || [$net getName] in $tried || $driver eq "NULL"} {
                continue
            }
            set arrival [clock_arrival [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] $corner]
            if {$arrival ne ""} {
                lappend ranked [list [expr {abs($arrival + $extra - $target)}] $net $arrival]
            }
        }
        if {![llength $ranked]} {
            break
        }
        lassign [lindex [lsort -real -index 0 $ranked] 0] guess net arrival
        lappend tried [$net getName]
        $moving disconnect
        $moving connect $net
        if {[info exists feed]} {
            $feed setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
        }
        estimate_parasitics -placement
        set reached [mean_latency $pins $corner]
        set extra [expr {$reached - $arrival}]
        set error [expr {abs($reached - $target)}]
        puts [format "cts: %s from tap %s at %.1f ps reaches %.1f ps" $name [$net getName] $arrival $reached]
        if {$error < $best_error} {
            set best_error $error
            set best $net
        }
        if {$error < 8.0} {
            break
        }
    }
    $moving disconnect
    $moving connect $best
    if {[info exists feed]} {
        $feed setLocation {*}[[[$best getFirstOutput] getInst] getLocation]
    }
    estimate_parasitics -placement
    foreach each $repair_corners {
        puts [format "cts: %s on tap %s leads its registers by %.1f ps at %s" [join $pins] [$best getName] \
            [expr {[mean_latency [dict keys $drivers] $each] - [mean_latency $pins $each]}] $each]
    }
}

# Retime the test clock of each tree behind a gate. The register ring's mux
# takes the top's clock from a leaf of the top's tree, so its registers
# would be clocked later than the top's own by the depth of the tree behind
# the mux, and every shift path into the ring would miss hold in the test
# modes. The mux's input is moved to the tap of its root that arrives that
# much earlier. The ring clock's own path is left as it is.
set corner [lindex $repair_corners end]
foreach name $gated {
    set output [[$block findNet $name] getFirstOutput]
    set gate [$output getInst]
    set output_pin [get_pins "[$gate getName]/[[$output getMTerm] getName]"]

    # Sort the gate's clock inputs by root, and find the registers behind it
    set test_inputs {}
    set port_input ""
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [clock_root [$iterm getNet]] root inverters
        if {[string match "port *" $root] && [llength [get_clocks -quiet [lindex $root 1]]]} {
            set port_input $iterm
        } elseif {$root ne "none" && [string match ICG* [[[$block findInst $root] getMaster] getName]]} {
            lappend test_inputs $iterm $root
        }
    }
    set behind {}
    set by_root {}
    foreach inst [$block getInsts] {
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            continue
        }
        set root [lindex [clock_root [[$inst findITerm CLK] getNet]] 0]
        if {$root eq [$gate getName]} {
            lappend behind "[$inst getName]/CLK"
        } else {
            dict lappend by_root $root "[$inst getName]/CLK"
        }
    }
    if {![llength $behind] || $port_input eq ""} {
        continue
    }
    set depth [expr {[mean_latency $behind $corner] - [clock_arrival $output_pin $corner]}]
    set gate_delay [expr {[clock_arrival $output_pin $corner] - [clock_arrival [get_pins \
        "[$gate getName]/[[$port_input getMTerm] getName]"] $corner]}]

    foreach {iterm root} $test_inputs {
        set pin [get_pins "[$gate getName]/[[$iterm getMTerm] getName]"]
        set registers [dict get $by_root $root]
        set sample [lmap {register skip1 skip2 skip3} $registers {set register}]
        set reference [mean_latency $sample $corner]
        set target [expr {$reference - $depth - $gate_delay}]
        puts [format "cts: %s behind %s, %.1f ps deep; its registers' root %s has %.1f ps, target at the gate %.1f ps at %s" \
            $name [$gate getName] $depth $root $reference $target $corner]

        # Rank the taps of the root by their arrival and try the nearest
        set ranked {}
        foreach net [$block getNets] {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            lassign [clock_root $net] tap_root inverters
            if {$tap_root ne $root || $inverters % 2} {
                continue
            }
            set arrival [clock_arrival [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] $corner]
            if {$arrival ne ""} {
                lappend ranked [list [expr {abs($arrival - $target)}] $net]
            }
        }
        set best [$iterm getNet]
        set best_error [expr {abs([clock_arrival $pin $corner] - $target)}]
        foreach entry [lrange [lsort -real -index 0 $ranked] 0 5] {
            set net [lindex $entry 1]
            $iterm disconnect
            $iterm connect $net
            estimate_parasitics -placement
            set reached [clock_arrival $pin $corner]
            set error [expr {abs($reached - $target)}]
            puts [format "cts: %s from tap %s reaches %.1f ps" [$gate getName] [$net getName] $reached]
            if {$error < $best_error} {
                set best_error $error
                set best $net
            }
        }
        $iterm disconnect
        $iterm connect $best
        estimate_parasitics -placement
        puts [format "cts: %s takes its test clock from %s, %.1f ps from the target at %s" \
            [$gate getName] [$best getName] $best_error $corner]
    }
}

# Tune the skew of the largest clock domain by the sizes of its leaf
# buffers and their drivers. The builder's own delay model puts far
# clusters, such as the top's west column, up to 20 ps later than it
# reckons. Each round takes the group of registers furthest from the
# middle of the domain's spread and keeps the one size change, if any, that
# narrows the worst spread over the repair corners. Three registers of each
# leaf stand for it.
proc clock_domain {iterm} {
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
        if {[regexp {^u_root_gate[0-9]+\.} [$inst getName]]} {
            return [$inst getName]
        }
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return none
        }
    }
    return none
}

proc skew_spread {samples} {
    set worst 0.0
    set means {}
    foreach corner $::repair_corners {
        set low 1e9
        set high -1e9
        dict for {leaf pins} $samples {
            set sum 0.0
            foreach pin $pins {
                set latency [clock_arrival [get_pins $pin] $corner]
                set low [expr {min($low, $latency)}]
                set high [expr {max($high, $latency)}]
                set sum [expr {$sum + $latency}]
            }
            if {$corner eq [lindex $::repair_corners 0]} {
                dict set means $leaf [expr {$sum / [llength $pins]}]
            }
        }
        set worst [expr {max($worst, $high - $low)}]
        if {$corner eq [lindex $::repair_corners 0]} {
            set middle [expr {($low + $high) / 2}]
        }
    }
    return [list $worst $middle $means]
}

if {[info exists skew_tuning_rounds]} {
    estimate_parasitics -placement
    set leaves {}
    set domains {}
    foreach inst [$block getInsts] {
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            continue
        }
        set iterm [$inst findITerm CLK]
        set domain [clock_domain $iterm]
        set leaf [[[$iterm getNet] getFirstOutput] getInst]
        dict lappend leaves [list $domain [$leaf getName]] "[$inst getName]/CLK"
        dict incr domains $domain
    }
    set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $domains] 0]
    set samples {}
    dict for {key pins} $leaves {
        lassign $key domain leaf
        if {$domain eq $largest} {
            set count [llength $pins]
            dict set samples $leaf [lsort -unique [list [lindex $pins 0] [lindex $pins [expr {$count / 2}]] [lindex $pins end]]]
        }
    }

    # Collect the buffer sizes of each threshold voltage
    set sizes {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
                dict lappend sizes $vt $master
            }
        }
    }

    lassign [skew_spread $samples] spread middle means
    puts [format "cts: domain %s, %d leaves, skew %.1f ps over the repair corners before tuning" \
        $largest [dict size $samples] $spread]
    set settled {}
    for {set round 0} {$round < $skew_tuning_rounds} {incr round} {
        set worst ""
        set distance 0.0
        dict for {leaf mean} $means {
            if {$leaf ni $settled && abs($mean - $middle) > $distance} {
                set worst $leaf
                set distance [expr {abs($mean - $middle)}]
            }
        }
        if {$worst eq ""} {
            break
        }

        # Try every size of the leaf buffer and of the buffer that drives it
        set leaf [$block findInst $worst]
        set parent [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]
        set best ""
        set best_result [list $spread $middle $means]
        foreach inst [list $leaf $parent] {
            if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
                continue
            }
            set original [$inst getMaster]
            foreach master [dict get $sizes $vt] {
                if {$master eq $original} {
                    continue
                }
                $inst swapMaster $master
                estimate_parasitics -placement
                set result [skew_spread $samples]
                if {[lindex $result 0] < [lindex $best_result 0] - 0.2} {
                    set best [list $inst $master]
                    set best_result $result
                }
            }
            $inst swapMaster $original
        }
        if {$best eq ""} {
            lappend settled $worst
            continue
        }
        lassign $best inst master
        set from [[$inst getMaster] getName]
        $inst swapMaster $master
        estimate_parasitics -placement
        lassign $best_result spread middle means
        puts [format "cts: %s from %s to %s, skew %.1f ps" [$inst getName] $from [$master getName] $spread]
    }
    estimate_parasitics -placement
    puts [format "cts: skew %.1f ps over the repair corners after tuning" $spread]
}

# Count port budgets from the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/${design}_$flow_mode.sdc
set_propagated_clock [all_clocks]
report_clock_skew
report_corners tree

# Repair limits, setup and then hold, which may use the delay cells
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use_cells

# Legalize
detailed_placement -max_displacement $max_displacement
check_placement -verbose

# Report
estimate_parasitics -placement
report_corners cts
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

write_db $::env(STAGE_OUT)
