# Global placement

source flow/setup.tcl
read_db $::env(STAGE_IN)
read_sdc constraints/${design}_$flow_mode.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Spread the cells, driven by timing and routability
global_placement -timing_driven -routability_driven -density $place_density

write_db $::env(STAGE_OUT)
