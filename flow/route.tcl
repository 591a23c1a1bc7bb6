# Global and detailed routing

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

# Set the layers and the capacity kept back on each
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally, which stops on any overflow left
global_route -congestion_report_file $report.congestion -guide_file $report.guide
estimate_parasitics -global_routing
report_corners global_route

# Check antennas
# The ASAP7 technology LEF has no antenna rules, so this check finds nothing
# whatever the wiring.
puts "route: ASAP7 states no antenna rules; check_antennas holds the nets to none"
check_antennas

# Route in detail
detailed_route -output_drc $report.drc -verbose 1
set markers [report_markers route $report.drc]

# Route again from the wires left while markers remain and fall, which
# often clears the last few
for {set again 1} {$markers && $again <= $route_retries} {incr again} {
    set before $markers
    detailed_route -output_drc $report.drc -verbose 1
    set markers [report_markers route $report.drc]
    if {$markers >= $before} {
        break
    }
}

# Report on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corners route
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

write_db $::env(STAGE_OUT)
