Release 1.3
===========

Release 1.3 mends one RTL defect of release 1.2, in the top: a thread's
TLOAD and TSTORE on one memory line could run out of program order. The
order kept since release 1.2 compared scratchpad rows only, so a fill
request could overtake an earlier TSTORE's store line to the same memory
line, and a store line could overtake an earlier TLOAD's fill request for
it. Commit ``431af20`` gives the cause, the mend and its test. The flow,
the grid and the constraints are release 1.2's. The partition's RTL is
unchanged, and its synthesis gave the same netlist, so its layout was not
run again.

The mend
--------

- A TLOAD waits in the sequencer's hand-off register while an earlier
  TSTORE of its thread has a memory line that the TLOAD fills not yet
  accepted on the store channel. The store engine compares the TLOAD's
  line range with its lines still to start, the line in its buffer and the
  line on its port, and the sequencer compares the two hand-off registers'
  line ranges as well as their rows.
- A TSTORE waits while an earlier TLOAD of its thread waits in the
  sequencer, and while the load engine owes its thread any line. This
  replaces the load engine's comparison by rows and by load tag.

``tests/unit/conure_vpu_memorder_tb.sv`` runs 39 programs on the whole top
with a memory that answers each fill request with the line as the store
lines accepted before the request left it: both cases of the defect,
partial overlaps in both orders, a range across line 2^26-1, a TLOAD with
lines not yet requested, the other thread's transfers in between, two
controls and 16 random programs. On release 1.2's RTL, 32 of 613 checks
failed (29 of 39 programs), in two states and 31 in four states. On this
RTL all pass in both. The top-level testbench passes 10 of 10 runs and the
workload still reaches 1000 FMA per 1000 cycles.

Development layouts
-------------------

The top was synthesized and laid out once on the mended RTL, on the
development build, and signed off in both workloads with ``--record``
beside the partition's runs of the unchanged partition.

.. code-block:: text

   SIGNOFF PASS vpu_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vpu_pair_shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS conure_vpu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS conure_vpu_shift: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   slew/func/SS | 0 pins over; worst u_pair0/uop_imm[1] 0.2388 ns (at most 0.2413)
   survivor 105 (control): rtl/vpu_store_engine.sv:280: 'buf_used && buf_thread == check_thread' inverted, in the logic of u_store.buffer_meet

The single bump row (power and IR only) read 1.71% on VDD and 2.21% on VSS
at ``u_pair3`` against 1.9%, the listed ``tool:`` row, tried again with
sign-off 1.6d: it still counts each register file at its view's power.

Mutant 105 is new in the draw and survives sign-off's testbench. The
memory-line order unit test kills it (597 passed, 16 failed), and
``tests/mutants/mutants.txt`` lists it as ``store_buffer_meet_inv``.

The slew at ``u_pair0``'s channel-side inputs passes with 2.5 ps to spare
at ``uop_imm[1]``. The margin is small, as on earlier layouts.

Release run
-----------

``make signoff`` ran end to end from a fresh clone of ``0bd3eb7`` in
``/work``, in a new, empty build folder, with no commit taken into the
clone while it ran, from 05:54:19 to 07:21:47 UTC on 2026-12-23 (5,248 s
on 15 cores), and ended with status 0. ``signoff run --release`` ran on
each level in both workloads beside it, each with its own ``--out``,
started once ``make signoff`` started its own runs of the same level. The
finished DEF of each level equals the development build's by md5, and the
partition's equals release 1.2's.

.. code-block:: text

   build/signoff/vpu_pair.log:          SIGNOFF PASS vpu_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   build/signoff/vpu_pair_shift.log:    SIGNOFF PASS vpu_pair_shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   build/signoff/conure_vpu.log:        SIGNOFF PASS conure_vpu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   build/signoff/conure_vpu_shift.log:  SIGNOFF PASS conure_vpu_shift: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   build/signoff/conure_vpu_single.log: OPEN  ir  1 of 2 items passed
           fail drop/VSS: 2.2059 % (at most 1.9), 13.9 mV at u_pair3 (432.473, 34.909) [open: tool: ...]
   --release, vpu_pair:                 SIGNOFF PASS vpu_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   --release, vpu_pair_shift:           SIGNOFF PASS vpu_pair_shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   --release, conure_vpu:               SIGNOFF PASS conure_vpu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   --release, conure_vpu_shift:         SIGNOFF PASS conure_vpu_shift: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's checks on the release layouts (``make signoff``'s own):

