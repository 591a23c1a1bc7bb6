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

**Status: release 1.3 (commit `0bd3eb7`,
[runs/release_1.3.rst](runs/release_1.3.rst)) signs off both levels in
both power workloads.** From one fresh clone, `make signoff` ended with
status 0, and every sign-off run and every `signoff run --release` of
both levels in both workloads read `SIGNOFF PASS`. Release 1.3 mends one
RTL defect of release 1.2 in the top: a thread's TLOAD and TSTORE on one
memory line could run out of program order, so a TLOAD read a line's data
from before or after a TSTORE against the order in which the two were
issued. The mend has a test that fails on release 1.2's RTL. The flow,
the constraints and the grid are release 1.2's, and the partition's
layout is unchanged. What stays open is listed under
[What is closed and what is open](#what-is-closed-and-what-is-open); the
single bump row at the register files' view power is a `tool:` row of
sign-off's. Main after release 1.3 adds a test of the seed tables and
changes no RTL.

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
| 1.2 | `d1c6abe` | `0ec4a85` | the three RTL mends: transfer order, the ring crossing through resets, the scratchpad in scan shift; `make signoff` status 0 ([runs/release_1.2.rst](runs/release_1.2.rst)) |
| 1.3 | `0bd3eb7` | `41d6aa6` | a thread's TLOAD and TSTORE in program order on one memory line; `make signoff` status 0 ([runs/release_1.3.rst](runs/release_1.3.rst)) |

[runs/releases.rst](runs/releases.rst) keeps the same list.

## Release 1.3 against release 1.2

Release 1.3 changes the RTL of the top only. Records:
[runs/release_1.3.rst](runs/release_1.3.rst) (the development layouts
and the release run), [runs/runs.csv](runs/runs.csv). Commit `431af20`
gives the cause, the mend and its test. Every figure of release 1.3 below
is from its release run (a fresh clone of `0bd3eb7`), but the placed
cells, hold buffers and tree figures, which come from `make targets` in
that run as well.

- Memory-line order: a TLOAD waits in the sequencer while an earlier
  TSTORE of its thread has a row that the TLOAD writes still to read, or a
  memory line that the TLOAD fills not yet accepted on the store channel.
  A TSTORE waits while an earlier TLOAD of its thread waits in the
  sequencer or the load engine owes its thread any line. Test:
  `tests/unit/conure_vpu_memorder_tb.sv`, 39 cases, which failed 32 of 613
  checks on release 1.2's RTL and passes.

| Figure | Release 1.2 | Release 1.3 | Run |
|---|---|---|---|
| `make signoff` status | 0 | 0 | `make signoff` |
| Sign-off, partition func / shift | PASS 29 / PASS 29 | PASS 29 / PASS 29 | `vpu_pair`, `vpu_pair_shift`, and with `--release` |
| Sign-off, top func / shift | PASS 30 / PASS 30 | PASS 30 / PASS 30 | `conure_vpu`, `conure_vpu_shift`, and with `--release` |
| Setup at SS, hold at FF, partition | +20.3, +11.1 ps | +20.3, +11.1 ps | `vpu_pair` |
| Setup at SS, hold at FF, top | +77.7, +7.7 ps | +65.7, +9.6 ps | `conure_vpu` |
| Flat timing, func SS setup / FF hold | +7.2 / +8.1 ps | +7.2 / +9.6 ps | `make flat-timing` |
| Flat timing, shift and capture FF hold | +8.1 ps | +9.6 ps | `make flat-timing` |
| Power, partition, func / shift | 17.32 / 2.88 mW | 17.32 / 2.88 mW | `vpu_pair`, `vpu_pair_shift` |
| Power, whole unit, func / shift | 81.25 / 21.95 mW | 81.21 / 21.94 mW | `conure_vpu`, `conure_vpu_shift` |
| IR, partition, func, VDD / VSS (0.5%) | 0.40% / 0.38% | 0.40% / 0.38% | `vpu_pair` |
| IR, top, two rows, func (1.9%) | 0.80% / 0.91% | 0.80% / 0.88% | `conure_vpu` |
| IR, top, two rows, shift (1.9%) | 0.42% / 0.36% | 0.37% / 0.35% | `conure_vpu_shift` |
| IR, top, one row (1.9%) | 1.74% / 2.21% (`tool:` row) | 1.71% / 2.21% (`tool:` row) | `conure_vpu_single` |
| IR, flat, two rows, func (2.4%) | 1.80% / 1.94% | 1.80% / 1.94% | `make flat-ir` |
| IR, flat, two rows, shift (2.4%) | 0.58% / 0.49% | 0.62% / 0.55% | `make flat-ir` |
| IR, flat, one row, 1.5 mW a register file (2.4%) | 2.12% / 2.37% | 2.07% / 2.37% | `make flat-ir-single` |
| Flat clock spread of the strip, SS / FF | 49.1 / 47.3 ps | 57.3 / 47.4 ps | `make flat-timing` (no target) |
| Synthesized cells, partition / top | 17,738 / 22,983 | 17,738 / 23,265 | sign-off `size` |
| Cell area, partition / top | 2,644 / 5,430 um2 | 2,644 / 5,505 um2 | sign-off `placement` |
| Placed cells, partition / top | 19,838 / 36,024 | 19,838 / 36,642 | `make targets` (cells without fill and taps) |
| Hold buffers, partition / top (10% of area) | 1.41% / 5.03% (4,114 cells) | 1.41% / 5.18% (4,263 cells) | `make targets` |
| Top tree skew, SS / FF (40 ps) | 31.4 / 21.7 ps | 36.3 / 24.3 ps | `make targets` |
| Shift simulation, four-state reset check | 64 / 0, 20 / 0 | 64 / 0, 20 / 0 | `make scan-sim xsim` |

## Release 1.3 against the specification

| Target | Specification | Measured | Run of release 1.3 |
|---|---|---|---|
| Clock | 1.176 ns at SS | setup +20.3 ps (partition), +65.7 ps (top); hold +11.1 ps, +9.6 ps (all modes, SS/TT/FF) | `vpu_pair`, `conure_vpu` |
| Flat timing across the hierarchy | met | func setup +7.2 ps at SS, hold +9.6 ps at FF; shift and capture hold +9.6 ps at FF | `make flat-timing` |
| Static IR, top, two rows | 1.9% per rail | 0.80% / 0.88% func, 0.37% / 0.35% shift | `conure_vpu`, `conure_vpu_shift` |
| Static IR, whole strip flat, two rows | 2.4% per rail | 1.80% / 1.94% func, 0.62% / 0.55% shift | `make flat-ir` |
| Static IR, one row, 1.5 mW a register file | 2.4% per rail | 2.07% / 2.37% | `make flat-ir-single` |
| Sustained rate | 1000 FMA per 1000 cycles | 1000 | bench `+test=workload` in sign-off |
| Placed cells | about 129,000 | 4 x 19,838 + 36,642 = 115,994 (without fill and taps) | `make targets` |
| SRAMs | 14 | 14 (3 per partition, 2 in the top) | layout |
| Partition utilization | 54% within 4 points | 56.6% | `make targets` |
| Channels between partitions | at most 12 um | 10.04 um | `make targets` |
| SLVT share | at most 35% of cells | 7.6% partition, 1.4% top | `make targets` |
| Hold-buffer area | under 10% of cell area | 1.41% partition, 5.18% top | `make targets` |
| Clock skew, top tree | 40 ps | 36.3 ps at SS, 24.3 ps at FF | `make targets` |
| Clock skew, partition tree | 30 ps | 20.1 ps at SS, 24.5 ps at FF | `make targets` |
| Insertion delay of the five domains | means within 100 ps | 25.2 ps apart at SS, 23.1 ps at FF | `make targets` |
| M6 power share over the middle of the strip | at most 30% | 20.1% | floorplan check |
| Scan chains | 40, within 2% per phase | 40 | `make chain-defs` |
| Shift simulation through every chain | passes | 64 passed, 0 failed | `make scan-sim` |
| Four-state reset check | no unknown control output | 20 passed, 0 failed | `make xsim` |
| Testbench, coverage, mutants | pass | pass at both levels | sign-off |

## What is closed and what is open

Closed on main after release 1.3 (tests and documents only; the RTL, the
flow and the layouts are release 1.3's):

- Every entry of the three seed tables has a test in every lane.
  `tests/unit/conure_vpu_seed_tb.sv` drives the top's ports, gives each
  entry to each lane with operand B from a row, a register, the scalar and
  the immediate, and compares each result with the interface specification.
  A change of LOG[44] from 195 to 194 passed every test before; the new
  test fails on it (33 of 12,865 checks) and on the eleven other
  single-entry changes that were tried ([doc/mutants.rst](doc/mutants.rst)).

Closed in release 1.3 ([runs/release_1.3.rst](runs/release_1.3.rst)):

- A thread's TLOAD and TSTORE on one memory line keep program order in
  both directions, and the interface specification gives the outcome under
  Order and sharing; the integration notes state what the unit relies on
  from the tile's memory channel. `tests/unit/conure_vpu_memorder_tb.sv`
  failed 32 of 613 checks on release 1.2's RTL and passes.

Closed in release 1.2 ([runs/release_1.2.rst](runs/release_1.2.rst)):

- A thread's TLOAD and TSTORE on shared rows keep program order in both
  directions; `tests/unit/conure_vpu_order_tb.sv` failed 6 of 131 checks
  on release 1.1.1's RTL and passes.
- The ring crossing's answer words stay still from the acknowledge until
  the request falls, through a core reset or a ring reset alone;
  `tests/unit/vpu_ring_cdc_tb.sv` failed 180 checks on release 1.1.1's RTL
  and passes. The crossing waiver of the answer words and the comment on
  the clk to ring_clk exceptions describe the mended crossing.
- Neither scratchpad bank is enabled or written while the top's scan-enable
  register is set; `tests/unit/vpu_scratchpad_scan_tb.sv` failed 5 of 10
  checks on release 1.1.1's RTL and passes.
- The interface specification and the plan: the edge at which a ring reset
  lowers the ring outputs, and eleven gaps, each checked against the RTL.
- The top's tree spreads 31.4 ps at SS against 40 ps (39.0 ps in release
  1.1.1).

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

- A TSTORE waits for every line that the load engine owes its thread, not
  only for the lines that it shares with earlier TLOADs, and also for the
  lines of a later TLOAD of the thread that the load engine took first, so
  it can wait longer than program order needs. A comparison by load tag
  cost 1,095 cells in release 1.2's development and failed sign-off's slew
  at `u_pair0`'s channel-side pins
  ([runs/main_after_1.1.1.rst](runs/main_after_1.1.1.rst)).
- `u_pair0`'s inputs on the channel side are driven from the west column
  over 70 um of wire that the router can lengthen to 190 um; sign-off's
  slew check passes on the release layout with 2.5 ps to spare at
  `u_pair0/uop_imm[1]` (0.2388 ns against 0.2413 ns at SS), and a layout
  change can break it, as it did on release 1.2's development layouts.
- At the register files' view power the single row misses the top's 1.9%
  (VSS 2.21%) and the flat 2.4% (VSS 4.48%); a tile with such register files
  needs two rows. The `tool:` row was run again on release 1.3's layout
  with sign-off 1.6d, which still counts each register file at its view's
  power, and read 1.71% and 2.21%.
- The single row's flat margin at 1.5 mW is 0.03% of the supply (2.37%
  against 2.4% on VSS at `u_pair3`'s register file A), inside the 0.1% by
  which the model of a macro's current moves the figure. Every IR figure
  rests on the SRAMs' typical-only views and estimated power.
- The top keeps 4,263 hold buffers (5.18% of its cell area, 4,114 in
  release 1.2) and its hold slack at FF is +9.6 ps (+7.7 ps); they were
  not counted by endpoint. A third grid attempt for the single row (six M6
  sets over `u_pair3`) was built wrongly (its keepouts dropped the base M6
  straps) and not repeated.
- Across the five clock domains the strip's registers spread 57.3 ps at
  SS (47.4 ps at FF, 49.1 ps at SS in release 1.2); no target bounds the
  flat figure. The top's own tree spreads 36.3 ps at SS against 40 ps.
- Mutants 25, 29, 93, 97 and 105 of sign-off's top survive sign-off's
  bench (28 of 30 caught, 17 of 20 in control logic); a unit test kills
  each ([doc/mutants.rst](doc/mutants.rst)).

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
  testbench, the unit tests that kill them, the mutants of the clock
  gates' enables, and the seed-table faults with the test that finds them.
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
levels. On a fresh clone of commit `f081ce5` (release 1.3's design with
the seed test), with an empty home, all 17 passed in 1,401 s.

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
isolation conditions and the listed faults that once passed every test
(all 40 killed as listed, in 51 minutes on commit `f081ce5`, beside a CI
run).
