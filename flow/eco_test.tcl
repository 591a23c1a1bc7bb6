# Timing repair of the routed layout in the test modes

# The capture mode leaves the scan enable free, so it times the shift paths
# too. Its phases reach hold misses that the functional mode cannot see, at
# the partitions' scan inputs and between the top and the register ring.
# Only the fast corner is loaded. With both corners in one session the phase
# clocks take latency from each, and hold repair padded the ring's scan
# inputs with several times their miss.
set eco_mode capture

# Repair slew without the margin of the functional repair, which has
# already met it at both corners. A margin here reran the repair of every
# net at the fast corner alone, and its buffers on the banks' write data cost
# about 40 ps of functional setup at the slow corner.
set eco_slew_margin 0
set eco_corners FF
source flow/eco.tcl
