# Report helpers of the stages

# Return the time of a clock's rising edge, from the clock report
proc clock_rise {clock} {
    if {![info exists ::clock_rises($clock)]} {
        with_output_to_variable text {report_clock_properties [get_clocks $clock]}
        foreach line [split $text \n] {
            if {[regexp {^(\S+)\s+[0-9.]+\s+(-?[0-9.]+)} $line -> name rise] && $name eq $clock} {
                set ::clock_rises($clock) $rise
            }
        }
    }
    return $::clock_rises($clock)
}

# Return the latency of the rising clock edge at a pin in one corner, early
# and late averaged, or an empty string where no clock rises there
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> clock early late]} {
            return [expr {($early + $late) / 2.0 - [clock_rise $clock]}]
        }
    }
    return ""
}

# Print the worst setup and hold slack and the setup TNS of every corner
# loaded, one line each, for the run records
proc report_corners {stage} {
    foreach scene [get_scenes] {
        set corner [get_name $scene]
        set setup [sta::worst_slack -max -scene $corner]
        set hold [sta::worst_slack -min -scene $corner]
        set tns [sta::total_negative_slack -max -scene $corner]
        puts [format "timing: %s %s setup %.1f ps tns %.1f ps hold %.1f ps" $stage $corner $setup $tns $hold]
    }
    report_design_area
}

# Print the markers of a router report by kind, and return the count of
# those that routing can clear. Supply metal past the die's edge comes from
# the grid along the edge rails and is counted apart.
proc report_markers {stage file} {
    set counts {}
    set total 0
    set grid_edge 0
    if {[file exists $file]} {
        set channel [open $file]
        set text [read $channel]
        close $channel
        foreach {match kind nets} [regexp -all -inline {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)} $text] {
            set supply [expr {[regexp {net:(VDD|VSS)\M} $nets] ? "supply" : "signal"}]
            dict incr counts "$kind, $supply"
            if {$kind eq "Outside Die" && $supply eq "supply"} {
                incr grid_edge
            } else {
                incr total
            }
        }
    }
    dict for {kind count} $counts {
        puts "$stage: $count markers of $kind"
    }
    puts "$stage: $total router markers left, and $grid_edge of supply metal past the die's edge"
    return $total
}
