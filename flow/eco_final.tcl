# Final repair after the test-mode ECO

# The test-mode ECO repairs at the fast corner alone, and its hold buffers
# can load a net past its slew limit at the slow corner (0.336 ns against
# 0.32 at one repair buffer's input in the top). This round repairs under
# the level's slew margin and changes nothing where nothing fails. Where a
# level names final_eco_corners, it runs in capture mode at those corners,
# because the functional mode holds the scan enable's nets constant and so
# gives them no slew.
source flow/$::env(LEVEL).cfg.tcl
if {[info exists final_eco_corners]} {
    set eco_mode capture
    set eco_corners $final_eco_corners
}
source flow/eco.tcl
