Release 1.0
===========

``make signoff`` ran end to end from a fresh clone of commit ``511e8cd`` in a
new, empty build folder: both levels from synthesis to GDS and the hand-off,
the whole sign-off of each level in each power workload, and the project's
netlist checks and hand-off reports. It took 90 minutes (5,416 s) on 15
cores, with other work beside it. While the top's runs were in progress the
clone was brought to commit ``7febcf9``, whose changes after ``511e8cd`` are
the recorded figures in ``runs/signoff.csv``, against which the ``record``
check compares the top's runs, the single-row configuration and its pending
row, and documents. No input of the flow and no other input of a sign-off
check changed, and every IR include that the run wrote again from its own
layouts equalled the committed one.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Power
     - IR drop VDD / VSS (limit)
     - Setup at SS, hold at FF
   * - ``vpu_pair``
     - ``SIGNOFF PASS``, 29 passed
     - 18.70 mW
     - 0.392% / 0.377% (0.5%)
     - +31.7 ps, +7.6 ps
   * - ``vpu_pair_shift``
     - ``SIGNOFF PASS``, 29 passed
     - 2.95 mW
     - 0.027% / 0.025% (0.5%)
     - +31.7 ps, +7.6 ps
   * - ``conure_vpu``
     - ``SIGNOFF PASS``, 30 passed
     - 91.8 mW
     - 1.007% / 1.046% (1.9%)
     - +41.3 ps, +6.2 ps
   * - ``conure_vpu_shift``
     - ``SIGNOFF PASS``, 30 passed
     - 22.8 mW
     - 0.441% / 0.418% (1.9%)
     - +41.3 ps, +6.2 ps

Not applicable in every run: ``frozen`` (nothing frozen), ``antenna`` (ASAP7
has no antenna rules), ``rebuilt`` (no committed view is listed) and
``faults`` (none listed); ``levels`` in the partition's runs (no hardened
block inside it).

The project's netlist checks on the release layouts:

.. code-block:: text

   64 passed, 0 failed                        (shift simulation, 40 chains)
   20 passed, 0 failed                        (four-state reset check)
   flat_timing: func    SS setup    23.1 ps (tns 0.0), hold   23.9 ps (tns 0.0)
   flat_timing: func    FF setup   263.6 ps (tns 0.0), hold    3.6 ps (tns 0.0)
   flat_timing: shift   FF setup   604.4 ps (tns 0.0), hold    6.6 ps (tns 0.0)
   targets: clock skew top SS, target at most 40 ps, measured 39.7 ps over 7249 registers, pass
   targets: clock skew clk SS, target at most 30 ps, measured 56.9 ps over 2171 registers, FAIL

``make signoff`` therefore ended with status 2: ``make targets`` fails on
the partition's tree skew at SS, the one listed miss of the project's own
checks (``signoff/pending``). Every sign-off run passed.

The hand-off check (``make handoff-check`` on the release's hand-off) passes
pins, obstructions, Liberty at SS, TT and FF against the netlists, each SDC
in a fresh timing session with no warning, and the chain definitions. It
fails the outline of both levels: the GDS reaches 23 nm past the abstract's
south and north edges (the M5 supply straps 9 nm, their via enclosures 23
nm, the kit cells' wells about 6 nm). The integration notes state the
clearance.

.. code-block:: text

   check_handoff: FAIL vpu_pair outline: 17 problems
       LEF outline (0,0;70.47,83.97) against the GDS bounding box (0,-0.023;70.47,83.993)
   check_handoff: FAIL conure_vpu outline: 19 problems
       LEF outline (0,0;467.64,83.97) against the GDS bounding box (0,-0.023;467.64,83.993)
   check_handoff: 2 checks failed: vpu_pair outline, conure_vpu outline

Release bars
------------

``signoff run --release`` then ran on each level from the same clone, at
commit ``d6aab91`` (records and the flow check's shift-mode note added; no
sign-off input changed), each in its own folder:

.. code-block:: text

   SIGNOFF PASS vpu_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS conure_vpu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The shift workload's runs were not repeated under the release bars.
