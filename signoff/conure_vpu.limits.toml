# Conure-VPU top level: the specification's limits
kind = "block"
kit = "asap7"

# Ceiling, not the plan: the top's own planned size is 17,000 cells, and
# synthesis settings alone move the count by half, so the bound is twice the plan.
cells = 34000

[limits]
size_ratio = 1.0
# 3% per rail at 1.25 times peak is 2.4% at peak; the top's share of it
ir_drop_pct = 1.9

# Core clock in every mode (it also runs the scan phase generator)
[[timing.clock]]
name = "clk"
modes = ["func", "shift", "capture"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

# Register ring, asynchronous
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.010, 0.035]

# Five staggered scan phases
[[timing.clock]]
name = "scan_ph*"
modes = ["shift", "capture"]
period_ns = 5.882
uncertainty_ns = [0.010, 0.035]

# North: issue, scalar operand and result
[[timing.port]]
name = ["iss_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

# South: fill and store channels
[[timing.port]]
name = ["fill_*", "store_*"]
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

# West end: register ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Test modes: every port is driven and strobed by the tester with the scan ports' budget
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The specification takes 4 mW as each bank's whole power. The kit's view
# states about 2.55 mW at the functional peak, and 1.5 mW is added to it.
[power]
corner = "SS"
macro_mw.fakeram7_64x256 = 1.5

# Sustained rate: one vector FMA per cycle with one operand streamed from the scratchpad
[[goal]]
figure = "bench_fma_per_kcycle"
min = 1000

# Outline at RTL freeze, height fixed by the tile pitch
[[goal]]
figure = "die_area_um2"
max = 39270

[[goal]]
figure = "die_height_um"
max = 84.0
