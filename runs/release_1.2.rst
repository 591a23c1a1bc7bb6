Release 1.2
===========

Release 1.2 mends three RTL defects of release 1.1.1, all in the top: a
thread's TLOAD and TSTORE on shared rows ran out of program order, a ring
read in flight at a reset of one domain could be answered with err 0 and
mixed bits, and the scratchpad banks were enabled and written during scan
shift. The commits from ``dc4d5d1`` to ``4fa6470`` give each cause, mend
and test. The flow, the grid and the constraints are release 1.1.1's, but
for the comment on the clk to ring_clk exceptions, and the crossing waiver
of the answer words in the top's sign-off configuration now describes the
mended crossing. The partition's RTL and layout are unchanged: its finished
DEF equals release 1.1.1's by md5. ``runs/main_after_1.1.1.rst`` gives the
development layouts before this run.

Runs
----

``make signoff`` ran end to end twice, each time from a fresh clone in a
new, empty build folder, with no commit taken into the clone while it ran.
``signoff run --release`` ran on each level in both workloads beside each
``make signoff``, each with its own ``--out``, started once ``make
signoff`` started its own runs of the same level.

- First run, a clone of ``10dff30`` under ``/var/cache``, from 01:04:47 to
  02:16:43 UTC on 2026-12-23 (4,316 s on 15 cores): every sign-off run and
  every release run passed, but ``make signoff`` ended with status 2,
  because ``make flat-ir`` and ``make flat-ir-single`` stopped with
  ``ModuleNotFoundError: No module named 'scipy'``. This machine had been
  replaced and lacked SciPy, which the README lists as needed. After
  ``python3 -m pip install scipy`` both ran in the same clone and passed.
  In this clone, outside the project's parent folder, sign-off found no
  lock to compare, so ``lock`` read not applicable in every run.
- Second run, the release run, a clone of ``d1c6abe``, from
  02:21:17 to 03:34:14 UTC (4,377 s): ``make signoff`` ended with
  status 0. ``d1c6abe`` differs from ``10dff30`` in documents,
  the mutant list and the reason text of ``signoff/pending`` only.

Both runs gave the same finished DEF of each level by md5, and the same
layouts as the development build on which the top's record was written
(``10dff30``). The figures below are the release run's.

Verdicts
--------

.. code-block:: text

   build/signoff/vpu_pair.log:          SIGNOFF PASS vpu_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   build/signoff/vpu_pair_shift.log:    SIGNOFF PASS vpu_pair_shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   build/signoff/conure_vpu.log:        SIGNOFF PASS conure_vpu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   build/signoff/conure_vpu_shift.log:  SIGNOFF PASS conure_vpu_shift: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   build/signoff/conure_vpu_single.log: OPEN  ir  1 of 2 items passed
           fail drop/VSS: 2.2054 % (at most 1.9), 13.9 mV at u_pair3 (432.473, 34.909) [open: tool: ...]
   --release, vpu_pair:                 SIGNOFF PASS vpu_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   --release, vpu_pair_shift:           SIGNOFF PASS vpu_pair_shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   --release, conure_vpu:               SIGNOFF PASS conure_vpu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   --release, conure_vpu_shift:         SIGNOFF PASS conure_vpu_shift: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not applicable in every run: ``frozen``, ``antenna``, ``rebuilt`` and
``faults``, and ``levels`` in the partition's runs. The single bump row is
the listed ``tool:`` row (1.74% on VDD, 2.21% on VSS at ``u_pair3``
against 1.9%).

The project's checks on the release layouts (``make signoff``'s own):

