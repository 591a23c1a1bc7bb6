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

The release run from a fresh clone is in progress.
