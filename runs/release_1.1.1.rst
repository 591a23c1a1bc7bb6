Release 1.1.1
=============

``make signoff`` ran end to end from a fresh clone of commit ``b251329`` in
a new, empty build folder, and no commit was taken into the clone while it
ran. ``signoff run --release`` ran on each level in both workloads, each
with its own ``--out``, in the same clone and build, started beside ``make
signoff``'s own runs of the same level (the partition's once its flow had
ended, the top's once ``make signoff`` started the top's runs). The run
started at 04:05:18 UTC on 2026-12-22 and every part of it ended at
07:14:52 UTC (11,374 s on 15 cores, with up to five sign-off runs side by
side). ``make pictures`` and ``make images`` then drew the layout pictures
in ``runs/`` from the clone's layouts. The clone had no other change
afterwards: every IR include that the run wrote again from its own layouts
equalled the committed one.

Release 1.1.1 is release 1.1's RTL, constraints and grid with main's flow:
the partition's clock stage speeds up each gated branch by its gate's and
buffer's masters, a reroute stage follows the last ECO, and the top's final
ECO round repairs at FF as well as SS (``runs/main_after_1.1.rst``,
``runs/clock_tree_skew.rst``). Its finished DEF of each level equals the
development build's of ``9f81a94`` by md5, so the records written on that
build were met by this run.

Every sign-off run passed, and so did every release run. ``make signoff``
ended with status 0: every project check and target passed.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Power
     - IR drop VDD / VSS (limit)
     - Setup at SS, hold at FF
   * - ``vpu_pair``
     - ``SIGNOFF PASS``, 29 passed
     - 17.32 mW
     - 0.40% / 0.38% (0.5%)
     - +20.3 ps, +11.1 ps
   * - ``vpu_pair_shift``
     - ``SIGNOFF PASS``, 29 passed
     - 2.88 mW
     - 0.04% / 0.03% (0.5%)
     - +20.3 ps, +11.1 ps
   * - ``conure_vpu``
     - ``SIGNOFF PASS``, 30 passed
     - 81.20 mW
     - 0.81% / 0.92% (1.9%)
     - +72.2 ps, +10.3 ps
   * - ``conure_vpu_shift``
     - ``SIGNOFF PASS``, 30 passed
     - 22.01 mW
     - 0.42% / 0.38% (1.9%)
     - +72.2 ps, +10.3 ps
   * - ``conure_vpu_single`` (power and IR only)
     - ``ir`` open, listed in ``signoff/pending`` as a ``tool:`` row
     - 81.20 mW
     - 1.73% / 2.20% (1.9%)
     -
   * - ``vpu_pair``, ``vpu_pair_shift`` with ``--release``
     - ``SIGNOFF PASS``, 29 passed each
     - 17.32 / 2.88 mW
     - as above
     - as above
   * - ``conure_vpu``, ``conure_vpu_shift`` with ``--release``
     - ``SIGNOFF PASS``, 30 passed each
     - 81.20 / 22.01 mW
     - as above
     - as above

Not applicable in every run: ``frozen``, ``antenna``, ``rebuilt`` and
``faults``, and ``levels`` in the partition's runs. The recorded figures
(``runs/signoff.csv``) were met within 2% by every run. Synthesis gave
17,738 and 22,562 cells; the cell area is 2,644.1 um2 a partition and
5,369.9 um2 in the top, with 328 excepted endpoints in the top. The
``tool:`` row's reason in ``signoff/pending`` quotes release 1.1's flat
single-row figures at 1.5 mW a register file (2.17% and 2.36%); this run
reads 2.09% and 2.37%, below.

Verdict lines, as printed:

.. code-block:: text

   build/signoff/vpu_pair.log:          SIGNOFF PASS vpu_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   build/signoff/vpu_pair_shift.log:    SIGNOFF PASS vpu_pair_shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   build/signoff/conure_vpu.log:        SIGNOFF PASS conure_vpu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   build/signoff/conure_vpu_shift.log:  SIGNOFF PASS conure_vpu_shift: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   build/signoff/conure_vpu_single.log: OPEN  ir  1 of 2 items passed
           fail drop/VSS: 2.2046 % (at most 1.9), 13.9 mV at u_pair3 (432.473, 34.909) [open: tool: ...]
   build/release/vpu_pair.log:          SIGNOFF PASS vpu_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   build/release/vpu_pair_shift.log:    SIGNOFF PASS vpu_pair_shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   build/release/conure_vpu.log:        SIGNOFF PASS conure_vpu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   build/release/conure_vpu_shift.log:  SIGNOFF PASS conure_vpu_shift: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's checks on the release layouts (``make signoff``'s own):

.. code-block:: text

   64 passed, 0 failed                        (shift simulation, 40 chains)
   20 passed, 0 failed                        (four-state reset check)
   flat_timing: func    SS setup     7.2 ps (tns 0.0), hold   31.3 ps (tns 0.0)
   flat_timing: func    FF setup   283.0 ps (tns 0.0), hold    8.9 ps (tns 0.0)
   flat_timing: shift   FF setup   577.9 ps (tns 0.0), hold   10.7 ps (tns 0.0)
   flat_timing: capture FF setup   577.9 ps (tns 0.0), hold   10.7 ps (tns 0.0)
   flat_timing: func SS clock skew of clk strip    15940 registers, latency 396.0 to 458.6 ps, skew 62.7 ps
   flat_timing: func FF clock skew of clk strip    15940 registers, latency 201.7 to 258.4 ps, skew 56.7 ps
   flat_ir: func VDD 1.797 %, VSS 1.938 % of 0.63 V against 2.4 %
   flat_ir: shift VDD 0.677 %, VSS 0.616 % of 0.63 V against 2.4 %
   flat_ir: single: FAIL, worst 4.481 % of 0.63 V against 2.4 % (single bump row: reported only, the exit status does not depend on it)
   flat_ir: single VDD 2.090 %, VSS 2.368 %: PASS against 2.4 %    (make flat-ir-single, 1.5 mW a register file)
   targets: utilization, target 54% within 4 points, measured 56.6%, pass
   targets: SLVT share of cells, target at most 35%, measured 7.6% (1506 of 19838), pass
   targets: hold-buffer area, target under 10% of cell area, measured 1.41% (604 cells, 37.3 of 2644.1 um2), pass
   targets: clock skew clk SS, target at most 30 ps, measured 20.1 ps over 2171 registers, pass
   targets: clock skew clk FF, target at most 30 ps, measured 24.5 ps over 2171 registers, pass
   targets: 0 missed                          (partition)
   targets: channel between u_pair0 and u_pair1, target at most 12.0 um, measured 10.04 um, pass
   targets: SLVT share of cells, target at most 35%, measured 1.4% (486 of 35222), pass
   targets: hold-buffer area, target under 10% of cell area, measured 4.29% (3370 cells, 230.4 of 5369.9 um2), pass
   targets: clock skew top SS, target at most 40 ps, measured 39.0 ps over 7249 registers, pass
   targets: clock skew top FF, target at most 40 ps, measured 28.5 ps over 7249 registers, pass
   targets: insertion delay of the five domains SS, target means within 100 ps, measured 29.2 ps apart, pass
   targets: 0 missed                          (top)

The single-row flat case at the views' power (4.48% on VSS, at
``u_pair3``'s register file A) is reported only, as in every release. The
top's tree spreads 39.0 ps at SS, within its 40 ps by 1.0 ps; in release
1.1 it spread 33.6 ps, before the top was synthesized and repaired again on
the partition's new views.
