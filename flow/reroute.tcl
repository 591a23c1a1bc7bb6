# Reroute of the nets that the router left with markers

# An ECO's detailed route can stop with markers where its incremental route
# leaves the old wires of untouched nets in the way (nine shorts beside a
# register file's read pins in the partition). This stage checks the wiring
# and, where markers stay, first takes off the wires of the nets in them and
# of every net on a cell within 2 um of them, and routes those again from
# an incremental global route. Where markers still stay, it routes every
# signal net again on the same placement, as the routing stage does. Where
# the check finds nothing, the layout passes through unchanged.

set level $::env(LEVEL)
source flow/$level.cfg.tcl
source flow/libs.tcl
source flow/report.tcl
read_corner_libraries $repair_corners
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc constraints/${design}_$flow_mode.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set report [file rootname $::env(STAGE_OUT)]
set block [ord::get_db_block]

# Return the signal nets named in a marker report
proc marked_nets {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set names {}
    foreach {match sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
        foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
            if {$name ni {VDD VSS}} {
                dict set names $name 1
            }
        }
    }
    return [dict keys $names]
}

# Return the marker boxes of a report, in database units
proc marker_boxes {file dbu} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set boxes {}
    foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    }
    return $boxes
}

# Return the signal nets of the cells within a margin of any box
proc nets_near {boxes margin} {
    set names {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach marker $boxes {
            lassign $marker x0 y0 x1 y1
            if {[$box xMax] >= $x0 - $margin && [$box xMin] <= $x1 + $margin &&
                [$box yMax] >= $y0 - $margin && [$box yMin] <= $y1 + $margin} {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                        dict set names [$net getName] 1
                    }
                }
                break
            }
        }
    }
    return [dict keys $names]
}

# Route in detail, again while markers remain and fall
proc route_in_detail {report} {
    detailed_route -output_drc $report.drc -verbose 1
    set markers [report_markers reroute $report.drc]
    for {set again 1} {$markers && $again <= $::route_retries} {incr again} {
        set before $markers
        detailed_route -output_drc $report.drc -verbose 1
        set markers [report_markers reroute $report.drc]
        if {$markers >= $before} {
            break
        }
    }
    return $markers
}

set dbu [$block getDbUnitsPerMicron]
drt::check_drc -output_file $report.drc
set markers [report_markers reroute $report.drc]

# First the nets in and around the markers
if {$markers} {
    set names [lsort -unique [concat [marked_nets $report.drc] [nets_near [marker_boxes $report.drc $dbu] [expr {2 * $dbu}]]]]
    puts "reroute: rerouting [llength $names] nets in and around $markers markers"
    global_route -start_incremental
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $report.congestion
    set markers [route_in_detail $report]
}

# Then every signal net
if {$markers} {
    puts "reroute: rerouting every signal net, $markers markers left"
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set_routing_layers -signal $signal_layers
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_report_file $report.congestion
    set markers [route_in_detail $report]
}

# Report
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corners reroute
write_db $::env(STAGE_OUT)
