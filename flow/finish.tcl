# Fill, final netlist and parasitics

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
set out [file rootname $::env(STAGE_OUT)]

# Fill the rows and connect the fillers' rails
filler_placement $fill_cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# Check the wiring against the rules
drt::check_drc -output_file $out.drc
set markers [report_markers finish $out.drc]

# Write the layout and the scan-inserted netlist without fillers before the
# extraction, which drops the router's patches
write_db $::env(STAGE_OUT)
write_def $out.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $out.v

# Extract once, since ASAP7 has a single set of RC rules for every corner.
# Where the check above left markers, extract despite the shorts and opens
# among them, so that the views and reports still come out. The markers stay
# in the log and the run record, and the nets they touch are not timed
# exactly.
if {$markers} {
    puts "finish: extracting despite $markers router markers"
    extract_parasitics -allow_connection_faults -ext_model_file $platform/rcx_patterns.rules
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}
write_spef $out.spef
read_spef $out.spef
report_corners finish
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
