Trial placement of both levels
==============================

The first full-size synthesis of each level went through floorplan, power
grid, scan swap, global placement, scan stitch and detailed placement on the
plan's floorplan, with the clock at 1.176 ns from the start. Timing below is
at SS in ``func`` with ideal clocks and placement-estimated wires, with scan
flops, clock gates, 5% OCV, the 10% derate on the typical-only SRAM views and
35 ps setup uncertainty in.

Cause and fix
-------------

The first top placement missed by 366 ps. Its worst paths ran from the reset
fan-out and from the store register to the far partitions, because the top
region was sized at the plan's 123 um, and global placement, which adds about
22% of buffers, spilled top cells into the west column. The top region's
utilization target was lowered to 40%, which widened it to 144.6 um. The
partition came out at 17,889 cells against the planned 28,000, so at 54%
utilization it is 70.15 um wide, not 90, and the top's floorplan follows it.
The strip is 465.2 um by 83.97 um (ratio 5.5).

.. code-block:: text

   vpu_pair    Design area 3304 um^2 56% utilization.
               worst slack max 2.08   tns max 0.00
   conure_vpu  worst slack max 3.93   tns max 0.00
               startpoint scan_in[25] (west end), endpoint u_pair3/scan_in[1]

.. list-table::
   :header-rows: 1

   * - Level
     - Cells after synthesis
     - Cells placed
     - Size (um)
     - Utilization
     - WNS before
     - WNS after
   * - ``vpu_pair``
     - 17,889
     - 19,019
     - 70.15 x 83.97
     - 55.6%
     - \-
     - +2.1 ps
   * - ``conure_vpu``
     - 24,138
     - 35,443
     - 465.2 x 83.97
     - 44.7% outside macros
     - -366 ps
     - +3.9 ps

Not checked in this run: clock trees, routing, hold, the fast corner, IR and
power. The INT8 parameter stays at 2, the value nearest the planned 28,000
cells; the partition is 36% under its estimate with it.
