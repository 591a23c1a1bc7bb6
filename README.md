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

**Status: release 1.1.1 (commit `b251329`,
[runs/release_1.1.1.rst](runs/release_1.1.1.rst)) signs off both levels in
both power workloads.** From one fresh clone, `make signoff` ended with
status 0 (every project check and target met), and every sign-off run and
every `signoff run --release` of both levels in both workloads read
`SIGNOFF PASS`. It keeps release 1.1's RTL, constraints and grid and
changes the flow: each gated branch of the partition's clock tree is sped
up by its gate's and buffer's masters (tree skew 20.1 ps at SS against the
plan's 30 ps, where release 1.1 missed with 32.0 ps), a reroute stage
follows the last ECO, and the top's last ECO round repairs at FF as well as
SS. Release 1.1 recovered power at its causes (clock gates on the
scratchpad banks and on registers that load on a condition, isolation of
the units that an FMA stream leaves idle), nearly halved the top's hold
buffers, and brought a single bump row within the flat analysis's 2.4%
with each register file at the specification's 1.5 mW. What stays open is
listed under [What is closed and what is open](#what-is-closed-and-what-is-open);
the single bump row at the register files' view power is a `tool:` row of
sign-off's.

**Main after release 1.1.1** mends three RTL defects: a thread's TLOAD and
TSTORE on shared rows now keep program order, the ring crossing's answer
words hold still through a reset of either domain until the request falls,
and the scratchpad banks stay idle while the scan-enable register is set.
The flow is release 1.1.1's. Its development layouts are in
[runs/main_after_1.1.1.rst](runs/main_after_1.1.1.rst). A fresh clone of
`10dff30` ran `make signoff` from 01:05 to 02:17 UTC on 2026-12-23: every
sign-off run and every `signoff run --release` of both levels in both
workloads passed, but the make ended with status 2, because this machine
lacked SciPy for the flat IR analysis; installed afterwards, `make flat-ir
flat-ir-single` passed in that clone. The release run of release 1.2 from a
fresh clone of `d1c6abe` had not ended when this was written, and the
figures below are release 1.1.1's.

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
| 1.1.1 | `b251329` | `82b0479` | release 1.1 with the partition's tree within 30 ps; `make signoff` status 0, every run and release run passes ([runs/release_1.1.1.rst](runs/release_1.1.1.rst)) |

[runs/releases.rst](runs/releases.rst) keeps the same list.

## Release 1.1.1 against release 1.1

Release 1.1.1 changes the flow only; the RTL, the constraints and the grid
are release 1.1's. Records: [runs/release_1.1.1.rst](runs/release_1.1.1.rst)
(the release run), [runs/main_after_1.1.rst](runs/main_after_1.1.rst) (the
development runs before it), [runs/clock_tree_skew.rst](runs/clock_tree_skew.rst)
(the attempts on the partition's tree), [runs/runs.csv](runs/runs.csv).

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
- The top was synthesized again on the partition's new views, and the
  shift workload's record was renewed on that layout.

Every figure of release 1.1.1 below is from its release run (a fresh clone
of `b251329`, [runs/release_1.1.1.rst](runs/release_1.1.1.rst)).

| Figure | Release 1.1 | Release 1.1.1 | Run of release 1.1.1 |
|---|---|---|---|
| `make signoff` status | 2 (partition tree skew) | 0 | `make signoff` |
| Partition tree skew, SS / FF (30 ps) | **32.0** / 23.6 ps | 20.1 / 24.5 ps | `make targets` |
| Top tree skew, SS / FF (40 ps) | 33.6 / 32.7 ps | 39.0 / 28.5 ps | `make targets` |
| Sign-off, partition func / shift | PASS 29 / PASS 29 | PASS 29 / PASS 29 | `vpu_pair`, `vpu_pair_shift`, and with `--release` |
| Sign-off, top func / shift | PASS 30 / PASS 30 | PASS 30 / PASS 30 | `conure_vpu`, `conure_vpu_shift`, and with `--release` |
| Power, partition, func / shift | 17.29 / 2.88 mW | 17.32 / 2.88 mW | `vpu_pair`, `vpu_pair_shift` |
| Power, whole unit, func / shift | 81.25 / 22.11 mW | 81.20 / 22.01 mW | `conure_vpu`, `conure_vpu_shift` |
| Setup at SS, hold at FF, partition | +16.6, +10.2 ps | +20.3, +11.1 ps | `vpu_pair` |
| Setup at SS, hold at FF, top | +57.0, +9.0 ps | +72.2, +10.3 ps | `conure_vpu` |
| IR, partition, func, VDD / VSS (0.5%) | 0.39% / 0.38% | 0.40% / 0.38% | `vpu_pair` |
| IR, top, two rows, func (1.9%) | 0.79% / 0.94% | 0.81% / 0.92% | `conure_vpu` |
| IR, top, two rows, shift (1.9%) | 0.45% / 0.38% | 0.42% / 0.38% | `conure_vpu_shift` |
| IR, top, one row (1.9%) | 1.73% / 2.20% | 1.73% / 2.20% (`tool:` row) | `conure_vpu_single` |
| IR, flat, two rows, func (2.4%) | 1.79% / 1.95% | 1.80% / 1.94% | `make flat-ir` |
| IR, flat, two rows, shift (2.4%) | 0.74% / 0.63% | 0.68% / 0.62% | `make flat-ir` |
| IR, flat, one row, views' power (2.4%) | 3.71% / 4.47% | 3.69% / 4.48% | `make flat-ir` (reported only) |
| IR, flat, one row, 1.5 mW a register file (2.4%) | 2.17% / 2.36% | 2.09% / 2.37% | `make flat-ir-single` |
| Flat timing, func SS setup / FF hold | +10.0 / +8.8 ps | +7.2 / +8.9 ps | `make flat-timing` |
| Flat timing, shift and capture FF hold | +8.5 ps | +10.7 ps | `make flat-timing` |
| Flat clock spread of the strip, SS / FF | 69.8 / 49.3 ps | 62.7 / 56.7 ps | `make flat-timing` (no target) |
| Synthesized cells, partition / top | 17,738 / 23,222 | 17,738 / 22,562 | sign-off `size` |
| Cell area, partition / top | 2,627 / 5,561 um2 | 2,644 / 5,370 um2 | sign-off `placement` |
| Placed cells, partition / top | 19,823 / 38,427 | 19,838 / 35,222 | `make targets` (cells without fill and taps) |
| Hold buffers, partition / top (10% of area) | 1.64% / 5.17% (4,329 cells) | 1.41% / 4.29% (3,370 cells) | `make targets` |
| Shift simulation, four-state reset check | 64 / 0, 20 / 0 | 64 / 0, 20 / 0 | `make scan-sim xsim` |

CI (`make ci`, 17 steps with the unit tests) on a fresh clone of `0dbbd6f`,
whose design and flow are those of `b251329`, with an empty home, on an idle
machine: 17 passed, 0 failed in 1,136 s.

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

## Release 1.1.1 against the specification

| Target | Specification | Measured | Run of release 1.1.1 |
|---|---|---|---|
| Clock | 1.176 ns at SS | setup +20.3 ps (partition), +72.2 ps (top); hold +11.1 ps, +10.3 ps (all modes, SS/TT/FF) | `vpu_pair`, `conure_vpu` |
| Flat timing across the hierarchy | met | func setup +7.2 ps at SS, hold +8.9 ps at FF; shift and capture hold +10.7 ps at FF | `make flat-timing` |
| Static IR, top, two rows | 1.9% per rail | 0.81% / 0.92% func, 0.42% / 0.38% shift | `conure_vpu`, `conure_vpu_shift` |
| Static IR, whole strip flat, two rows | 2.4% per rail | 1.80% / 1.94% func, 0.68% / 0.62% shift | `make flat-ir` |
| Static IR, one row, 1.5 mW a register file | 2.4% per rail | 2.09% / 2.37% | `make flat-ir-single` |
| Sustained rate | 1000 FMA per 1000 cycles | 1000 | bench `+test=workload` in sign-off |
| Placed cells | about 129,000 | 4 x 19,838 + 35,222 = 114,574 (without fill and taps) | `make targets` |
| SRAMs | 14 | 14 (3 per partition, 2 in the top) | layout |
| Partition utilization | 54% within 4 points | 56.6% | `make targets` |
| Channels between partitions | at most 12 um | 10.04 um | `make targets` |
| SLVT share | at most 35% of cells | 7.6% partition, 1.4% top | `make targets` |
| Hold-buffer area | under 10% of cell area | 1.41% partition, 4.29% top | `make targets` |
| Clock skew, top tree | 40 ps | 39.0 ps at SS, 28.5 ps at FF | `make targets` |
| Clock skew, partition tree | 30 ps | 20.1 ps at SS, 24.5 ps at FF | `make targets` |
| Insertion delay of the five domains | means within 100 ps | 29.2 ps apart at SS, 29.7 ps at FF | `make targets` |
| M6 power share over the middle of the strip | at most 30% | 20.1% | floorplan check |
| Scan chains | 40, within 2% per phase | 40 | `make chain-defs` |
| Shift simulation through every chain | passes | 64 passed, 0 failed | `make scan-sim` |
| Four-state reset check | no unknown control output | 20 passed, 0 failed | `make xsim` |
| Testbench, coverage, mutants | pass | pass at both levels | sign-off |

## What is closed and what is open

Closed in release 1.1.1 ([runs/release_1.1.1.rst](runs/release_1.1.1.rst)):

- The partition's clock tree spreads 20.1 ps at SS and 24.5 ps at FF
  against the plan's 30 ps, with every gated branch sped up by its gate's
  and buffer's masters, so `make signoff` ends with status 0 from a fresh
  clone; both levels pass sign-off and `signoff run --release` in both
  workloads. The shift workload's record was renewed on the layout that
  the top's new synthesis gave (synthesized cells, cell area and excepted
  endpoints had kept release 1.1's).

Closed on main after release 1.1.1 (tests and tool scripts only; the
design and the flow are release 1.1.1's):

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
- CI runs the unit tests, two-state (`make unit`) and four-state (`make
  unit-four-state`). The FMA's four-state run and the FMA's and the
  sequencer's stand-alone synthesis and equivalence scripts had stopped
  at elaboration since those units instantiate clock gates; they run
  again (tools/README.rst).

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

- The top's tree spreads 39.0 ps at SS against its 40 ps (33.6 ps in
  release 1.1, before the top was synthesized and repaired again on the
  partition's new views); it was not tuned again.
- At the register files' view power the single row misses the top's 1.9%
  (VSS 2.20%) and the flat 2.4% (VSS 4.48%); a tile with such register files
  needs two rows.
- The single row's flat margin at 1.5 mW is 0.03% of the supply (2.37%
  against 2.4% on VSS at `u_pair3`'s register file A), inside the 0.1% by
  which the model of a macro's current moves the figure. Every IR figure
  rests on the SRAMs' typical-only views and estimated power.
- The top keeps 3,370 hold buffers (4.29% of its cell area); in release
  1.1, 3,215 of its 3,884 ended on data inputs: the fill data registers
  behind ports budgeted from the mean clock arrival, and the store data
  registers between gated subtrees. They were not counted by endpoint
  again in release 1.1.1. A third grid attempt for the single
  row (six M6 sets over `u_pair3`) was built wrongly (its keepouts dropped
  the base M6 straps) and not repeated.
- Across the five clock domains the strip's registers spread 62.7 ps at
  SS (56.7 ps at FF); no target bounds the flat figure.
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
levels. On a fresh clone of commit `0dbbd6f`, with an empty home, all 17
passed in 1,136 s on an idle machine.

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
