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

**Status: not signed off.** Both levels are routed and streamed to GDS, and
the first whole sign-off runs have been made; the failing checks are listed
in `signoff/pending` and below. Layout figures come from the flow and RTL of commit `085298f`, and sign-off figures from the configuration of commit `c5ebbf5`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, partition | 1.176 ns at SS, 35 ps setup uncertainty | setup +18.6 ps, hold +10.8 ps (all modes, SS/TT/FF) | sign-off, `vpu_pair` |
| Clock, top | 1.176 ns at SS | setup -597 ps in `func` at SS (a scan input into a ring register), hold +4.4 ps; 52 of 54 slack items pass | sign-off, `conure_vpu` |
| Sustained rate | 1000 FMA per 1000 cycles | 1000 | bench `+test=workload` |
| Placed cells | about 129,000 (28,000 per partition, 17,000 top) | 4 x 20,330 + 39,957 = 121,277 | sign-off placement |
| Synthesized cells, partition / top | 28,000 / 17,000 (bounds 56,000 / 34,000) | 18,039 / 24,307 | synthesis |
| SRAMs | 14 | 14 (3 per partition, 2 in the top) | layout |
| Partition utilization | 54% | 57.7% | sign-off placement |
| Channels between partitions | at most 12 um | 10.0 um | `make targets` |
| SLVT share | at most 35% of cells | 6.7% partition, 1.7% top | `make targets` |
| Hold-buffer area | under 10% of cell area | 1.5% partition, 6.6% top | `make targets` |
| Static IR, partition (its share) | 0.6% | 0.99% VDD, 1.00% VSS | sign-off ir, `func` |
| Static IR, top (its share) | 1.8% | 20% VDD, 26% VSS (trial on the layout before the M9 change) | `runs/ir_first.rst` |
| Scan chains | 40, within 2% per phase | 40, 0.4% | `make chain-defs`, `make scan-sim` |
| Shift simulation through every chain | passes | 64 passed, 0 failed | `make scan-sim` |
| Testbench, coverage, mutants | pass | pass at both levels | sign-off function |

## What is closed and what is open

Closed: the specification, reference model and testbench (ten runs, coverage
and mutants pass at both levels); RTL of both levels at full size; the flow
from synthesis to GDS for both levels; the partition's setup and hold in every
mode at SS, TT and FF after extraction; the chain and phase definitions and
the shift and capture simulation through all 40 chains on the finished
netlists; CI (12 steps, 11 minutes on a fresh clone of commit `79b4b18`,
with the placed partition proved equal to its RTL).

Open, with figures in `signoff/pending` and `runs/`:

- Partition: static IR (0.99% against its 0.6% share), 52 M4 width markers
  in DRC, 74 pins over the 320 ps slew limit at SS and no input buffer on
  `scan_en`, and the recorded figures.
- Top: register crossings not yet listed for the sign-off's crossing check,
  shorts and router markers where ports were placed on power straps and at
  the pin edge of one scratchpad bank, slew at SS and unbuffered ports, a
  func setup miss of 597 ps from a scan input into the ring node (the hold
  repair for test modes padded that path), the four-state shift run on the
  final netlist (a bench fix has landed since, not yet rerun), and static
  IR far over its share (see below).
- Flat timing across the hierarchy shows a hold miss of 240 ps at SS in
  `shift` and `capture` from `scan_in` into the ring node's registers, which
  the ring clock mux clocks late in test modes.
- Static IR of the top is 20% to 26% against its 1.8% share. The strip is
  fed from a single bump row at 50 um pitch, with each rail's strip end 99
  um from its nearest bump; trials with a denser M8 and a bump of each rail
  every 50 um still gave 3.5% (`runs/ir_first.rst`). The grid alone cannot
  meet the share, and the bump plan or the split of the limit between the
  levels needs a decision. The M9 grid now has a strap of each net under
  every possible pad position, and the routed top in these figures predates
  that change.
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
`bash tests/run_bench.sh` runs the testbench alone.
