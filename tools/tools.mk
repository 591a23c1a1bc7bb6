# Tool commands of the flow

# Every tool runs on a fixed number of threads
THREADS := 8

# Synthesis: gatesyn with the script in this folder
SYNTHESIZE = gatesyn tools/synthesize.tcl

# Place and route: laypnr takes OpenROAD's Tcl
PNR = laypnr -exit -no_splash -threads $(THREADS)

# Place and route, ending with the verdict of the run checks in a record
# named by the next word (--run-record)
PNR_RECORD = laypnr -exit -no_splash -threads $(THREADS) --run-record

# Simulation
SIMULATE = poppy sim

# Equivalence of a level's netlist to its RTL, by eqcheck with the job in
# equivalence.yaml
EQUIVALENCE = tools/equivalence.sh

# Four-state unit tests in Poppy, each a script that exits non-zero on a
# failed check
UNIT_FOUR_STATE = tools/unit/pair_poppy.sh tools/unit/fma_poppy.sh tools/unit/sim_seq.sh tools/unit/top_units_poppy.sh
