Release 1.1
===========

``make signoff`` ran end to end from a fresh clone of commit ``cc4d1f6`` in
a new, empty build folder, and no commit was taken into the clone while it
ran. ``signoff run --release`` ran on each level in both workloads, each
with its own ``--out``, in the same clone and build, started beside ``make
signoff``'s own runs of the same level (the partition's once the flow had
ended, the top's once the partition's runs had ended). The run started at
17:36:55 UTC on 2026-12-21 and every part of it ended at 20:03:37 UTC
(8,802 s on 15 cores). The clone had no change afterwards: every IR include
that the run wrote again from its own layouts equalled the committed one.

Every sign-off run passed, and so did every release run. ``make signoff``
ended with status 2, because one project target missed: the partition's
clock tree spreads 32.0 ps at SS against the plan's 30 ps (28.3 ps in
release 1.0.1; 23.6 ps at FF). Every other project check passed.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Power
     - IR drop VDD / VSS (limit)
     - Setup at SS, hold at FF
   * - ``vpu_pair``
     - ``SIGNOFF PASS``, 29 passed
     - 17.29 mW
     - 0.39% / 0.38% (0.5%)
     - +16.6 ps, +10.2 ps
   * - ``vpu_pair_shift``
     - ``SIGNOFF PASS``, 29 passed
     - 2.88 mW
     - 0.03% / 0.03% (0.5%)
     - +16.6 ps, +10.2 ps
   * - ``conure_vpu``
     - ``SIGNOFF PASS``, 30 passed
     - 81.25 mW
     - 0.79% / 0.94% (1.9%)
     - +57.0 ps, +9.0 ps
   * - ``conure_vpu_shift``
     - ``SIGNOFF PASS``, 30 passed
     - 22.11 mW
     - 0.45% / 0.38% (1.9%)
     - +57.0 ps, +9.0 ps
   * - ``conure_vpu_single`` (power and IR only)
     - ``ir`` open, listed in ``signoff/pending`` as a ``tool:`` row
     - 81.25 mW
     - 1.73% / 2.20% (1.9%)
     -
   * - ``vpu_pair``, ``vpu_pair_shift`` with ``--release``
     - ``SIGNOFF PASS``, 29 passed each
     - 17.29 / 2.88 mW
     - as above
     - as above
   * - ``conure_vpu``, ``conure_vpu_shift`` with ``--release``
     - ``SIGNOFF PASS``, 30 passed each
     - 81.25 / 22.11 mW
     - as above
     - as above

Not applicable in every run: ``frozen``, ``antenna``, ``rebuilt`` and
``faults``, and ``levels`` in the partition's runs. The recorded figures
(``runs/signoff.csv``) were met within 2% by every run. Synthesis gave
17,738 and 23,222 cells; the placed layouts hold 19,823 cells a partition
and 38,427 in the top (117,719 in all), with 330 excepted endpoints in the
top.

The project's checks on the release layouts:

.. code-block:: text

   64 passed, 0 failed                        (shift simulation, 40 chains)
   20 passed, 0 failed                        (four-state reset check)
   flat_timing: func    SS setup    10.0 ps (tns 0.0), hold   28.7 ps (tns 0.0)
   flat_timing: func    FF setup   273.7 ps (tns 0.0), hold    8.8 ps (tns 0.0)
   flat_timing: shift   FF setup   534.3 ps (tns 0.0), hold    8.5 ps (tns 0.0)
   flat_timing: capture FF setup   534.3 ps (tns 0.0), hold    8.5 ps (tns 0.0)
   flat_timing: func SS clock skew of clk strip    15940 registers, latency 398.0 to 467.8 ps, skew 69.8 ps
   flat_timing: func FF clock skew of clk strip    15940 registers, latency 209.6 to 258.9 ps, skew 49.3 ps
   flat_ir: func: PASS, worst 1.947 % of 0.63 V against 2.4 %
   flat_ir: shift: PASS, worst 0.741 % of 0.63 V against 2.4 %
   flat_ir: single: FAIL, worst 4.469 % of 0.63 V against 2.4 % (single bump row: reported only, ...)
   flat_ir: single: PASS, worst 2.363 % of 0.63 V against 2.4 %   (make flat-ir-single, 1.5 mW a register file)
   targets: utilization, target 54% within 4 points, measured 56.3%, pass
   targets: hold-buffer area, target under 10% of cell area, measured 1.64% (692 cells, 43.1 of 2627.4 um2), pass
   targets: clock skew clk SS, target at most 30 ps, measured 32.0 ps over 2171 registers, FAIL
   targets: clock skew clk FF, target at most 30 ps, measured 23.6 ps over 2171 registers, pass
   targets: hold-buffer area, target under 10% of cell area, measured 5.17% (4329 cells, 287.7 of 5561.2 um2), pass
   targets: clock skew top SS, target at most 40 ps, measured 33.6 ps over 7249 registers, pass
   targets: 1 missed (partition), 0 missed (top)

The partition's tree skew grew with the eleven new clock gates of the
partition, whose gated branches the tree builder balances coarsely; it was
not tuned again. The flat two-row shift drop rose from 0.57% and 0.52% to
0.74% and 0.63%, worst at repair buffers in the top's west column. The
single-row flat case at the views' power is reported only, as before.
