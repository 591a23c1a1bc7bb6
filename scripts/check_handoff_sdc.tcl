# Hand-off constraints in a fresh timing session

set level $::env(LEVEL)
set mode $::env(MODE)
set handoff $::env(HANDOFF)
source flow/$level.cfg.tcl
source flow/libs.tcl

# Take the partition's timing views from the hand-off
set hard_macro_views $handoff/vpu_pair

# Read the kit's cells and macros first, then the hand-off's own views
set views {}
foreach file [liberty_files SS] {
    if {[string match $handoff/* $file]} {
        lappend views $file
    } else {
        read_liberty $file
    }
}
puts "check_handoff_sdc: kit read"
foreach file $views {
    read_liberty $file
}

# Read the netlist and its parasitics
read_verilog $handoff/$level/$level.v
link_design $level
read_spef $handoff/$level/$level.spef

# Read the mode's constraints and time the design once
read_sdc $handoff/$level/${level}_$mode.sdc
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "check_handoff_sdc: read $handoff/$level/${level}_$mode.sdc"
