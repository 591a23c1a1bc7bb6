# Functional repair after the final ECO

# Retired: the layouts of the current RTL need no such stage, and the
# Makefile no longer runs it. It ran as the stage eco_func, between
# eco_final and reroute, at commit f97c8c7.

# At the top the final round repairs slew and setup in capture mode, which
# does not time the functional paths at their own constraints, and its wire
# and slew buffers can slow such a path (the scratchpad banks' write data).
# This round repairs the functional mode at the repair corners again,
# without a slew margin, and changes nothing where nothing fails.
source flow/$::env(LEVEL).cfg.tcl
set eco_mode $flow_mode
set eco_corners $repair_corners
set eco_slew_margin 0
source flow/eco.tcl
