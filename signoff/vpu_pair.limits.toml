# Conure-VPU lane-pair partition: the specification's limits
kind = "block"
kit = "asap7"

# Ceiling, not the plan: the planned size is 28,000 cells, and synthesis
# settings alone move the count by half, so the bound is twice the plan.
cells = 56000

[limits]
size_ratio = 1.0
# 3% per rail at 1.25 times peak is 2.4% at peak; the partition's share of it
ir_drop_pct = 0.5

# Core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

# Own phase of the staggered scan clock, shift and capture
[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 5.882
uncertainty_ns = [0.010, 0.035]

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# The specification takes 1.5 mW as each register file's whole power. The
# kit's view already states about 4.7 mW at the functional peak and power
# can only be added to it, so nothing is added.
[power]
corner = "SS"

# Outline at RTL freeze: 54% utilization, height fixed by the tile pitch
[[goal]]
figure = "die_area_um2"
max = 5918

[[goal]]
figure = "die_height_um"
max = 84.0
