# Detailed placement

source flow/setup.tcl
read_db $::env(STAGE_IN)
read_sdc constraints/${design}_$flow_mode.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Buffer the ports
estimate_parasitics -placement
buffer_ports

# Repair slew, load and fan-out, the scan enable among them
repair_design

# Legalize
detailed_placement -max_displacement $max_displacement
improve_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
