# Netlist of a stage

# Read the database
source flow/setup.tcl
read_db $::env(STAGE_IN)

# Write the cells and nets, without supplies
write_verilog $::env(STAGE_OUT)
