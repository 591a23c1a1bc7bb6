Release 1.0.1
=============

``make signoff`` ran end to end from a fresh clone of commit ``8b4c92b`` in a
new, empty build folder, and no commit was taken into the clone while it
ran: both levels from synthesis to GDS and the hand-off, the whole sign-off
of each level in each power workload, the top's IR with a single bump row,
the project's own checks (shift simulation, four-state reset check, flat
timing, flat IR, targets) and the hand-off reports. It started at 06:59 UTC
on 2026-12-21 and ended with status 0 after 86 minutes (5,188 s) on 15
cores. Every IR include that the run wrote again from its own layouts
equalled the committed one, and the clone had no change afterwards.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Power
     - IR drop VDD / VSS (limit)
     - Setup at SS, hold at FF
   * - ``vpu_pair``
     - ``SIGNOFF PASS``, 29 passed
     - 18.69 mW
     - 0.394% / 0.379% (0.5%)
     - +32.0 ps, +10.8 ps
   * - ``vpu_pair_shift``
     - ``SIGNOFF PASS``, 29 passed
     - 2.97 mW
     - 0.027% / 0.025% (0.5%)
     - +32.0 ps, +10.8 ps
   * - ``conure_vpu``
     - ``SIGNOFF PASS``, 30 passed
     - 91.7 mW
     - 1.089% / 1.008% (1.9%)
     - +38.4 ps, +6.2 ps
   * - ``conure_vpu_shift``
     - ``SIGNOFF PASS``, 30 passed
     - 22.8 mW
     - 0.434% / 0.399% (1.9%)
     - +38.4 ps, +6.2 ps
   * - ``conure_vpu_single`` (power and IR only)
     - ``ir`` open, listed in ``signoff/pending``
     - 91.7 mW
     - 1.852% / 2.468% (1.9%)
     -

Then ``signoff run --release`` ran on each level in both workloads, each
with its own ``--out``, in the same clone and build, the four side by side
(62 minutes, 3,715 s). All four ended ``SIGNOFF PASS``: ``vpu_pair`` and
``vpu_pair_shift`` with 29 checks passed, ``conure_vpu`` and
``conure_vpu_shift`` with 30. The whole release took 148 minutes (8,903 s).

A first release clone of commit ``8a18e0d`` was stopped after its
partition runs had passed, because a development run of the top had shown
that the top's synthesis (24,263 cells, 454 excepted endpoints) had moved
outside the recorded 24,940 and 490. Those figures were written again with
``signoff run --only size,exceptions --record`` for ``conure_vpu`` and
``conure_vpu_shift`` and committed in ``8b4c92b`` before this run began.

Not applicable in every run: ``frozen``, ``antenna``, ``rebuilt`` and
``faults``, and ``levels`` in the partition's runs.

The project's checks on the release layouts:

.. code-block:: text

   64 passed, 0 failed                        (shift simulation, 40 chains)
   20 passed, 0 failed                        (four-state reset check)
   flat_timing: func    SS setup    19.1 ps (tns 0.0), hold   23.6 ps (tns 0.0)
   flat_timing: func    FF setup   280.5 ps (tns 0.0), hold    1.9 ps (tns 0.0)
   flat_timing: shift   FF setup   565.8 ps (tns 0.0), hold    5.4 ps (tns 0.0)
   flat_timing: capture FF setup   565.8 ps (tns 0.0), hold    5.4 ps (tns 0.0)
   flat_timing: func SS clock skew of clk strip    15940 registers, latency 402.0 to 457.4 ps, skew 55.4 ps
   flat_timing: func FF clock skew of clk strip    15940 registers, latency 205.1 to 251.4 ps, skew 46.4 ps
   flat_ir: func: PASS, worst 2.045 % of 0.63 V against 2.4 %
   flat_ir: shift: PASS, worst 0.574 % of 0.63 V against 2.4 %
   flat_ir: single: FAIL, worst 5.288 % of 0.63 V against 2.4 % (single bump row: reported only, ...)
   targets: clock skew clk SS, target at most 30 ps, measured 28.3 ps over 2171 registers, pass
   targets: clock skew top SS, target at most 40 ps, measured 29.1 ps over 7249 registers, pass
   targets: 0 missed                          (each level)
   listed_misses: pass conure_vpu_single: 2 checks ran, 1 failed, all listed

Flat IR, worst drop of each rail at its worst two-row alignment, beside the
sum of the two levels' sign-off figures for the same case:

.. list-table::
   :header-rows: 1

   * - Case
     - Rail
     - Flat (%)
     - Where
     - Sign-off sum (%)
   * - func
     - VDD
     - 1.859
     - ``u_pair1/u_rf_a.u_mem``, M4
     - 1.089 + 0.394 = 1.483
   * - func
     - VSS
     - 2.045
     - ``u_pair0/u_rf_a.u_mem``, M4
     - 1.008 + 0.379 = 1.387
   * - shift
     - VDD
     - 0.574
     - top, west column, M1
     - 0.434 + 0.027 = 0.461
   * - shift
     - VSS
     - 0.523
     - top, west column, M1
     - 0.399 + 0.025 = 0.423
   * - single row, func
     - VDD
     - 3.950
     - ``u_pair0/u_rf_a.u_mem``
     - 1.852 + 0.394 = 2.245
   * - single row, func
     - VSS
     - 5.288
     - ``u_pair3/u_rf_a.u_mem``
     - 2.468 + 0.379 = 2.847

On the same layouts, after the run: ``make handoff-check`` passed every
check at both levels, the outline included (each GDS cell's bounding box
equals its LEF outline); ``make flat-ir-bad`` failed as it must (24,186
floating shapes); ``make shift-rate`` counted 375 ``clk`` edges and 90, 90,
89 and 89 at the four partitions in the shift window; and the flat analysis
with the register files clocked at every shift pulse read 0.826% (VDD) and
0.820% (VSS), and 1.899% and 2.121% in func with each macro's current tied
as sign-off ties it.
