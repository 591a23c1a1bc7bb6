Partition routing and placement density
=======================================

The first clock tree of ``vpu_pair`` met setup and hold at SS and FF, but
its global route stopped with overflow on M2 to M5. The congestion report put
the overflow just under the register files and in the pin channel between
``u_rf_b`` and ``u_rf_c``. Global placement at a target density of 0.68, well
above the core's 56% utilization, had packed the cells under the macros and
left the south corners empty, as the placed picture shows.

.. code-block:: text

   [WARNING GRT-9012] 25% of the die asks for more than detailed routing can
   fill, up to 141% near (53.6, 63.8) um.
   [WARNING GRT-1285] 701 nets must cross the edge of the area from
   (35.9, 56.4) to (57.0, 84.0) um, but at these settings the router counts
   648 tracks across it
   [ERROR GRT-0116] Global routing finished with congestion.

The density was lowered to 0.60, close to the utilization, so that the cells
spread over the whole core. Global routing then ended without overflow both
with no capacity held back and with 0.2 on M2 and 0.1 on M3 to M5, which the
routing stage keeps. A capacity adjustment of 0.5 on M2, tried to move wires
off the crowded layer, overflowed again and was dropped.

Later RTL changes brought the crowding back. At 17,971 cells and a density
of 0.60 the detailed router left 780 signal markers, the ECO left 1,232, and
extraction refused the layout for its shorts. Four placements were compared
on the same netlist, each to the end of detailed routing. Only the lower
density closed; a wider core with wider pin channels did worse than the
plan's floorplan, so the floorplan stays as planned.

.. list-table::
   :header-rows: 1

   * - Trial
     - Global route
     - Signal markers after detailed route
     - WNS at SS (ps)
     - Worst hold at FF (ps)
   * - Density 0.60
     - 22% of the die over capacity, no overflow
     - 780
     - -116.8
     - -33.6
   * - Adjustment 0.5 on M2, 0.3 on M3
     - overflow
     - \-
     - \-
     - \-
   * - Utilization 0.50
     - 21% over, no overflow
     - 66
     - -63.8
     - -49.9
   * - Utilization 0.50, 22 um pin channels
     - no warning
     - 247
     - -92.5
     - -6.7
   * - Density 0.52
     - 21% over, no overflow
     - 0
     - -11.5
     - -1.0

The density is now 0.52. The detailed router still needs 11 to 70
iterations, and its time varies from 4 to 19 minutes between netlists that
differ by a few cells, so the partition stays close to what this router can
close at 54% utilization on four signal layers.
