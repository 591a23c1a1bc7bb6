# Worst slack of a finished level in one mode at one corner

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
source flow/$level.cfg.tcl
source flow/libs.tcl

# Load one corner only, as sign-off does, so that generated clocks take no
# latency from another corner
foreach file [liberty_files $corner] {
    read_liberty $file
}
read_db $::env(STAGE_IN)
read_spef $::env(PARASITICS)
set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc
set_propagated_clock [all_clocks]

# Report
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]
puts [format "timing: %s %s %s setup %.1f ps tns %.1f ps hold %.1f ps hold_tns %.1f ps" \
    $design $mode $corner $setup $setup_tns $hold $hold_tns]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max
report_checks -path_delay min
