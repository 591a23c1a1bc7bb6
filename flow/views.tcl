# Abstract and timing view of a level

set level $::env(LEVEL)
set corner $::env(CORNER)
set out_dir $::env(STAGE_OUT)
source flow/$level.cfg.tcl
source flow/libs.tcl
puts "views: $design at $corner"

# Read one corner only, or the view takes the slow clock-to-output
foreach file [liberty_files $corner] {
    read_liberty $file
}
read_db $::env(STAGE_IN)
read_spef $::env(PARASITICS)

# Time in capture mode without port drivers and derates, as for the
# partition. Case analysis is left out as well, so that test_mode stays free
# and the view keeps the ring clock's arcs beside the scan phases'.
set source [open constraints/${design}_common.sdc]
set lines [split [read $source] \n]
close $source
set view_sdc [open $out_dir/${design}_$corner.sdc w]
puts $view_sdc "set vpu_mode capture"
foreach line $lines {
    if {![regexp {^\s*(set_driving_cell|set_case_analysis)\M} $line]} {
        puts $view_sdc $line
    }
}
close $view_sdc
set ::clock_tree_built 1
read_sdc $out_dir/${design}_$corner.sdc
set_propagated_clock [all_clocks]
unset_timing_derate

# Write the timing view, and the abstract once
write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
puts "views: wrote $out_dir/${design}_$corner.lib"
