Top clock tree
==============

The first tree of ``conure_vpu`` was built on the placed partition's timing
views. It came out 1,532 to 1,707 ps deep, 51 cells on its longest branch,
with a slew of 4,967 ps at the registers. A view written before the
partition's own tree times its clock as ideal, so its ``clk`` pin carries the
whole clock net, 779 fF at SS, against 7.8 fF in the view of the routed
partition. The four nets to the partitions reached the rails too slowly, and
the builder delayed the rest of the tree to match them. The views are now written from the routed and extracted partition, and
the top is built only once they exist. With them the tree's latency fell to
228 to 468 ps, partitions' own trees included, with the largest slew at a
register 99 ps.

.. code-block:: text

   before  [INFO CTS-0901]  Latency 1532.4 - 1707.4 ps, skew 175.0 ps,
           largest slew at a register 4966.6 ps, wire 14112 um
   after   [INFO CTS-0901]  Latency 228.0 - 468.3 ps, skew 240.3 ps,
           largest slew at a register 98.7 ps, wire 14386 um

The builder took the register ring's clock mux, which synthesis builds from
gates, as a sink, and built nothing behind it. Its output drove all 180 ring
registers with a slew of 341 to 412 ps and a hold miss of 233 ps at the ring
ports. The clock stage now finds every net that a gate other than a buffer or
clock gate drives into register clock pins, and builds a tree on it with a
second call of the builder that names those nets alone. The ring's tree is 137
ps deep after the mux, with 1 ps of skew.

The scratchpad banks were first given their 60 ps lead at SS. That left 40 ps
at FF, where hold is closed, so the lead is now met at FF.

.. list-table::
   :header-rows: 1

   * - Bank
     - Lead at SS, set at SS (ps)
     - Lead at FF, set at SS (ps)
     - Lead at SS, set at FF (ps)
     - Lead at FF, set at FF (ps)
   * - ``u_spad.u_bank0.u_mem``
     - 74.7
     - 39.8
     - 105.8
     - 59.7
   * - ``u_spad.u_bank1.u_mem``
     - 69.3
     - 36.6
     - 93.5
     - 52.1

The reference is the mean latency of the 431 and 407 registers that start
the shortest paths into each bank. The larger lead at SS costs the bank
inputs setup slack, of which they had over 400 ps.

Hold repair after the tree added 2,967 buffers to the top's 24,275 cells,
0.7% of the area. Most of them stand on the scan chains, whose flops are
stitched by place across leaves of the tree that lie up to 58 ps apart at SS.
The trial runs on the earlier views needed 3,722 and then 3,142.
