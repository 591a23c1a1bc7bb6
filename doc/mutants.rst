Mutant survivors
================

Sign-off inserts single-bit faults (mutants) into the RTL of each level and
runs the top-level testbench against each of them. That testbench sees only
the unit's ports, so a mutant survives it when all it changes is a clock, a
register load whose value nothing uses, or a path that the sequencer never
drives. Every survivor has a unit test that fails on it, or else a proof of
equivalence.

The unit tests reach inside the design. The partition unit test
(``tests/unit/run_pair.sh``) compares every clock of the partition's front
end with the micro-ops on its pins: the row and control data registers, the
unit data register, the A, B and C operand registers and the one-stage result
register of each lane, and the read and write clocks of the three register
files. It also checks that each register-file read port is enabled only for a
micro-op that reads that operand from it. The smoke test of the top
(``tests/unit/run_top_units.sh``) requires every gated clock of the top to
rise with ``clk``, and the ring domain's clock to follow ``ring_clk`` in
functional mode and the top's phase alone in test mode.

Sign-off results
----------------

The table gives sign-off's coverage and mutant checks of the current RTL,
for the partition from its own runs and for the top from a whole run of the
top on the RTL with the memory-line order of TLOAD and TSTORE. Both checks
pass at both levels. No mutant falls in the register-file clock
gates.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants caught, all modules
     - Mutants caught, control logic
     - Survivors
   * - ``vpu_pair``
     - 100 % (635 of 635)
     - 100 % (423 of 423)
     - 29 of 30, with 4 more proved equivalent
     - 20 of 20, with 4 more proved equivalent
     - 1
   * - ``conure_vpu``
     - 99.7 % (1663 of 1668)
     - 99.4 % (825 of 830)
     - 28 of 30, with 1 more proved equivalent
     - 17 of 20
     - 5

Survivors
---------

A test kills a mutant when it fails with the mutant's change applied to a
copy of the RTL and passes on the RTL itself. Mutated copies of the RTL are
not kept in the repository. None of the survivors needs a proof of
equivalence.

.. list-table::
   :header-rows: 1
   :widths: 10 30 20 40

   * - Mutant
     - Change
     - Outcome
     - Reason
   * - ``vpu_pair`` 12
     - ``is_alu`` stuck at 1 in ``need_c`` (``rtl/vpu_pair_ctrl.sv``), so
       every micro-op reads C from its register file and loads the C
       registers
     - Killed by the partition unit test (1720 passed, 6 failed)
     - Only power changes. The C operand clocks of both lanes rise for
       compares, stores and reductions (767 wrong cycles each), and the read
       port of ``u_rf_c`` is enabled for them (116 wrong cycles).
   * - ``conure_vpu`` 25
     - Row select of lane 1's A mux stuck at 0 (``u_pair0.u_mux_a1``)
     - Killed by the partition unit test (1714 passed, 12 failed)
     - The sequencer takes A from the row only for reductions, which do not
       read lane 1's A register, so the top level cannot show it. The
       partition accepts the row on A for every micro-op, and the unit test
       now takes A from the row for integer, FMA, DOT8, compare, store and
       reduction micro-ops.
   * - ``conure_vpu`` 29
     - ``test_mode`` stuck at 0 at the inverter of the ring clock mux, so
       ``ring_clk`` still reaches the ring domain in test mode, ORed with the
       top's phase
     - Killed by the smoke test (1 failed)
     - Functional mode is unchanged. The smoke test keeps ``ring_clk``
       running in test mode, and 10 of its 36 samples of the ring domain's
       clock were wrong.
   * - ``conure_vpu`` 93
     - ``fixed_load_b`` stuck at 1 in ``u_pair1.u_ctrl``
       (``rtl/vpu_pair_ctrl.sv``), so the fixed B register loads with every
       micro-op
     - Killed by the partition unit test (1800 passed, 4 failed)
     - Only power changes. The fixed B clock rises for micro-ops that take
       B from elsewhere, and nothing reads the register then.
   * - ``conure_vpu`` 97
     - The VPERM term of ``immediate_load`` stuck at 1 in ``u_pair1``
       (``rtl/vpu_pair.sv``), so the immediate register loads with every
       micro-op
     - Killed by the partition unit test (1802 passed, 2 failed)
     - Only power changes. The immediate pin clock rises for micro-ops that
       do not read the immediate.
   * - ``conure_vpu`` 105
     - ``buf_used && buf_thread == check_thread`` inverted in
       ``buffer_meet`` (``rtl/vpu_store_engine.sv``), so a TLOAD does not
       wait for a store line of its thread in the store engine's buffer
     - Killed by the memory-line order unit test
       (``tests/unit/conure_vpu_memorder_tb.sv``, 597 passed, 16 failed)
     - The top-level testbench does not catch it. The unit test gives a
       thread a TLOAD of a line that an earlier TSTORE of the thread holds in
       the buffer while the store channel is held off, and the TLOAD then
       reads the line's old data.

