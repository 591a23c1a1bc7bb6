# Timing repair of the routed layout in the test modes

# The capture mode leaves the scan enable free, so it times the shift paths
# too. Its phases reach hold misses that the functional mode cannot see, at
# the partitions' scan inputs and between the top and the register ring.
set eco_mode capture
source flow/eco.tcl
