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

**Status: both levels pass sign-off in both power workloads.** In the
release run of `make signoff` from a fresh clone
([runs/release_1.0.rst](runs/release_1.0.rst)), `vpu_pair`,
`vpu_pair_shift`, `conure_vpu` and `conure_vpu_shift` each end
`SIGNOFF PASS`, and `signoff run --release` passes at both levels (tag
`v1.0`). `make signoff` itself ends with status 2, because the
project's own target for the partition's clock-tree skew is missed (below).
The figures come from that run, on the flow and RTL of commit `511e8cd`;
the commits after it change only records, documents, the flow check's
handling of shift mode and the single-row configuration.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, partition | 1.176 ns at SS, 35 ps setup uncertainty | setup +31.7 ps, hold +7.6 ps (all modes, SS/TT/FF) | release `vpu_pair` |
| Clock, top | 1.176 ns at SS | setup +41.3 ps, hold +6.2 ps (all modes, SS/TT/FF) | release `conure_vpu` |
| Flat timing across the hierarchy | met | func setup +23.1 ps at SS, hold +3.6 ps at FF; shift and capture met | release `make flat-timing` |
| Static IR, partition, func | 0.5% per rail | 0.39% VDD, 0.38% VSS (18.70 mW) | release `vpu_pair` |
| Static IR, partition, shift | 0.5% per rail | 0.03%, 0.03% (2.95 mW) | release `vpu_pair_shift` |
| Static IR, top, func, two bump rows | 1.9% per rail | 1.01% VDD, 1.05% VSS (91.8 mW) | release `conure_vpu` |
| Static IR, top, shift, two bump rows | 1.9% per rail | 0.44%, 0.42% (22.8 mW) | release `conure_vpu_shift` |
| Static IR, top, func, one bump row | (two rows required) | 1.95% VDD, 2.49% VSS (**missed**) | `conure_vpu_s05_single` |
| Outline, partition / top | at most 5,918 / 39,270 um2, 84 um tall | 5,917.4 / 39,267.7 um2, 83.97 um | release sign-off goals |
| Sustained rate | 1000 FMA per 1000 cycles | 1000 | bench `+test=workload` |
| Placed cells | about 129,000 | 4 x 19,614 + 41,136 = 119,592 | release sign-off placement |
| SRAMs | 14 | 14 (3 per partition, 2 in the top) | layout |
| Partition utilization | 54% within 4 points | 56.3% | release `make targets` |
| Channels between partitions | at most 12 um | 10.04 um | release `make targets` |
| SLVT share | at most 35% of cells | 10.6% partition, 1.1% top | release `make targets` |
| Hold-buffer area | under 10% of cell area | 0.48% partition, 7.31% top | release `make targets` |
| Clock skew, top tree | 40 ps | 39.7 ps at SS, 30.4 ps at FF | release `make targets` |
| Clock skew, partition tree | 30 ps | 56.9 ps at SS (**missed**), 25.1 ps at FF | release `make targets` |
| M6 power share over the middle of the strip | at most 30% | 15.1% | floorplan check |
| Scan chains | 40, within 2% per phase | 40 | `make chain-defs` |
| Shift simulation through every chain | passes | 64 passed, 0 failed | release `make scan-sim` |
| Four-state reset check | no unknown control output | 20 passed, 0 failed | release `make xsim` |
| Power-up reset sequence | every start state cleared | 14 of 14 starts | `tests/powerup` |
| Testbench, coverage, mutants | pass | pass at both levels | release sign-off |

## What is closed and what is open

Closed: the revised power grid at both levels (M6 straps along the whole
strip with a via at every crossing with a partition pin strap, M8 and M9 at
the kit's widest straps, whole-strap partition pins, register-file clock
gates), IR drop at both levels in both workloads at each rail's worst
two-row alignment, every sign-off check at both levels, flat timing, the
chain definitions and shift simulation, and the hand-off views with every
integrator check but the outline. The grid's development runs are in
[runs/power_grid_revision.rst](runs/power_grid_revision.rst).

Open, with figures in `signoff/pending` and `runs/`:

- A single bump row misses the top's IR share (1.95% and 2.49% against
  1.9%). The integration notes require two rows.
- The partition's clock tree spreads 56.9 ps at SS against the 30 ps set for
  it. Its latest registers hang on trees behind clock gates that the tree
  builder balances apart from the main tree. Sign-off's clock and slack
  checks pass.
- The hand-off check fails the outline of both levels: the GDS reaches 23 nm
  past the abstract's south and north edges.
- Both levels' IR figures rest on the drop analysis's model of a hardened
  block, which joins the block's current to the centre of each pin shape and
  ties the shapes together, and on estimated SRAM power from typical-only
  views ([doc/plan.rst](doc/plan.rst), [doc/integration.rst](doc/integration.rst)).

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

It runs 14 steps: the reference model and cases, the power-up reset test,
sign-off's design, bench, coverage and mutant checks of both levels, the
partition's flow with its checks in every mode, the partition to its views
and the top through placement with the floorplan and grid check, the
equivalence proof of the placed partition, and the early sign-off of both
levels. On a fresh clone of commit `0302ed1`, with an empty home, all 14
passed in 879 s.

`make` builds both levels to GDS and the hand-off views (`make handoff`
collects GDS, LEF, Liberty, netlists, SPEF and SDC per level under
`build/handoff/`). `make signoff` runs the whole sign-off of both levels in
both power workloads (func and shift, `-D power=shift`), the project's own
netlist checks (`make scan-sim xsim flat-timing targets`) and
`make handoff-reports`, which adds the sign-off's hold and IR reports to the
hand-off. `make handoff-check` checks the hand-off as an integrator would
([doc/backend.rst](doc/backend.rst)).
`bash tests/run_bench.sh` runs the testbench alone.
