# Netlist of a stage's database

# Read the database alone
# No library is read, so that the top's netlist can be written while the
# partition's timing views are being rebuilt.
read_db $::env(STAGE_IN)
write_verilog $::env(STAGE_OUT)
