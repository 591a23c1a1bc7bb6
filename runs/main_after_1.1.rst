Sign-off of main after release 1.1
==================================

Main after release 1.1 changes the flow only: the partition's clock stage
speeds up each gated branch by its gate's and buffer's masters (commit
``2961677``), a reroute stage follows the last ECO, and the top's final ECO
round repairs at FF as well as SS (``9f81a94``). The RTL, the constraints
and the grid are release 1.1's. These are development runs, not a release
run; ``runs/clock_tree_skew.rst`` gives the reasons and the attempts.

Runs
----

- Partition: ``make signoff`` from a fresh clone of ``2961677`` into an
  empty build folder, started 2026-12-21 23:49:41 UTC; its two partition
  runs ended by 00:36 UTC. ``signoff run --release`` ran beside them: the
  shift run passed, the func run stopped with a sign-off error because it
  was also given ``--record``. The clone's top layout came from before the
  top's last fix, so its top runs were stopped.
- Partition record: ``signoff run --record`` in func and shift on the
  development build of ``9f81a94``, whose partition DEF, GDS and netlist
  equal the clone's by md5.
- Top: the development build of ``9f81a94``, with the partition's power
  taken into the top's IR includes from the clone's partition runs; func
  with ``--record``, shift, and the single bump row (power and IR only),
  started 00:36 UTC, ended by 02:02 UTC.
- Project checks on the development build of ``9f81a94``: ``make targets
  flat-timing scan-sim xsim flat-ir flat-ir-single``.

Verdicts
--------

.. code-block:: text

   clone of 2961677, make signoff:
   SIGNOFF PASS vpu_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vpu_pair_shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   clone of 2961677, signoff run --release:
   SIGNOFF PASS vpu_pair_shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
   development build of 9f81a94:
   SIGNOFF PASS vpu_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vpu_pair_shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS conure_vpu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL conure_vpu_shift (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
   FAIL  record       15 of 18 items passed, 0 s
           fail cell_area_um2: 5369.9, recorded as 5561.2 (within 111)
           fail excepted_endpoints: 328, recorded as 330 (within 0.02)
           fail synth_cells: 22562, recorded as 23222 (within 464)
   OPEN  ir (conure_vpu_single): drop/VDD 1.726 % (at most 1.9); drop/VSS 2.2046 % (at most 1.9), 13.9 mV at u_pair3 [open: tool: ...]

The shift run of the top fails only its record: the top was synthesized
again on the new partition views, and the three figures above belong to
the shift workload's rows of ``runs/signoff.csv``, which the func run's
``--record`` does not write. The single bump row is the listed ``tool:``
row, tried again with sign-off 1.6d.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Power
     - IR drop VDD / VSS (limit)
     - Setup at SS, hold at FF
   * - ``vpu_pair``
     - 17.32 mW
     - 0.40% / 0.38% (0.5%)
     - +20.3 ps, +11.1 ps
   * - ``vpu_pair_shift``
     - 2.88 mW
     - 0.04% / 0.03% (0.5%)
     - +20.3 ps, +11.1 ps
   * - ``conure_vpu``
     - 81.20 mW
     - 0.81% / 0.92% (1.9%)
     - +72.2 ps, +10.3 ps
   * - ``conure_vpu_shift``
     - 22.01 mW
     - 0.42% / 0.38% (1.9%)
     - +72.2 ps, +10.3 ps
   * - ``conure_vpu_single``
     - 81.20 mW
     - 1.73% / 2.20% (1.9%)
     -

Project checks
--------------

.. code-block:: text

   64 passed, 0 failed                        (shift simulation, 40 chains)
   20 passed, 0 failed                        (four-state reset check)
   flat_timing: func    SS setup     7.2 ps (tns 0.0), hold   31.3 ps (tns 0.0)
   flat_timing: func    FF setup   283.0 ps (tns 0.0), hold    8.9 ps (tns 0.0)
   flat_timing: shift   FF setup   577.9 ps (tns 0.0), hold   10.7 ps (tns 0.0)
   flat_timing: capture FF setup   577.9 ps (tns 0.0), hold   10.7 ps (tns 0.0)
   flat_timing: func SS clock skew of clk strip    15940 registers, latency 396.0 to 458.6 ps, skew 62.7 ps
   flat_ir: func: PASS, worst 1.938 % of 0.63 V against 2.4 %
   flat_ir: shift: PASS, worst 0.677 % of 0.63 V against 2.4 %
   flat_ir: single: FAIL, worst 4.481 % of 0.63 V against 2.4 % (single bump row: reported only, ...)
   flat_ir: single: PASS, worst 2.368 % of 0.63 V against 2.4 %   (make flat-ir-single, 1.5 mW a register file)
   targets: utilization, target 54% within 4 points, measured 56.6%, pass
   targets: hold-buffer area, target under 10% of cell area, measured 1.41% (604 cells, 37.3 of 2644.1 um2), pass
   targets: clock skew clk SS, target at most 30 ps, measured 20.1 ps over 2171 registers, pass
   targets: clock skew clk FF, target at most 30 ps, measured 24.5 ps over 2171 registers, pass
   targets: hold-buffer area, target under 10% of cell area, measured 4.29% (3370 cells, 230.4 of 5369.9 um2), pass
   targets: clock skew top SS, target at most 40 ps, measured 39.0 ps over 7249 registers, pass
   targets: 0 missed (partition), 0 missed (top)

The layout pictures in ``runs/`` are still release 1.1's; main's layouts
differ from them in the partition's clock tree and the repairs that follow
it.

Shift record and release
------------------------

The shift workload's record was then renewed by ``signoff run
signoff/conure_vpu.toml -D power=shift --record -j 8`` on the same
development build (53 minutes):

.. code-block:: text

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS conure_vpu_shift: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Release 1.1.1 (``runs/release_1.1.1.rst``) is main's release run that these
runs led to, from a fresh clone of ``b251329``; its finished DEF of each
level equals this build's by md5, and the layout pictures in ``runs/`` are
now drawn from that clone's layouts.
