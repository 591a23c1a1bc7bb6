include = ["signoff/vpu_pair.limits.toml", "signoff/vpu_pair_${power}_power.toml"]
design = "designs/vpu_pair.json"

# Power and IR workload: func (the functional peak) or shift (every clock
# gate open). The shift figures come from -D power=shift. The shift window is
# measured with the func constraints, because the bench runs clk at 1.176 ns
# outside the window and the shift mode's period check refuses that.
[vars]
power = "func"

[files]
synth = "build/flow/vpu_pair/synth.v"
def = "build/flow/vpu_pair/finish.def"
gds = "build/flow/vpu_pair/vpu_pair.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/vpu_pair_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpu_pair_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/vpu_pair_capture.sdc"]

# Macros
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/fakeram7_64x256.sv"]

# Port budgets, derived in the plan (partition budgets)
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 18

[[timing.port]]
name = ["rst_n", "uop_*", "row_*", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.02, 0.729]

[[timing.port]]
name = ["st_*", "red_*", "cmp_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.729]

[[timing.port]]
name = ["rst_n", "uop_*", "row_*", "scan_en"]
modes = ["shift", "capture"]
input_ns = [1.096, 5.433]

[[timing.port]]
name = ["st_*", "red_*", "cmp_*"]
modes = ["shift", "capture"]
output_ns = [1.076, 5.433]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]

# Scan
[[inserted]]
hold = { scan_en = 0, "SDFH*/SE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement; their enable pins come from the scan-enable register, which has no reset, so they are held off for the functional comparison"
