# Placement-estimated parasitics of a level

set level $::env(LEVEL)
source flow/$level.cfg.tcl
source flow/libs.tcl

# Read the libraries
# The top needs no view of the partition, whose wires its own run estimates.
unset -nocomplain hard_macros
foreach file [liberty_files SS] {
    read_liberty $file
}
read_db $::env(STAGE_IN)

# Estimate the wires
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement -spef_file $::env(STAGE_OUT)
puts "estimate_parasitics: $design from [file tail $::env(STAGE_IN)] to $::env(STAGE_OUT)"