.. code-block:: text

   64 passed, 0 failed                        (shift simulation, 40 chains)
   20 passed, 0 failed                        (four-state reset check, 3 + 17)
   flat_timing: func    SS setup     7.2 ps (tns 0.0), hold   25.9 ps (tns 0.0)
   flat_timing: func    FF setup   284.9 ps (tns 0.0), hold    8.1 ps (tns 0.0)
   flat_timing: shift   FF setup   576.4 ps (tns 0.0), hold    8.1 ps (tns 0.0)
   flat_timing: capture FF setup   576.4 ps (tns 0.0), hold    8.1 ps (tns 0.0)
   flat_timing: func SS clock skew of clk strip    15943 registers, latency 403.9 to 453.1 ps, skew 49.1 ps
   flat_timing: func FF clock skew of clk strip    15943 registers, latency 212.6 to 260.0 ps, skew 47.3 ps
   flat_ir: func: PASS, worst 1.938 % of 0.63 V against 2.4 %   (VDD 1.797 %)
   flat_ir: shift: PASS, worst 0.580 % of 0.63 V against 2.4 %  (VSS 0.493 %)
   flat_ir: single: FAIL, worst 4.482 % of 0.63 V against 2.4 % (single bump row: reported only, the exit status does not depend on it)
   flat_ir: single: PASS, worst 2.369 % of 0.63 V against 2.4 %  (make flat-ir-single, 1.5 mW a register file; VDD 2.123 %)
   targets: utilization, target 54% within 4 points, measured 56.6%, pass
   targets: clock skew clk SS, target at most 30 ps, measured 20.1 ps over 2171 registers, pass
   targets: clock skew clk FF, target at most 30 ps, measured 24.5 ps over 2171 registers, pass
   targets: 0 missed                          (partition)
   targets: channel between u_pair0 and u_pair1, target at most 12.0 um, measured 10.04 um, pass
   targets: SLVT share of cells, target at most 35%, measured 1.6% (574 of 36024), pass
   targets: hold-buffer area, target under 10% of cell area, measured 5.03% (4114 cells, 273.0 of 5430.0 um2), pass
   targets: clock skew top SS, target at most 40 ps, measured 31.4 ps over 7252 registers, pass
   targets: clock skew top FF, target at most 40 ps, measured 21.7 ps over 7252 registers, pass
   targets: insertion delay of the five domains SS, target means within 100 ps, measured 24.1 ps apart, pass
   targets: 0 missed                          (top)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1.1
     - Release 1.2
   * - Setup at SS, hold at FF, top
     - +72.2 ps, +10.3 ps
     - +77.7 ps, +7.7 ps
   * - Setup at SS, hold at FF, partition
     - +20.3 ps, +11.1 ps
     - +20.3 ps, +11.1 ps
   * - Flat timing, func setup at SS, hold at FF
     - +7.2 ps, +8.9 ps
     - +7.2 ps, +8.1 ps
   * - Flat timing, shift and capture hold at FF
     - +10.7 ps
     - +8.1 ps
   * - Power, whole unit, func / shift
     - 81.20 / 22.01 mW
     - 81.25 / 21.95 mW
   * - Power, partition, func / shift
     - 17.32 / 2.88 mW
     - 17.32 / 2.88 mW
   * - IR, top, two rows, func / shift (1.9%)
     - 0.81% / 0.92%, 0.42% / 0.38%
     - 0.80% / 0.91%, 0.42% / 0.36%
   * - IR, top, one row (1.9%, ``tool:`` row)
     - 1.73% / 2.20%
     - 1.74% / 2.21%
   * - IR, flat, two rows, func / shift (2.4%)
     - 1.80% / 1.94%, 0.68% / 0.62%
     - 1.80% / 1.94%, 0.58% / 0.49%
   * - IR, flat, one row, 1.5 mW a register file (2.4%)
     - 2.09% / 2.37%
     - 2.12% / 2.37%
   * - Synthesized cells, top
     - 22,562
     - 22,983
   * - Cell area, top
     - 5,369.9 um2
     - 5,430.0 um2
   * - Placed cells, top
     - 35,222
     - 36,024
   * - Hold buffers, top
     - 3,370 (4.29% of cell area)
     - 4,114 (5.03%)
   * - Top tree skew, SS / FF (40 ps)
     - 39.0 / 28.5 ps
     - 31.4 / 21.7 ps
   * - Flat clock spread of the strip, SS / FF (no target)
     - 62.7 / 56.7 ps
     - 49.1 / 47.3 ps

The top's hold buffers grew by 744 cells and its hold slack at FF fell to
+7.7 ps. Neither was counted by endpoint. The flat hold in shift and
capture reads +8.1 ps at FF.
