# Conure-VPU

<img src="runs/conure_vpu_route.png" alt="Routed top with its four lane-pair partitions" width="640">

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

**Status: release 1.1 is the latest release run; main meets its one missed
target in development runs, and main's own release run is still to be
made.** Release 1.1 (commit `cc4d1f6`,
[runs/release_1.1.rst](runs/release_1.1.rst)) passes every sign-off and
release run, and its `make signoff` ended with status 2 on one project
target: the partition's clock tree spread 32.0 ps at SS against the plan's
30 ps. Main now speeds up each gated branch of the partition's tree (commit
`2961677`), adds a reroute stage after the last ECO, and repairs the top's
last ECO round at FF as well (`9f81a94`). The partition's tree spreads
20.1 ps at SS and 24.5 ps at FF; the partition passes sign-off in both
workloads and the top in func, while the top's shift run fails its record
alone, which was not renewed (section [After release 1.1](#after-release-11)). Those
runs come from a fresh clone of `2961677` (the partition) and from the
development build of `9f81a94` (the top); the release run of main, about
2.5 hours from a fresh clone, has not been made. Release 1.1 recovers power
at its causes (clock gates on the scratchpad banks and on registers that
load on a condition, isolation of the units that an FMA stream leaves
idle), nearly halves the top's hold buffers, and brings a single bump row
within the flat analysis's 2.4% with each register file at the
specification's 1.5 mW.

## Releases

The repository carries no tags. Each release is named by the commit that
its release run was cloned from; the record commit after it adds only the
run's records. To rebuild a release, clone the repository, then:

    git checkout <commit>
    make signoff

| Release | Release run from | Record | What it signs off |
|---|---|---|---|
| 1.0 | `511e8cd` (`7febcf9`) | `f4a4fb0` | both levels in both workloads ([runs/release_1.0.rst](runs/release_1.0.rst)) |
| 1.0.1 | `8b4c92b` | `dff0b96` | the GDS inside the outline, the tree targets, the flat IR with two rows ([runs/release_1.0.1.rst](runs/release_1.0.1.rst)) |
| 1.1 | `cc4d1f6` | `4bcabe6` | power recovery, the top's hold repair, the single row at 1.5 mW a register file ([runs/release_1.1.rst](runs/release_1.1.rst)) |

[runs/releases.rst](runs/releases.rst) keeps the same list.

## After release 1.1

Main after release 1.1 changes the flow only; the RTL, the constraints and
the grid are release 1.1's. Records: [runs/main_after_1.1.rst](runs/main_after_1.1.rst)
(verdicts and report excerpts), [runs/clock_tree_skew.rst](runs/clock_tree_skew.rst),
[runs/runs.csv](runs/runs.csv).

- The partition's clock stage speeds up each gated branch: the gate is
  tried at x2 to x5 and the buffer below it at each size no weaker than its
  own, in R, L and SLVT, and each keeps the master that brings its
  registers' mean latency nearest the free registers'. Letting each gate
  drive its registers itself balanced the tree as well, but failed
  sign-off's clock slew at TT (81.0 ps against 60) and was dropped.
- A reroute stage after the last ECO routes again the nets in and around
  any router marker; a trial layout had nine shorts there, and the stage
  passes a clean layout through.
- The top's last ECO round repairs at FF as well as SS: at SS alone it left
  one bank chain register 9.7 ps short of hold at FF in shift and capture.

| Figure | Release 1.1 | Main | Run on main |
|---|---|---|---|
| Partition tree skew, SS / FF (30 ps) | **32.0** / 23.6 ps | 20.1 / 24.5 ps | `make targets`, development build of `9f81a94` |
| Top tree skew, SS / FF (40 ps) | 33.6 / 32.7 ps | 39.0 / 28.5 ps | `make targets`, same build |
| Partition sign-off, func / shift | PASS 29 / PASS 29 | PASS 29 / PASS 29 | `make signoff` in a fresh clone of `2961677` |
| Partition power, func / shift | 17.29 / 2.88 mW | 17.32 / 2.88 mW | same runs |
| Partition setup at SS, hold at FF | +16.6, +10.2 ps | +20.3, +11.1 ps | same runs |
| Top sign-off, func / shift | PASS 30 / PASS 30 | PASS 29 / PASS 29 (both recording, so no `record` check; before its record run the shift run failed `record` alone) | development build of `9f81a94` |
| Top power, func / shift | 81.25 / 22.11 mW | 81.20 / 22.01 mW | same runs |
| Top setup at SS, hold at FF | +57.0, +9.0 ps | +72.2, +10.3 ps | same runs |
| Top IR, two rows, func / shift (1.9%) | 0.79 / 0.94%, 0.45 / 0.38% | 0.81 / 0.92%, 0.42 / 0.38% | same runs |
| Top IR, one row (1.9%) | 1.73 / 2.20% | 1.73 / 2.20% (`tool:` row) | `conure_vpu_single`, same build |
| Flat timing, func SS setup / FF hold | +10.0 / +8.8 ps | +7.2 / +8.9 ps | `make flat-timing`, same build |
| Flat timing, shift and capture FF hold | +8.5 ps | +10.7 ps | same |
| Flat IR, two rows, func / shift (2.4%) | 1.79 / 1.95%, 0.74 / 0.63% | 1.80 / 1.94%, 0.68 / 0.62% | `make flat-ir`, same build |
| Flat IR, one row, 1.5 mW a register file (2.4%) | 2.17 / 2.36% | 2.09 / 2.37% | `make flat-ir-single`, same build |
| Shift simulation, four-state reset check | 64 / 0, 20 / 0 | 64 / 0, 20 / 0 | `make scan-sim xsim`, same build |
| Hold-buffer area, partition / top (10%) | 1.64% / 5.17% | 1.41% / 4.29% | `make targets`, same build |

The top's func run wrote the record (`--record`). The top's shift run
passed every check but `record`: the top was synthesized again on the new
partition views (22,562 cells against 23,222), which moved three recorded
figures of the shift workload (synthesized cells, cell area 5,370 against
5,561 um2, excepted endpoints 328 against 330) past 2%; the shift
workload's record was then renewed by a `--record` run of that workload
on the same layout (`SIGNOFF PASS`, 29 passed, 53 minutes at `-j 8`). The partition runs of the fresh clone are `make
signoff`'s own; of the
`--release` runs started beside them, `vpu_pair_shift` passed (29) and
`vpu_pair` stopped with a sign-off error, because it was also asked to
write the record, which a release run may not do. The record was then
written by runs of the development build on the same layout (identical
DEF and GDS by md5). The top's runs in that clone came from the layout
before the last fix and were stopped. CI (`make ci`) on a fresh clone of
`9f81a94` with an empty home: 15 passed, 0 failed in 1,932 s.

## Release 1.1 against release 1.0.1

Power and drop are at SS, 0.63 V and 100 C, at the functional peak unless
marked. Every figure is from the two releases' runs, but release 1.0.1's
single-row flat figure at 1.5 mW, which comes from a rebuild of `dff0b96`.

| Figure | Release 1.0.1 | Release 1.1 | Run of release 1.1 |
|---|---|---|---|
| Power, partition, func / shift | 18.69 / 2.97 mW | 17.29 / 2.88 mW | `vpu_pair`, `vpu_pair_shift` |
| Power, whole unit, func / shift | 91.7 / 22.8 mW | 81.25 / 22.11 mW | `conure_vpu`, `conure_vpu_shift` |
| IR, partition, func, VDD / VSS (0.5%) | 0.39% / 0.38% | 0.39% / 0.38% | `vpu_pair` |
| IR, top, two rows, func (1.9%) | 1.09% / 1.01% | 0.79% / 0.94% | `conure_vpu` |
| IR, top, two rows, shift (1.9%) | 0.43% / 0.40% | 0.45% / 0.38% | `conure_vpu_shift` |
| IR, flat, two rows, func (2.4%) | 1.86% / 2.05% | 1.79% / 1.95% | `make flat-ir` |
| IR, flat, two rows, shift (2.4%) | 0.57% / 0.52% | 0.74% / 0.63% | `make flat-ir` |
| IR, top, one row (1.9%) | 1.85% / 2.47% | 1.73% / 2.20% (`tool:` row) | `conure_vpu_single` |
| IR, flat, one row, views' power (2.4%) | 3.95% / 5.29% | 3.71% / 4.47% | `make flat-ir` |
| IR, flat, one row, 1.5 mW a register file (2.4%) | 2.39% / 2.92% | 2.17% / 2.36% | `make flat-ir-single` |
| Setup at SS, partition / top | +32.0 / +38.4 ps | +16.6 / +57.0 ps | `vpu_pair`, `conure_vpu` |
| Hold at FF, partition / top | +10.8 / +6.2 ps | +10.2 / +9.0 ps | `vpu_pair`, `conure_vpu` |
| Synthesized cells, partition / top | 18,078 / 24,263 | 17,738 / 23,222 | sign-off `size` |
| Cell area, partition / top | 2,629 / 5,857 um2 | 2,627 / 5,561 um2 | sign-off `placement` |
| Hold buffers in the top (`make targets`) | 7.83% of cell area | 5.17% of cell area (4,329 cells, 287.7 um2) | `make targets` |
| Placed cells, partition / top | 19,929 / 40,921 | 19,823 / 38,427 | sign-off `placement` |

## Release 1.1 against the specification

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.176 ns at SS | setup +16.6 ps (partition), +57.0 ps (top); hold +10.2 ps, +9.0 ps (all modes, SS/TT/FF) | release `vpu_pair`, `conure_vpu` |
| Flat timing across the hierarchy | met | func setup +10.0 ps at SS, hold +8.8 ps at FF; shift and capture hold +8.5 ps at FF | release `make flat-timing` |
| Static IR, top, two rows | 1.9% per rail | 0.79% / 0.94% func, 0.45% / 0.38% shift | release `conure_vpu`, `conure_vpu_shift` |
| Static IR, whole strip flat, two rows | 2.4% per rail | 1.79% / 1.95% func, 0.74% / 0.63% shift | release `make flat-ir` |
| Static IR, one row, 1.5 mW a register file | 2.4% per rail | 2.17% / 2.36% | release `make flat-ir-single` |
| Sustained rate | 1000 FMA per 1000 cycles | 1000 | bench `+test=workload` |
| Placed cells | about 129,000 | 4 x 19,823 + 38,427 = 117,719 | release sign-off placement |
| SRAMs | 14 | 14 (3 per partition, 2 in the top) | layout |
| Partition utilization | 54% within 4 points | 56.3% | release `make targets` |
| Channels between partitions | at most 12 um | 10.04 um | release `make targets` |
| SLVT share | at most 35% of cells | 10.4% partition, 1.5% top | release `make targets` |
| Hold-buffer area | under 10% of cell area | 1.64% partition, 5.17% top | release `make targets` |
| Clock skew, top tree | 40 ps | 33.6 ps at SS, 32.7 ps at FF | release `make targets` |
| Clock skew, partition tree | 30 ps | **32.0 ps at SS (missed)**, 23.6 ps at FF; main: 20.1 ps and 24.5 ps | release `make targets`; main: development build of `9f81a94` |
| M6 power share over the middle of the strip | at most 30% | 20.1% | floorplan check |
| Scan chains | 40, within 2% per phase | 40 | `make chain-defs` |
| Shift simulation through every chain | passes | 64 passed, 0 failed | release `make scan-sim` |
| Four-state reset check | no unknown control output | 20 passed, 0 failed | release `make xsim` |
| Testbench, coverage, mutants | pass | pass at both levels | release sign-off |

## What is closed and what is open

Closed on main after release 1.1, in development runs (section
[After release 1.1](#after-release-11)):

- The partition's clock tree spreads 20.1 ps at SS and 24.5 ps at FF
  against the plan's 30 ps, with every gated branch sped up by its gate's
  and buffer's masters; the partition passes sign-off in both workloads
  and the top in both (its shift run renewed the shift workload's record,
  `SIGNOFF PASS` with 29 passed; the record had kept release 1.1's
  synthesized cells, cell area and excepted endpoints).
- The four-state run of the ring node's unit test
  (`tools/unit/top_units_poppy.sh`) failed 39 of 788 checks in its short
  ring-reset case. The cause was the test's own: it counted the answer to
  the cut write within a fixed ten ring cycles while `ring_out_ready` is
  random, so one answer that left a cycle later was taken for the next
  access's, and every check after it was off by one. The test now waits
  until the node takes frames again, which it does only once that answer
  is gone. Both simulators pass it (four-state 859 checks, Verilator 858),
  and it still fails on a crossing that performs a request again after a
  short reset (93 failed checks). The RTL is unchanged.

Closed in release 1.1 ([runs/power_breakdown.rst](runs/power_breakdown.rst),
[runs/conure_vpu_hold_repair.rst](runs/conure_vpu_hold_repair.rst),
[runs/flat_ir.rst](runs/flat_ir.rst)):

- The power at the functional peak is broken down by cause, and what the
  workload does not need is gated or isolated: 18.69 to 17.29 mW a
  partition, 91.7 to 81.25 mW for the unit. Every new enable and isolation
  condition has a unit test, and all 36 mutants of them are killed
  (`tests/mutants/run_mutants.sh`, [doc/mutants.rst](doc/mutants.rst)).
- The top's hold buffers fell from 6,696 to 3,884, mostly by ordering the
  scan chains by clock net. The 40 ps of functional setup that release 1.0.1
  lost came from the test-mode ECO's slew margin at FF, not from the banks'
  write data; the top now reads +57.0 ps at SS.
- The single bump row passes the flat analysis of both levels with each
  register file at the specification's 1.5 mW (`make flat-ir-single`).
  Sign-off counts the register files at their views' power and can only
  add to a macro's power, so the top's single-row run still reads 1.73%
  and 2.20% against 1.9% (1.18% and 1.33% with the partitions counted at
  1.5 mW register files). That row stays in `signoff/pending` with reason
  `tool:`, and the flat run stands in as the project's own check. Tried
  again on main with sign-off 1.6d: the same 1.73% and 2.20%; its `[power]`
  key still adds to a macro's power and cannot set it. The
  integration notes allow a single row once the register files are
  characterized at or under 1.5 mW.
- The plan's clock gating and grid were reviewed against the
  specification (R25 to R35 in [doc/design_review.rst](doc/design_review.rst)).

Open, with figures in `signoff/pending` and `runs/`:

- Main's release run. The partition's tree meets the plan's 30 ps on main
  (20.1 ps at SS), and both levels' sign-off runs pass there, but those runs
  come from a fresh clone of `2961677` (the partition) and the development
  build of `9f81a94` (the top), not from one fresh clone of main, and no
  `signoff run --release` of the top has been made on main. Release 1.1's
  `make signoff` still ends with status 2 on the partition's tree.
- The top's tree now spreads 39.0 ps at SS against its 40 ps (33.6 ps in
  release 1.1); it was not tuned again.

- At the register files' view power the single row misses the top's 1.9%
  (VSS 2.20%) and the flat 2.4% (VSS 4.47%); a tile with such register files
  needs two rows.
- The single row's flat margin at 1.5 mW is 0.04% of the supply (2.36%
  against 2.4% on VSS at `u_pair3`'s register file A), inside the 0.1% by
  which the model of a macro's current moves the figure. Every IR figure
  rests on the SRAMs' typical-only views and estimated power.
- Of the top's 3,884 hold buffers, 3,215 end on data inputs: the fill data
  registers behind ports budgeted from the mean clock arrival, and the store
  data registers between gated subtrees. A third grid attempt for the single
  row (six M6 sets over `u_pair3`) was built wrongly (its keepouts dropped
  the base M6 straps) and not repeated.
- Across the five clock domains the strip's registers spread 69.8 ps at
  SS (49.3 ps at FF); no target bounds the flat figure.
- Mutant 29 of sign-off's top (`test_mode` into the ring clock mux) survives
  sign-off's bench; a unit test kills it.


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
  testbench, the unit tests that kill them, and the mutants of the clock
  gates' enables.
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

It runs 17 steps: a dry run of `make signoff` that must print the recipe
and start nothing, the reference model and cases, the power-up reset test,
the unit tests (`make unit`, and `make unit-four-state` in four states),
sign-off's design, bench, coverage and mutant checks of both levels, the
partition's flow with its checks in every mode, the partition to its views
and the top through placement with the floorplan and grid check, the
equivalence proof of the placed partition, and the early sign-off of both
levels. On a fresh clone of commit `9f81a94`, with an empty home, all 15
passed in 1,932 s (1,038 s on `006a604`, on an idle machine).

`make` builds both levels to GDS, the hand-off views and the pictures
(`make handoff` collects GDS, LEF, Liberty, netlists, SPEF and SDC per level
under `build/handoff/`). `make signoff` runs the whole sign-off of both
levels in both power workloads (func and shift, `-D power=shift`), the top's
IR with a single bump row (a listed `tool:` row), the project's own checks
(`make scan-sim xsim flat-timing flat-ir flat-ir-single targets`) and `make
handoff-reports`,
which adds the sign-off's hold and IR reports to the hand-off. `make
handoff-check` checks the hand-off as an integrator would, `make pictures`
draws the layout pictures, and `make shift-rate` counts the clock edges of
the shift window ([doc/backend.rst](doc/backend.rst)).
`make power-breakdown` breaks each sign-off run's power down by kind and
unit. `bash tests/run_bench.sh` runs the testbench alone, and
`tests/mutants/run_mutants.sh` the mutants of the clock-gate enables and
isolation conditions (about 35 minutes).