.. code-block:: text

   64 passed, 0 failed                        (shift simulation, 40 chains)
   20 passed, 0 failed                        (four-state reset check, 3 + 17)
   flat_timing: func    SS setup     7.2 ps (tns 0.0), hold   10.9 ps (tns 0.0)
   flat_timing: func    FF setup   280.2 ps (tns 0.0), hold    9.6 ps (tns 0.0)
   flat_timing: shift   FF setup   638.0 ps (tns 0.0), hold    9.6 ps (tns 0.0)
   flat_timing: capture FF setup   586.1 ps (tns 0.0), hold    9.6 ps (tns 0.0)
   flat_timing: func SS clock skew of clk strip    15943 registers, latency 401.4 to 458.6 ps, skew 57.3 ps
   flat_timing: func FF clock skew of clk strip    15943 registers, latency 212.3 to 259.7 ps, skew 47.4 ps
   flat_ir: func: PASS, worst 1.935 % of 0.63 V against 2.4 %   (VDD 1.797 %)
   flat_ir: shift: PASS, worst 0.621 % of 0.63 V against 2.4 %  (VSS 0.547 %)
   flat_ir: single: FAIL, worst 4.482 % of 0.63 V against 2.4 % (single bump row: reported only, the exit status does not depend on it)
   flat_ir: single: PASS, worst 2.369 % of 0.63 V against 2.4 %  (make flat-ir-single, 1.5 mW a register file; VDD 2.073 %)
   targets: utilization, target 54% within 4 points, measured 56.6%, pass
   targets: clock skew clk SS, target at most 30 ps, measured 20.1 ps over 2171 registers, pass
   targets: clock skew clk FF, target at most 30 ps, measured 24.5 ps over 2171 registers, pass
   targets: 0 missed                          (partition)
   targets: channel between u_pair0 and u_pair1, target at most 12.0 um, measured 10.04 um, pass
   targets: SLVT share of cells, target at most 35%, measured 1.4% (523 of 36642), pass
   targets: hold-buffer area, target under 10% of cell area, measured 5.18% (4263 cells, 285.2 of 5504.7 um2), pass
   targets: clock skew top SS, target at most 40 ps, measured 36.3 ps over 7252 registers, pass
   targets: clock skew top FF, target at most 40 ps, measured 24.3 ps over 7252 registers, pass
   targets: insertion delay of the five domains SS, target means within 100 ps, measured 25.2 ps apart, pass
   targets: 0 missed                          (top)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup at SS, hold at FF, top
     - +77.7 ps, +7.7 ps
     - +65.7 ps, +9.6 ps
   * - Setup at SS, hold at FF, partition
     - +20.3 ps, +11.1 ps
     - +20.3 ps, +11.1 ps
   * - Flat timing, func setup at SS, hold at FF
     - +7.2 ps, +8.1 ps
     - +7.2 ps, +9.6 ps
   * - Flat timing, shift and capture hold at FF
     - +8.1 ps
     - +9.6 ps
   * - Power, whole unit, func / shift
     - 81.25 / 21.95 mW
     - 81.21 / 21.94 mW
   * - Power, partition, func / shift
     - 17.32 / 2.88 mW
     - 17.32 / 2.88 mW
   * - IR, top, two rows, func / shift (1.9%)
     - 0.80% / 0.91%, 0.42% / 0.36%
     - 0.80% / 0.88%, 0.37% / 0.35%
   * - IR, top, one row (1.9%, ``tool:`` row)
     - 1.74% / 2.21%
     - 1.71% / 2.21%
   * - IR, flat, two rows, func / shift (2.4%)
     - 1.80% / 1.94%, 0.58% / 0.49%
     - 1.80% / 1.94%, 0.62% / 0.55%
   * - IR, flat, one row, 1.5 mW a register file (2.4%)
     - 2.12% / 2.37%
     - 2.07% / 2.37%
   * - Synthesized cells, top
     - 22,983
     - 23,265
   * - Cell area, top
     - 5,430.0 um2
     - 5,504.7 um2
   * - Placed cells, top
     - 36,024
     - 36,642
   * - Hold buffers, top
     - 4,114 (5.03% of cell area)
     - 4,263 (5.18%)
   * - Top tree skew, SS / FF (40 ps)
     - 31.4 / 21.7 ps
     - 36.3 / 24.3 ps
   * - Flat clock spread of the strip, SS / FF (no target)
     - 49.1 / 47.3 ps
     - 57.3 / 47.4 ps
   * - Mutants caught at the top, all / control
     - 28 of 30, 18 of 20
     - 28 of 30, 17 of 20

The top grew by 282 synthesized cells and 618 placed cells, and its setup
slack at SS fell by 12.0 ps. The top's tree skew rose to 36.3 ps against
40 ps, and the strip's flat spread to 57.3 ps, which no target bounds.
The hold buffers were not counted by endpoint.
