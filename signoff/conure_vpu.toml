include = ["signoff/conure_vpu.limits.toml", "signoff/conure_vpu_${power}_power.toml"]
design = "designs/conure_vpu.json"

# Power and IR workload: func (the functional peak) or shift (every clock
# gate open). The shift figures come from -D power=shift.
[vars]
power = "func"

[files]
synth = "build/flow/conure_vpu/synth.v"
def = "build/flow/conure_vpu/finish.def"
gds = "build/flow/conure_vpu/conure_vpu.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/conure_vpu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/conure_vpu_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/conure_vpu_capture.sdc"]

# Macros
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/fakeregfile_64x64.sv"]

[[macro]]
name = "vpu_pair"
lef = "build/flow/vpu_pair/views/vpu_pair.lef"
gds = "build/flow/vpu_pair/vpu_pair.gds"
lib = { slow = "build/flow/vpu_pair/views/vpu_pair_SS.lib", typical = "build/flow/vpu_pair/views/vpu_pair_TT.lib", fast = "build/flow/vpu_pair/views/vpu_pair_FF.lib" }

# Port drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan outputs in functional mode, where scan_out is held at 0. The scan
# inputs carry no data there and are bounded as asynchronous inputs.
[[timing.port]]
name = ["scan_out*", "scan_mark"]
modes = ["func"]
output_ns = [0.0, 0.53]

# Scan
[[inserted]]
hold = { scan_en = 0, "SDFH*/SE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement; their enable pins come from the scan-enable register, which has no reset, so they are held off for the functional comparison"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_sync.stage"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through a two-stage synchronizer on clk, and the core reset is then stretched to 64 cycles"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset.u_ring_core_sync.stage", "u_reset.u_ring_sync.stage"]
modes = ["func"]
reason = "ring_rst_n is released through a two-stage synchronizer in each domain, on ring_clk for the ring side and on clk for the core side of the ring crossing"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.core_rst_n", "u_ring.u_cdc.request", "u_ring.u_cdc.acknowledge"]
reason = "levels held until the other side answers: the stretched core reset into the ring domain, and the request and acknowledge of the four-phase handshake of the register ring, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_cdc.request_data", "u_ring.u_cdc.request_reg", "u_ring.u_cdc.request_write"]
reason = "request words, loaded before the request rises and held until the acknowledge is seen; the core side reads them only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_cdc.answer_data", "u_ring.u_cdc.answer_err"]
reason = "answer words, loaded at the clk edge that raises the acknowledge and held through a reset of either domain until the synchronized request falls; the ring side samples them only in its request state once the synchronized acknowledge is seen, and starts no new request until that acknowledge has fallen"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_pair*.scan_in"]
modes = ["func"]
reason = "scan_in carries no data in func: scan_en is held low, so every scan flop in the partitions takes its functional input; the testbench drives random values on scan_in in every functional run and checks every result"
