# Final functional repair after the test-mode ECO

# The test-mode ECO repairs at the fast corner alone, and its hold buffers
# can load a net past its slew limit at the slow corner (0.336 ns against
# 0.32 at one repair buffer's input in the top). This round repairs in the
# functional mode at both corners, under the level's slew margin, and
# changes nothing where nothing fails.
source flow/eco.tcl
