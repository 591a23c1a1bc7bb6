# Clock insertion delay and skew by domain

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
if {[info exists ::env(PARASITICS)]} {
    read_spef $::env(PARASITICS)
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]
puts "clock_report: $design, [file tail $::env(STAGE_IN)]"

# Return the domain of a clock pin: the root clock gate above it or, where
# none is passed, the clock port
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
            break
        }
        set inst [$driver getInst]
        if {[regexp {^u_root_gate([0-9]+)\.} [$inst getName] -> gate]} {
            return [expr {$gate < 4 ? "u_pair$gate" : "clk_top"}]
        }
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            # Name a clock mux's domain by the clock port among its inputs
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set above [domain $input]
                    if {[llength [get_clocks -quiet $above]]} {
                        return $above
                    }
                }
            }
            return "behind [$inst getName]"
        }
    }
    return none
}

# Sort the register and macro clock pins by domain
set sinks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
                if {[$iterm getNet] ne "NULL"} {
                    dict lappend sinks [domain $iterm] [list "[$inst getName]/[[$iterm getMTerm] getName]" macro]
                }
            }
        }
    } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
        set iterm [$inst findITerm CLK]
        dict lappend sinks [domain $iterm] [list "[$inst getName]/CLK" register]
    }
}

# Read the partition's own latencies, which its timing view hides, to add
# them to the latency at its clock pin
set inner {}
if {[info exists ::env(INNER_REPORT)]} {
    set channel [open $::env(INNER_REPORT)]
    foreach line [split [read $channel] \n] {
        if {[regexp {^clock_report: clk (\S+) registers \d+ min (\S+) mean (\S+) max (\S+)} $line -> corner low mean high]} {
            dict set inner $corner [list $low $mean $high]
        }
    }
    close $channel
}

# Print the latency spread of each domain at each corner
set corners [lmap scene [get_scenes] {get_name $scene}]
dict for {name pins} [lsort -stride 2 -index 0 $sinks] {
    foreach kind {register macro} {
        set chosen [lmap entry $pins {expr {[lindex $entry 1] eq $kind ? [lindex $entry 0] : [continue]}}]
        if {![llength $chosen]} {
            continue
        }
        foreach corner $corners {
            set times {}
            foreach pin $chosen {
                set time [clock_arrival [get_pins $pin] $corner]
                if {$time ne ""} {
                    lappend times $time
                }
            }
            if {![llength $times]} {
                puts "clock_report: $name $corner ${kind}s [llength $chosen] no clock arrives"
                continue
            }
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts [format "clock_report: %s %s %ss %d min %.1f mean %.1f max %.1f skew %.1f" \
                $name $corner $kind [llength $times] $low $mean $high [expr {$high - $low}]]

            # Add the partition's own tree behind its clock pin
            if {$kind eq "macro" && [string match u_pair* $name] && [dict exists $inner $corner]} {
                lassign [dict get $inner $corner] inner_low inner_mean inner_high
                puts [format "clock_report: %s %s flat registers min %.1f mean %.1f max %.1f skew %.1f" \
                    $name $corner [expr {$low + $inner_low}] [expr {$mean + $inner_mean}] \
                    [expr {$high + $inner_high}] [expr {$high + $inner_high - $low - $inner_low}]]
            }
        }
    }
}
