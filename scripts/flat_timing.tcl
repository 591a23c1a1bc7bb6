# Flat timing of the top with its four partitions

set mode $::env(MODE)
set corner $::env(CORNER)
set partitions {u_pair0 u_pair1 u_pair2 u_pair3}

# Read the cells and macros of both levels
source flow/conure_vpu.cfg.tcl
source flow/libs.tcl
unset hard_macros
set macro_masters {fakeram7_64x256 fakeregfile_64x64}
foreach file [lef_files] {
    read_lef $file
}

# Load one corner only, as sign-off does
foreach file [liberty_files $corner] {
    read_liberty $file
}

# Link both netlists
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design conure_vpu -hier

# Read the parasitics of every copy
read_spef $::env(TOP_PARASITICS)
foreach instance $partitions {
    read_spef -path $instance $::env(PARTITION_PARASITICS)
}

# Constrain the mode
# Before the top has a clock tree its clocks stay ideal, because an
# unbuffered clock net would dwarf every path.
set ::clock_tree_built [expr {$::env(CLOCKS) eq "propagated"}]
read_sdc constraints/conure_vpu_$mode.sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
puts "flat_timing: $mode $corner, clocks $::env(CLOCKS), parasitics $::env(PARASITICS_SOURCE)"

# Hold each partition's registered scan enable as its own constraints do,
# because the timer carries no constant through a register
if {$mode ne "capture"} {
    set enable_value [expr {$mode eq "shift"}]
    set held 0
    foreach instance $partitions {
        foreach pin [get_pins -of_objects [get_cells $instance/scan_en_q$*] -filter "direction == output"] {
            set_case_analysis [expr {[get_name $pin] eq "QN" ? 1 - $enable_value : $enable_value}] $pin
            incr held
        }
    }
    if {$held != [llength $partitions]} {
        error "flat_timing: found $held registered scan enables in [llength $partitions] partitions"
    }
}

# Report the whole design
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]

# Report the paths through the partition pins
set boundary {}
foreach instance $partitions {
    lappend boundary {*}[get_pins $instance/*]
}
set across {}
foreach delay {max min} {
    set worst ""
    foreach path [find_timing_paths -through $boundary -path_delay $delay -group_path_count 1000 -sort_by_slack] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    lappend across [expr {$worst eq "" ? "none" : [format "%.1f ps" $worst]}]
}
puts [format "flat_timing: %-7s %s setup %7.1f ps (tns %.1f), hold %6.1f ps (tns %.1f); across partition pins setup %s, hold %s" \
    $mode $corner $setup $setup_tns $hold $hold_tns {*}$across]

# Report the core clock's latency at every register, by domain
# Registers of the ring clock are left out. The spread over all five
# domains is the flat skew of the strip. The
# domains' root gates are balanced by hand, so a partition's own tree can
# meet its skew while the strip does not.
if {$mode eq "func" && $::clock_tree_built} {
    source flow/report.tcl
    set scene [get_name [lindex [get_scenes] 0]]
    set latencies {}
    foreach pin [all_registers -clock_pins] {
        if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set name [get_full_name $pin]
        set domain [expr {[regexp {^(u_pair[0-9])/} $name -> partition] ? $partition : "top"}]
        with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
        if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
            set latency [expr {($early + $late) / 2.0 - [clock_rise clk]}]
            dict lappend latencies $domain $latency
            dict lappend latencies strip $latency
        }
    }
    foreach domain [concat $partitions top strip] {
        if {![dict exists $latencies $domain]} {
            error "flat_timing: no register latency found in $domain"
        }
        set values [lsort -real [dict get $latencies $domain]]
        puts [format "flat_timing: %s %s clock skew of clk %-8s %5d registers, latency %.1f to %.1f ps, skew %.1f ps" \
            $mode $corner $domain [llength $values] [lindex $values 0] [lindex $values end] \
            [expr {[lindex $values end] - [lindex $values 0]}]]
    }
}
report_checks -through $boundary -path_delay max -group_path_count 5 -format end
report_checks -through $boundary -path_delay min -group_path_count 5 -format end
report_checks -through $boundary -path_delay max
report_checks -through $boundary -path_delay min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max
report_checks -path_delay min
