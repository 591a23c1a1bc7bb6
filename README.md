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


**Status: both levels pass sign-off in both power workloads, release 1.0.1.**
In the release run of `make signoff` from a fresh clone of commit `8b4c92b`
([runs/release_1.0.1.rst](runs/release_1.0.1.rst)), `vpu_pair`,
`vpu_pair_shift`, `conure_vpu` and `conure_vpu_shift` each end
`SIGNOFF PASS`, `make signoff` ends with status 0, and `signoff run
--release` passes at both levels in both workloads (tag `v1.0.1`). The figures come from that run;
the commits after `8b4c92b` change only documents, records and pictures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, partition | 1.176 ns at SS, 35 ps setup uncertainty | setup +32.0 ps, hold +10.8 ps (all modes, SS/TT/FF) | release `vpu_pair` |
| Clock, top | 1.176 ns at SS | setup +38.4 ps, hold +6.2 ps (all modes, SS/TT/FF) | release `conure_vpu` |
| Flat timing across the hierarchy | met | func setup +19.1 ps at SS, hold +1.9 ps at FF; shift and capture hold +5.4 ps at FF | release `make flat-timing` |
| Flat clock skew of the strip (clk) | reported | 55.4 ps at SS, 46.4 ps at FF over 15,940 registers | release `make flat-timing` |
| Static IR, partition, func | 0.5% per rail | 0.39% VDD, 0.38% VSS (18.69 mW) | release `vpu_pair` |
| Static IR, partition, shift | 0.5% per rail | 0.03%, 0.02% (2.97 mW) | release `vpu_pair_shift` |
| Static IR, top, func, two bump rows | 1.9% per rail | 1.09% VDD, 1.01% VSS (91.7 mW) | release `conure_vpu` |
| Static IR, top, shift, two bump rows | 1.9% per rail | 0.43% VDD, 0.40% VSS (22.8 mW) | release `conure_vpu_shift` |
| Static IR, whole strip flat, func | 2.4% per rail | 1.86% VDD, 2.05% VSS (sum of the levels' figures 1.48%, 1.39%) | release `make flat-ir` |
| Static IR, whole strip flat, shift | 2.4% per rail | 0.57% VDD, 0.52% VSS; 0.83%, 0.82% with the register files clocked | release `make flat-ir` |
| Static IR, top, func, one bump row | (two rows required) | 1.85% VDD, 2.47% VSS; flat 3.95%, 5.29% (**missed**) | release `conure_vpu_single`, `make flat-ir` |
| Outline, partition / top | at most 5,918 / 39,270 um2, 84 um tall | 5,917.4 / 39,267.7 um2, 83.97 um; GDS inside the outline | release sign-off goals, `make handoff-check` |
| Sustained rate | 1000 FMA per 1000 cycles | 1000 | bench `+test=workload` |
| Placed cells | about 129,000 | 4 x 19,929 + 40,921 = 120,637 | release sign-off placement |
| SRAMs | 14 | 14 (3 per partition, 2 in the top) | layout |
| Partition utilization | 54% within 4 points | 56.7% | release `make targets` |
| Channels between partitions | at most 12 um | 10.04 um | release `make targets` |
| SLVT share | at most 35% of cells | 10.1% partition, 0.7% top | release `make targets` |
| Hold-buffer area | under 10% of cell area | 1.18% partition, 7.83% top | release `make targets` |
| Clock skew, top tree | 40 ps | 29.1 ps at SS, 24.4 ps at FF | release `make targets` |
| Clock skew, partition tree | 30 ps | 28.3 ps at SS, 19.8 ps at FF | release `make targets` |
| M6 power share over the middle of the strip | at most 30% | 20.1% | floorplan check |
| Scan chains | 40, within 2% per phase | 40 | `make chain-defs` |
| Shift simulation through every chain | passes | 64 passed, 0 failed | release `make scan-sim` |
| Four-state reset check | no unknown control output | 20 passed, 0 failed | release `make xsim` |
| Power-up reset sequence | every start state cleared | 14 of 14 starts | `tests/powerup` |
| Testbench, coverage, mutants | pass | pass at both levels | release sign-off |

## What is closed and what is open

Closed since release 1.0: the GDS of both levels lies inside its abstract
([runs/outline.rst](runs/outline.rst)); the partition's tree meets its 30 ps
at SS, and the top's its 40 ps
([runs/clock_tree_skew.rst](runs/clock_tree_skew.rst)); the project's flat
IR analysis of the strip checks the 2.4% sum, and a second M6 set over every
partition's register-file band brought it from 2.41% to 2.05%
([runs/flat_ir.rst](runs/flat_ir.rst)); the register files' behaviour in
shift is stated and bounded; a dry run of `make signoff` runs nothing; and
the layout pictures are drawn by unit, routing and grid
(`runs/*_placement.png`, `runs/*_routing.png`, `runs/*_grid.png`).

Open, with figures in `signoff/pending` and `runs/`:

- A single bump row misses the IR limit: the top drops 1.85% (VDD) and
  2.47% (VSS) against its 1.9%, and the flat strip 3.95% and 5.29% against
  2.4%. Each rail then has a bump only every 100 um. The integration notes
  require two rows.
- The flat analysis passes with 0.35% of the supply to spare, and its model
  of a register file's current decides about 0.08% of that (2.05% with the
  current spread over the macro's pin vias, 2.12% with it tied to one node
  as sign-off ties it). Both the IR figures and this margin rest on the
  register files' and banks' typical-only views and estimated power.
- The top loses about 40 ps of its functional setup slack to the test-mode
  hold repair, on paths into the banks' write-data pins; sign-off still reads
  +38.4 ps at SS.
- Across the five clock domains the strip's registers spread 55.4 ps at SS
  (46.4 ps at FF), while each domain meets its own tree target. No target
  bounds the flat figure; flat timing meets setup and hold in every mode.
- Mutant 29 (`test_mode` into the ring clock mux) survives sign-off's bench;
  a unit test kills it ([doc/mutants.rst](doc/mutants.rst)).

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
platform of OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Python 3 with
NumPy and SciPy (`python3 -m pip install scipy` for the flat IR analysis),
and the sign-off command `signoff`, which judges every result and is the
project's sign-off. Only its `SIGNOFF PASS` counts as signed off.

The test command, which CI runs, is:

    make ci

It runs 15 steps: a dry run of `make signoff` that must print the recipe
and start nothing, the reference model and cases, the power-up reset test,
sign-off's design, bench, coverage and mutant checks of both levels, the
partition's flow with its checks in every mode, the partition to its views
and the top through placement with the floorplan and grid check, the
equivalence proof of the placed partition, and the early sign-off of both
levels. On a fresh clone of commit `8a18e0d`, with an empty home, all 15
passed in 811 s.

`make` builds both levels to GDS, the hand-off views and the pictures
(`make handoff` collects GDS, LEF, Liberty, netlists, SPEF and SDC per level
under `build/handoff/`). `make signoff` runs the whole sign-off of both
levels in both power workloads (func and shift, `-D power=shift`), the top's
IR with a single bump row (a listed miss), the project's own checks (`make
scan-sim xsim flat-timing flat-ir targets`) and `make handoff-reports`,
which adds the sign-off's hold and IR reports to the hand-off. `make
handoff-check` checks the hand-off as an integrator would, `make pictures`
draws the layout pictures, and `make shift-rate` counts the clock edges of
the shift window ([doc/backend.rst](doc/backend.rst)).
`bash tests/run_bench.sh` runs the testbench alone.
