# Timing repair of the routed layout in the test modes

# The capture mode leaves the scan enable free, so it times the shift paths
# too. Its phases reach hold misses that the functional mode cannot see, at
# the partitions' scan inputs and between the top and the register ring.
# Only the fast corner is loaded. With both corners in one session the phase
# clocks take latency from each, and hold repair padded the ring's scan
# inputs with several times their miss.
set eco_mode capture
set eco_corners FF
source flow/eco.tcl
