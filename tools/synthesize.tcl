# Synthesis with gatesyn

set level [lindex $argv 0]
set out_dir [lindex $argv 1]
source flow/$level.cfg.tcl
source flow/libs.tcl
puts "synthesize: $design into $out_dir"

# Read the slow-corner views
set_thread_count 8
read_liberty {*}[liberty_files SS]
read_lef {*}[lef_files]
set_dont_use $dont_use_cells

# Keep every register of the text so that the sign-off RTL check can pair
# them, and never store a complement, so that equivalence holds by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design, with the hardened partitions as black boxes
set blackboxes {}
if {[info exists hard_macros]} {
    foreach master $hard_macros {
        lappend blackboxes -blackbox $master
    }
}
read_rtl -top $design {*}$blackboxes {*}[rtl_files]
read_sdc -read_dir /opt/signoff constraints/${design}_$flow_mode.sdc

# Build and write
synthesize -effort high
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
write_netlist $out_dir/synth.v

# Count the kit cells and their threshold flavours
set counts {R 0 L 0 SL 0}
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> flavour]} {
        dict incr counts $flavour
    }
}
set total 0
dict for {flavour count} $counts {
    incr total $count
}
set slvt_share [expr {[dict get $counts SL] / double($total)}]
puts [format "synthesize: %d cells, %d RVT, %d LVT, %d SLVT (%.1f%%)" $total \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] [expr {100 * $slvt_share}]]
if {$slvt_share > $slvt_share_max} {
    error [format "synthesize: SLVT cells are %.1f%% of the cells, over %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_share_max}]]
}
