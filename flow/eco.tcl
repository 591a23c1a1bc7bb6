# Timing repair on the routed layout

set level $::env(LEVEL)
set stage [file rootname [file tail $::env(STAGE_OUT)]]
source flow/$level.cfg.tcl
source flow/libs.tcl
source flow/report.tcl
if {![info exists eco_mode]} {
    set eco_mode $flow_mode
    set eco_corners $repair_corners
}

# Repair the scan enable's tree at the slow corner as well, where a level
# sets its budget
if {$eco_mode eq "capture" && [info exists scan_enable_budget] && "SS" ni $eco_corners} {
    set eco_corners [linsert $eco_corners 0 SS]
}
read_corner_libraries $eco_corners
read_db $::env(STAGE_IN)
puts "$stage: repairing in $eco_mode mode at [join $eco_corners {, }]"
set ::clock_tree_built 1
read_sdc constraints/${design}_$eco_mode.sdc
set_propagated_clock [all_clocks]

# Hold the scan enable's paths to the budget
# A partition's timing view takes its minimum period from its longest
# register path in capture, which is the scan enable's fan-out, and sign-off
# holds that period to the functional one at the top. Capture alone times
# these paths, at the test period.
if {$eco_mode eq "capture" && [info exists scan_enable_budget]} {
    set_max_delay $scan_enable_budget -from [get_cells $scan_enable_register]
}
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set report [file rootname $::env(STAGE_OUT)]

# Time the routed wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corners routed

# Return the ports with no buffer of their own next to them, which port
# buffering leaves where a port is under case analysis (scan_en), on a clock
# (ring_clk) or behind a gate that is added later (scan_out)
proc unbuffered_ports {} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getSigType] ni {SIGNAL CLOCK} || $net eq "NULL"} {
            continue
        }
        set iterms [$net getITerms]
        if {![llength $iterms] || [llength [$net getBTerms]] != 1} {
            continue
        }
        set master [[[lindex $iterms 0] getInst] getMaster]
        if {[llength $iterms] != 1 || ![regexp {^(BUF|HB)} [$master getName]]} {
            lappend ports $bterm
        }
    }
    return $ports
}

# Buffer the nets that a block's output drives past a slew limit
# repair_design leaves such a net as it is, and at the top one partition's
# scan output drove 76 um of wire to the next buffer (337 ps at SS against
# 320). The new buffer goes next to the block's pin.
proc buffer_block_outputs {tag} {
    global port_buffer
    with_output_to_variable text {
        report_check_types -max_slew -violators
    }
    set index 0
    set done {}
    foreach line [split $text \n] {
        if {![regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {![llength $pin]} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        set driver [[[ord::get_db_block] findNet [get_full_name $net]] getFirstOutput]
        if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} {
            continue
        }
        set source "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
        if {$source in $done} {
            continue
        }
        lappend done $source
        lassign [$driver getAvgXY] found x y
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        puts "buffer_block_outputs: buffering [get_full_name $net] at $source"
        insert_buffer -buffer_cell $port_buffer -net [get_full_name $net] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name block_drive_${tag}_$index -net_name block_driven_${tag}_$index
        incr index
    }
}

# Repair in rounds until no corner misses setup by the set margin or falls under half the
# hold margin, no slew limit is broken and every input port has a buffer.
# Hold is kept at a margin, because the routed wires eat into it and the
# partition's hold reads a few ps worse in flat timing.
if {![info exists slew_margin]} {
    set slew_margin 0
}
if {[info exists eco_slew_margin]} {
    set slew_margin $eco_slew_margin
}
if {![info exists eco_setup_margin]} {
    set eco_setup_margin 0
}
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set setup_missed 0
    set hold_missed 0
    set slews [sta::max_slew_violation_count]

    # Repair slew under a margin in the first round where the settings ask
    # for one, because sign-off's extraction reads some long wires slower
    # than the flow's
    if {$round == 1 && $slew_margin > 0} {
        set slews [expr {max($slews, 1)}]
    }
    set ports [unbuffered_ports]
    foreach corner $eco_corners {
        if {[sta::worst_slack -max -scene $corner] < $eco_setup_margin} {
            set setup_missed 1
        }
        if {[sta::worst_slack -min -scene $corner] < $hold_margin / 2.0} {
            set hold_missed 1
        }
    }
    if {!$setup_missed && !$hold_missed && !$slews && ![llength $ports]} {
        puts "$stage: round $round finds no setup miss, no hold under half the margin, no slew over its limit and no bare port"
        break
    }
    puts "$stage: round $round repairs[expr {$setup_missed ? { setup} : {}}][expr {$hold_missed ? { hold} : {}}],\
        $slews slews over their limit, [llength $ports] bare ports"

    # Repair within an incremental global route
    global_route -start_incremental
    foreach bterm $ports {
        puts "$stage: buffering port [$bterm getName]"
        set name [string trimright [regsub -all {[][]} [$bterm getName] _] _]
        insert_buffer -buffer_cell $port_buffer -net [[$bterm getNet] getName] \
            -buffer_name ${name}_port -net_name ${name}_buffered
    }
    if {$slews || [llength $ports]} {
        repair_design -slew_margin $slew_margin
        buffer_block_outputs $stage$round
    }
    if {$setup_missed} {
        repair_timing -setup -setup_margin [expr {max($setup_margin, $eco_setup_margin)}]
    }
    if {$hold_missed} {
        unset_dont_use $hold_cells
        repair_timing -hold -hold_margin $hold_margin
        set_dont_use $dont_use_cells
    }

    # Legalize the new and resized cells, then route what they touched
    detailed_placement -max_displacement $max_displacement
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $report.congestion
    detailed_route -output_drc $report.drc -verbose 1
    set markers [report_markers $stage $report.drc]
    for {set again 1} {$markers && $again <= $route_retries} {incr again} {
        set before $markers
        detailed_route -output_drc $report.drc -verbose 1
        set markers [report_markers $stage $report.drc]
        if {$markers >= $before} {
            break
        }
    }
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    report_corners "$stage round $round"
}

# Report
report_corners $stage
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

write_db $::env(STAGE_OUT)
