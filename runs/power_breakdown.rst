Power at the functional peak, by cause
======================================

The sign-off power runs of each level were broken down with ``make
power-breakdown`` (``scripts/power_breakdown.py``), which sums the instance
table of a run by kind and by unit. Combinational cells are counted to the
registers and macros that they feed, shared where they feed several. Each
macro clock pin is the run's transitions a second at that pin times the
1.345 pJ a transition that the macro's view states. The "before" runs are
sign-off runs of release 1.0.1's layouts, rebuilt from commit ``dff0b96``
(``signoff run ... --only power``, the same figures as the release: 18.692
and 2.975 mW for ``vpu_pair``, 91.736 and 22.783 mW for ``conure_vpu``).
The "after" runs are the development sign-off runs of release 1.1's
layouts. The top's total counts each partition at its own run's power and
each scratchpad bank at its view's power plus 1.5 mW, which the instance
table leaves out (3.0 mW for both).

What the workload fixes
-----------------------

Both threads stream FMAs with B from the scratchpad, so each partition
writes all three register-file copies every cycle and reads A and C, while
B's read port rests. The view charges 1.345 pJ for every clock transition,
so the port clocks alone are 10.95 mW of a partition's 11.42 mW of register
files. Every lane runs the FMA, whose registers and logic are the
partition's largest unit. Neither changes in this release.

.. code-block:: text

   u_rf_a.u_mem   rclk   1.701e+09 /s   2.287 mW of 4.770 mW
   u_rf_a.u_mem   wclk   1.701e+09 /s   2.287 mW of 4.770 mW
   u_rf_b.u_mem   rclk           0 /s   0.000 mW of 2.416 mW
   u_rf_b.u_mem   wclk   1.701e+09 /s   2.287 mW of 2.416 mW
   u_rf_c.u_mem   rclk   1.342e+09 /s   1.805 mW of 4.234 mW
   u_rf_c.u_mem   wclk   1.701e+09 /s   2.287 mW of 4.234 mW
   u_lane*.u_fma  1146 registers 1.273 mW, 9672 cells of logic 2.069 mW

What it does not need
---------------------

The lines that the workload does not explain, from the "before" runs:

.. code-block:: text

   vpu_pair                   registers          logic
   u_lane*.unit_result          64  0.010 mW   2764  0.574 mW   (ALU, seed ROM)
   u_lane*.u_dot8              192  0.021 mW   1088  0.232 mW
   (level) cmp_bits              2  0.002 mW    380  0.106 mW   (compare)
   u_ctrl.fixed_a/b/c           96  0.078 mW
   (level) uop_scalar_q         32  0.026 mW
   (level) uop_imm_q            16  0.013 mW
   u_lane*.u_fma held addends  192  about 0.16 mW

   conure_vpu
   u_spad.u_bank0.u_mem  clk  1.701e+09 /s  2.287 mW of 2.522 mW
   u_spad.u_bank1.u_mem  clk  1.701e+09 /s  2.287 mW of 2.529 mW
   u_issue.entry               960  0.780 mW
   u_load.fin_data             512  0.386 mW   (gate enable high 98% of cycles)
   u_seq.u_masks               242  0.207 mW
   u_reduce.slot_data          128  0.104 mW
   u_reduce.queue_data         128  0.104 mW
   u_issue.port_word            96  0.078 mW
   u_load.tag_row               96  0.077 mW

Each bank took a clock edge every cycle, though its enable is high in about
half of them, and the top's registers above loaded on a condition behind
the free clock. The RTL changes of this release gate or isolate each of
them (the plan's section on clock gating and operand isolation lists the
enables).

By kind, before and after
-------------------------

.. list-table::
   :header-rows: 1

   * - Kind (mW)
     - ``vpu_pair`` func, before
     - after
     - ``conure_vpu`` own, func, before
     - after
   * - Macros (register files / banks)
     - 11.420
     - 11.424
     - 5.051
     - 2.894
   * - Combinational logic
     - 3.294
     - 2.459
     - 0.530
     - 0.584
   * - Registers
     - 2.181
     - 1.894
     - 3.754
     - 1.852
   * - Repair buffers
     - 0.951
     - 0.718
     - 2.805
     - 2.737
   * - Clock tree (buffers and gates)
     - 0.808
     - 0.738
     - 1.791
     - 1.000
   * - Hold buffers
     - 0.039
     - 0.058
     - 0.036
     - 0.020
   * - Total of the instance table
     - 18.692
     - 17.291
     - 13.967
     - 9.086

In the partition the ALU, seed ROM and compare logic fell from 0.692 to
0.092 mW and DOT8 from 0.253 to 0.058 mW, the pin and fixed-value registers
from 0.117 mW to under 0.01 mW, and the FMA from 3.342 to 3.128 mW with its
held addends gated. In the top each bank's clock now takes 8.84e+08 edges a
second against 1.70e+09 (1.188 mW against 2.287 mW), the issue queue's
entries and the fill beat fell under 0.02 mW each, and the clock tree lost
0.79 mW with the registers behind the new gates.

Each level and workload
-----------------------

.. list-table::
   :header-rows: 1

   * - Run (mW)
     - Before (release 1.0.1)
     - After (release 1.1)
     - Change
   * - ``vpu_pair``, functional peak
     - 18.692
     - 17.291
     - -7.5%
   * - ``vpu_pair_shift``
     - 2.975
     - 2.883
     - -3.1%
   * - ``conure_vpu``, functional peak (4 partitions, banks' 3.0 mW included)
     - 91.736
     - 81.250
     - -11.4%
   * - ``conure_vpu_shift``
     - 22.783
     - 22.110
     - -3.0%

The shift peak still opens every clock gate while the scan enable is set.
Its figures fall a little because the shift window also holds clock edges
with the scan enable low, where the new gates follow their enables: the
banks' clocks take 3.31e+08 edges a second there against 4.06e+08.

What is left
------------

The register files' port clocks (10.95 mW a partition, 43.8 mW of the
unit) and the FMAs stay, since the workload needs them. The sequencer's
per-thread state (``u_seq.g_thread``, 704 registers, 0.60 mW), whose
scoreboard loads every cycle, and the top's repair buffers (2.74 mW in
10,938 cells, mostly the long nets between the west column and the
partitions) were not changed. The "after" breakdowns are of the development
sign-off runs of release 1.1's layouts, which the release rebuilds from the
same inputs.
