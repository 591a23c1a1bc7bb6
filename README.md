# Conure-VPU

Conure-VPU is the vector and tensor unit that sits beside one dual-threaded
scalar core of an inference processor. The core hands vector and tensor
instructions across the issue port, and the unit's sequencer expands them into
micro-operations for eight lockstep lanes. Each lane has a slice of the
register file, mask predication, an FMA for one FP32 or two BF16 operations,
two INT8 multiply-accumulators, an integer and swizzle unit and a seed ROM,
behind a full bypass. Lanes come in pairs, each pair a hardened partition
(`vpu_pair`, placed four times); the top (`conure_vpu`) holds the sequencer,
the masks, a 4 KB scratchpad in two banks, the load and store engines on the
512-bit memory channels, the reduction tree and the register ring. It is built
in ASAP7 for 850 MHz at SS, 0.63 V, 100 C.

![Routed top level](runs/conure_vpu_route.png)

**Status: not signed off.** Both levels are routed clean, streamed to GDS
and have had whole sign-off runs in all three modes. The only sign-off item
that fails is static IR drop, at both levels, and the top's `levels` check
waits for the partition: the last runs end `SIGNOFF OPEN` at both levels (`vpu_pair_s05`,
26 checks passed; `conure_vpu_s04`, 28 passed). Layout and sign-off figures
come from the flow and RTL of commit `9887345`; the RTL has not changed since
commit `93c4168`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, partition | 1.176 ns at SS, 35 ps setup uncertainty | setup +21.8 ps, hold +10.2 ps (all modes, SS/TT/FF) | sign-off `vpu_pair_s05` |
| Clock, top | 1.176 ns at SS | setup +50.6 ps, hold +6.7 ps (all modes, SS/TT/FF) | sign-off `conure_vpu_s03` |
| Flat timing across the hierarchy | met | setup +9.8 ps at SS, hold +3.1 ps at FF in func; shift and capture met | `make flat-timing` |
| Sustained rate | 1000 FMA per 1000 cycles | 1000 | bench `+test=workload` |
| Placed cells | about 129,000 (28,000 per partition, 17,000 top) | 4 x 20,177 + 41,157 = 121,865 | sign-off placement |
| Synthesized cells, partition / top | 28,000 / 17,000 (bounds 56,000 / 34,000) | 18,039 / 24,915 | synthesis |
| SRAMs | 14 | 14 (3 per partition, 2 in the top) | layout |
| Partition utilization | 54% | 56.9% | `make targets` |
| Channels between partitions | at most 12 um | 10.0 um | `make targets` |
| SLVT share | at most 35% of cells | 9.7% partition, 3.2% top | `make targets` |
| Hold-buffer area | under 10% of cell area | 1.4% partition, 7.8% top | `make targets` |
| Clock skew, top tree | 40 ps | 49.8 ps at SS, 39.6 ps at FF (**missed**) | `make targets` |
| Static IR, partition (its share) | 0.6% | 0.93% VDD, 0.85% VSS in func (**missed**); 0.41%, 0.37% in shift | sign-off ir |
| Static IR, top (its share) | 1.8% | 5.86% VDD, 7.30% VSS in func (**missed**); in shift 5.80%, 7.27% with each partition counted at its func power, and 2.56%, 3.08% at its own shift power | sign-off ir; shift runs in `runs/conure_vpu_signoff.rst` |
| Scan chains | 40, within 2% per phase | 40, 0.4% | `make chain-defs`, `make scan-sim` |
| Shift simulation through every chain | passes | 64 passed, 0 failed | `make scan-sim` |
| Four-state reset check | no unknown control output | 20 passed, 0 failed | `make xsim` |
| Testbench, coverage, mutants | pass | pass at both levels | sign-off function |

## What is closed and what is open

Closed: the specification, reference model and testbench (ten runs, coverage
and mutants pass at both levels); RTL of both levels at full size; the flow
from synthesis to GDS and the hand-off views for both levels; at both levels,
every sign-off check other than IR drop, including timing in all three modes
at SS, TT and FF, crossings, slew, routing, DRC and LVS; flat timing; the
chain and phase definitions and the shift and capture simulation through all
40 chains on the finished netlists; CI (12 steps, 11 minutes on a fresh
clone of commit `7fafe24`).

Open, with figures in `signoff/pending` and `runs/`:

- Partition IR drop: 0.93% and 0.85% at the functional peak against its
  0.6% share. The worst point is the middle register file, which gets one
  VDD strap fewer over its M4 stripes than the other two
  (`runs/vpu_pair_signoff.rst`).
- Top IR drop: 5.86% and 7.30% against its 1.8% share, worst in the
  partitions at the strip ends, 99 um from their rail's nearest bump. A
  bump of each rail every 50 um gave 3.5% in a trial, so the share is out of
  reach for the single bump row that the integration notes sign off, and the
  bump plan or the split of the 3% between the levels needs a decision
  (`runs/conure_vpu_signoff.rst`).
- The macro power that sign-off counts is each macro's Liberty power plus
  the specification's 1.5 mW or 4 mW, which the specification takes as the
  whole macro power; each register file therefore counts 6.2 mW.
- The top's clock tree exceeds its own 40 ps skew setting at SS (49.8 ps);
  sign-off's clock checks pass.
- The INT8 multiply-accumulators stay at two per lane, the plan's value: the
  partition is 18,039 cells against its 28,000 estimate, and one per lane,
  as built, is larger (20,363), not smaller, because a DOT8 every cycle
  needs a multiplier per stage.

## Documents

- [doc/plan.rst](doc/plan.rst): the plan, with pipeline, clocking, floorplan,
  power grid, test and the derived budgets.
- [doc/interface.rst](doc/interface.rst): everything seen at the ports and
  registers.
- [doc/integration.rst](doc/integration.rst): what the tile must provide.
- [doc/scan_chains.rst](doc/scan_chains.rst): the chain and phase
  definitions (generated).
- [doc/backend.rst](doc/backend.rst): the back-end stages.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the
  tests that cover them.
- [doc/mutants.rst](doc/mutants.rst): the mutants that survive sign-off's
  testbench, and the unit tests that kill them.
- [runs/](runs/): the table of runs and a record of each decisive run.
- [tools/README.rst](tools/README.rst): the tools, their versions and which
  one runs each step.

## Building

You need the tools named in [tools/README.rst](tools/README.rst), the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Python 3 and the
sign-off command `signoff`, which judges every result and is the project's
sign-off. Only its `SIGNOFF PASS` counts as signed off.

The test command, which CI runs, is:

    make ci

`make` builds both levels to GDS and the hand-off views (`make handoff`
collects GDS, LEF, Liberty, netlists, SPEF and SDC per level under
`build/handoff/`). `make signoff` runs the whole sign-off of both levels and
the project's own netlist checks (`make scan-sim xsim flat-timing targets`).
After it, `make handoff-reports` adds the sign-off's hold and IR reports to
the hand-off, and `make handoff-check` checks the hand-off as an integrator
would ([doc/backend.rst](doc/backend.rst)).
`bash tests/run_bench.sh` runs the testbench alone.