Power-saving loads
------------------

Sign-off proved the following partition mutants equivalent and replaced
them, because no output changes. Each of them makes a clock toggle when it
need not, and the partition unit test now fails on each.

.. list-table::
   :header-rows: 1
   :widths: 10 45 30 15

   * - Mutant
     - Change
     - Clock that toggles
     - Wrong cycles
   * - 0
     - ``uop_valid && (...)`` stuck at 1 in ``s2_issue``
     - ``u_ctrl.unit_data_clk``
     - 1061
   * - 6
     - Scan enable inverted at the SE pin of ``u_lane1.u_gate_unit`` (the
       copy changes both lanes)
     - Unit result clock of each lane
     - 1353
   * - 19
     - ``uop_sel_b == 3'd3`` stuck at 1 in ``row_load``
     - ``row_clk``
     - 1025
   * - 32
     - ``load_b`` stuck at 1
     - B operand clock of each lane
     - 1101
   * - 111
     - ``uop_valid && need_b`` stuck at 1 in ``load_b``
     - B operand clock of each lane
     - 1094

The write-back clocks and the clocks of the FMA and DOT8 pipelines are not
compared with the micro-ops.

Clock-gate enables and operand isolation
----------------------------------------

The gates and isolation ANDs added for power recovery change no output when
they open too often, and most of them change none when they open too
seldom in a run that does not exercise their case. ``tests/mutants/run_mutants.sh``
applies each mutant of ``tests/mutants/mutants.txt`` to a copy of the
checkout, runs its tests from the cheapest up (partition unit test, FMA unit
test, the top's unit and smoke tests, the top-level testbench) and compares
each outcome with the one the list expects. A mutant that does not apply,
or does not compile, counts as a difference. Each mutant opens a gate for
good, shuts it, or drops or swaps one term of its enable.

Run on the RTL of release 1.1, all 36 mutants were killed, each by the first
test in its list:

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Gates
     - Mutants
     - Killed by
   * - Partition: immediate and scalar pin registers, fixed values, unit
       and DOT8 isolation
     - 13
     - Partition unit test (gated clocks against the micro-ops, isolated
       inputs in every cycle)
   * - Partition: FMA held addend, three stages
     - 3
     - Partition unit test
   * - Top: fill beat, load and store commands, issue port and entries,
       reduction slots, queue and port, core registers, mask files,
       transfer registers, banks
     - 20
     - Smoke test, scratchpad, load engine and issue-queue unit tests

Seed tables
-----------

Each lane looks up its seeds in three constant tables (``rtl/vpu_seed.sv``):
128 reciprocal entries, 64 exponential entries and 64 logarithm entries. An
entry shows at the ports only for an operand whose fraction selects it, and
a reciprocal entry only where the result is normal. The operands of the
top-level testbench and the partition unit test select only some of the
entries, so a change of LOG[44] from 195 to 194 passed every test.

The seed test of the top (``tests/unit/conure_vpu_seed_tb.sv``, run by
``tests/unit/run_top_units.sh`` in two states and by the four-state runner)
gives every entry of the three tables to every lane, with operand B from a
row, from a register, from ``iss_scalar`` and from the immediate. It compares
each result word with the tables and rules of the interface specification
(Seeds) and then checks that every entry met every lane. On the current RTL
it passes 12,865 checks. Each of these changes, applied to a copy of the
RTL, makes it fail:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change in ``rtl/vpu_seed.sv``
     - Seed test
   * - LOG[44] 195 to 194 (``seed_log_entry44``)
     - 12,832 passed, 33 failed, in two states and in four
   * - LOG[0] 3 to 2
     - 12,558 passed, 307 failed
   * - LOG[31] 148 to 149
     - 12,832 passed, 33 failed
   * - LOG[63] 255 to 254
     - 12,665 passed, 200 failed
   * - EXP[0] 1 to 0
     - 12,541 passed, 324 failed
   * - EXP[20] 32 to 31
     - 12,831 passed, 34 failed, in two states and in four
   * - EXP[63] 127 to 126
     - 12,675 passed, 190 failed
   * - RCP[0] 127 to 126
     - 12,402 passed, 463 failed
   * - RCP[64] 42 to 43
     - 12,833 passed, 32 failed
   * - RCP[100] 15 to 16
     - 12,833 passed, 32 failed, in two states and in four
   * - RCP[126] 1 to 0
     - 12,792 passed, 73 failed
   * - RCP[127] 0 to 1
     - 12,672 passed, 193 failed

Only the changes listed were run. Any other value of an entry changes the
result word of every operand that selects it, so the test fails on it too;
this follows from the test's coverage check and was not run for each entry.
Every other test of ``tests/unit/run_top_units.sh`` passes with LOG[44] at
194. ``seed_log_entry44`` in ``tests/mutants/mutants.txt`` keeps that change
in the mutant run, where the top's unit tests kill it. On the current RTL the
whole list of 40 mutants ran with every outcome as listed.
