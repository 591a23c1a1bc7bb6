Power grid revision and the partition's sign-off
================================================

The first full pass dropped 0.93% and 0.85% in the partition and 5.86% and
7.30% at the top, fed by one bump row and by via bands over ``u_pair1`` and
``u_pair2``. This record covers the revised grid of both levels, the two bump
rows, the register-file clock gates and the runs that judged them.

Estimates before routing
------------------------

``make ir-estimate`` solves a level's grid in OpenROAD with the instance
powers of an earlier sign-off power run. On the partition's signed-off layout
of the first pass, with that run's powers and sources, it read 7.77 mV where
sign-off read 5.84 mV, so it ranks grids and errs high. The place-and-route
tool's own solver read 17.2 mV on the same case, because it joins a macro's
current to its pins differently.

With the same layout fed at the top's M6 crossings instead of the bands, and
the 1.5 mW no longer added to each register file (21.6 mW in all), the
estimate read 3.28 mV (VDD) and 3.14 mV (VSS), worst at ``u_rf_b``.

At the top, the abstract first drew each pin strap as one shape. The
analysis joins a block's current to the centre of each pin shape, so the
current entered halfway up each strap, and the drop along the strap to the
nearest M6 crossing, which the partition's own run counts, was counted again.
With the strap drawn as pieces centred on the crossings, the same placed top
read as follows (21.6 mW per partition, east end, rows at 8 and 58 um).

.. list-table::
   :header-rows: 1

   * - Pin shapes of the partition
     - VDD
     - VSS
   * - One shape a strap
     - 22.30 mV (3.54%), at ``u_pair3``
     - 12.35 mV (1.96%), at ``u_pair3``
   * - Pieces centred on the top's crossings
     - 6.04 mV (0.96%), at ``u_pair3``
     - 5.42 mV (0.86%), at ``u_pair3``

Global route of the first trial grid
------------------------------------

The first trial had 0.544 um M6 straps and the second set over ``u_pair0``,
``u_pair3`` and the west column. Global routing stopped with congestion:

.. code-block:: text

   [WARNING GRT-1285] 759 nets must cross the edge of the area from (0.0, 0.0)
   to (20.5, 84.0) um, but at these settings the router counts 486 tracks
   across it, so the route can't finish. Macros there: u_pair0.
   [ERROR GRT-0116] Global routing finished with congestion.

With 0.288 um straps and the second set over ``u_pair3`` alone, global
routing finished, and the floorplan check read an M6 power share of 15.1%
between the outer edges of ``u_pair1`` and ``u_pair2``.

Floorplan check on a bad layout
-------------------------------

The check was run once on a copy of the placed top with one extra M5-to-M6
via of VDD between two M6 straps over ``u_pair1``, and once with the share
limit set to 10%. Both failed, and the unchanged layout passes.

.. code-block:: text

   VDD via at (130.596, 14.976) over u_pair1 lies outside every M6 strap
   FAIL  1 of 1057 supply vias at M6 or below over u_pair1 outside an M6 strap of their net
   check: settings changed on the command line: set m6_power_share_max 10
   FAIL  M6 power share 15.1% at x = 100.656 um, between x = 100.656 and 386.316 um, at most 10%

Failures on the way
-------------------

- With each register-file port behind its own clock gate, the clock tree
  step hung both clock pins of a macro on one gate's output, so a register
  file read only when it was written. The partition's sign-off caught it:
  the workload failed on the final netlist (``thread 0 result 0 of segment
  0: 0x43da9928, expected 0x43dbc028``). The step now groups a macro's clock
  pins by root.
- The same change then moved the top's root clock gate, which clocks the
  banks and the top's registers, and the banks led their registers by 190 ps
  at FF instead of 60 ps. A gate is now moved only when it clocks held macro
  pins alone.
- The register-file clock gates grew the partition by two sites, to 5,926
  um2 against the frozen 5,918 um2 (``goals`` failed). The floorplan now
  takes the frozen width.
- The second M5 straps of the partition reached 9 nm past the die's north
  and south edges, and their copied vias left non-rectangular M5 at the
  edges. Both were cleared before the runs below.

Partition sign-off
------------------

Whole runs of ``signoff run signoff/vpu_pair.toml`` on the layout built from
commit ``dcef67c``, with ``--record``, on four cores each, both ended
``SIGNOFF PASS`` with 28 checks passed (``record`` not applicable while
recording).

.. list-table::
   :header-rows: 1

   * - Run
     - Workload
     - Power
     - IR drop VDD / VSS (share 0.5%)
     - Worst instance
   * - ``vpu_pair_s06``
     - func (the functional peak)
     - 18.70 mW (macros 11.42 mW)
     - 0.392% / 0.377%
     - ``u_rf_a.u_mem``
   * - ``vpu_pair_s06_shift``
     - shift (``-D power=shift``)
     - 2.95 mW (macros 0.39 mW)
     - 0.027% / 0.025%
     - ``clkbuf_leaf_1_clk``, ``_19474_``

.. list-table:: Partition before and after
   :header-rows: 1

   * - Figure
     - ``vpu_pair_s05``
     - ``vpu_pair_s06``
   * - Power, func
     - 26.08 mW (register files 6.2 mW each)
     - 18.70 mW (register files gated, nothing added)
   * - IR drop, func
     - 0.93% / 0.85% (share 0.6%)
     - 0.39% / 0.38% (share 0.5%)
   * - Power and IR drop, shift
     - 10.8 mW, 0.41% / 0.37%
     - 2.95 mW, 0.03% / 0.03%
   * - Setup at SS, hold at FF
     - +21.8 ps, +10.2 ps
     - +31.7 ps, +7.6 ps
   * - Outline
     - 5,917 um2
     - 5,917 um2

The shift workload is measured under the func constraints, because the
testbench runs ``clk`` at 1.176 ns outside the shift window and the shift
mode's period check refuses that.

Alignments of the two bump rows
-------------------------------

Each rail was estimated at every alignment inside the integration window
(``make ir-estimate`` on the placed top of the 0.288 um grid, each partition
at 18.97 mW, the top's own cells at the powers of the first pass's top run).
The case names give the rows' centres from the south edge, the strip end that
lies 58 um from its nearest column, and the row of the rail's bump in that
column.

.. list-table:: Estimated worst drop (mV)
   :header-rows: 1

   * - Rows, end
     - VDD, north at the end
     - VDD, south at the end
     - VSS, north at the end
     - VSS, south at the end
   * - 8 and 58 um, east
     - 4.19
     - 4.96
     - 3.88
     - 4.17
   * - 8 and 58 um, west
     - 4.31
     - 4.85
     - 4.92
     - 5.21
   * - 25.97 and 75.97 um, east
     - 4.98
     - 4.43
     - 5.16
     - 4.17
   * - 25.97 and 75.97 um, west
     - **5.19**
     - 4.32
     - **5.97**
     - 4.62

The east end of the 8 and 58 um case, which the review expected to be worst,
is not. The worst points of the west-end cases lie at the west column's
buffers, and those of the east-end cases at ``u_pair3``, up to 1 mV lower. Both rails are signed off at rows of 25.97 and 75.97 um with the
west end 58 um from its column and the rail's bump in the north row. The
same estimate gave 11.08 mV (VDD) and 15.82 mV (VSS) for one row.

Top layout
----------

Twice as many top M5 straps in the top region (every 2.7 um) crowded the
routes over the banks. The router left 51 markers for the ECO, and sign-off
read -151 ps at SS on a bank's write data, behind a chain of thirteen slew
buffers, and 11 pins over their slew limit. With the top region's M5 back at
5.4 um the ECO reached +53.9 ps. The test-mode repair at FF that follows it
then padded hold paths, and the finished top read -28.9 ps at SS; with the
functional ECO repairing setup to a 60 ps margin it read +34.8 ps, and
sign-off +41.3 ps. Each rebuild also moved the top's width with its cell
area, to a die of 39,272 um2 against the frozen 39,270 um2, so the top
region's width is now frozen at 145.638 um.

Top sign-off
------------

Whole runs of ``signoff run signoff/conure_vpu.toml`` on the layout built
from commit ``c57705b``, with ``--record``, four cores each:

.. list-table::
   :header-rows: 1

   * - Run
     - Workload
     - Verdict
     - Power
     - IR drop VDD / VSS (share 1.9%)
     - Worst instance VDD / VSS
   * - ``conure_vpu_s05``
     - func
     - ``SIGNOFF FAIL``, 28 passed, failed ``levels``
     - 91.8 mW (partitions 4 x 18.70 mW)
     - 1.01% / 1.05%
     - ``load_slew11264``, ``rebuffer7762`` (west column)
   * - ``conure_vpu_s05_shift``
     - shift
     - ``SIGNOFF PASS``, 29 passed
     - 22.8 mW (partitions 4 x 2.95 mW)
     - 0.44% / 0.42%
     - ``load_slew11264``, ``clkbuf_3_3__f__08399_``
   * - ``conure_vpu_s05_single``
     - func, one bump row, ``--only power,ir``
     - ``SIGNOFF FAIL`` (ir)
     - 91.8 mW
     - 1.95% / 2.49%
     - ``load_slew11264``, ``u_pair3``

``conure_vpu_s05`` failed ``levels`` with "no run of its own has judged this
GDS": while it ran, a second pair of partition runs in the same build folder
emptied and rewrote the partition's reports. The first func run of this
layout counted each partition at 2.95 mW, the power of the partition's
latest run, which was its shift run, and was stopped; the top's func include
now states the partition's func power.

.. list-table:: Top before and after
   :header-rows: 1

   * - Figure
     - ``conure_vpu_s04``
     - ``conure_vpu_s05``
   * - IR drop, func
     - 5.86% / 7.30% (share 1.8%, one row)
     - 1.01% / 1.05% (share 1.9%, two rows)
   * - IR drop, shift
     - 5.80% / 7.27% (partitions at their func power)
     - 0.44% / 0.42% (partitions at their shift power)
   * - Power, func and shift
     - 126.5 mW, 120.4 mW
     - 91.8 mW, 22.8 mW
   * - Setup at SS, hold at FF
     - +50.6 ps, +6.7 ps
     - +41.3 ps, +6.2 ps
   * - Single bump row
     - 5.86% / 7.30%
     - 1.95% / 2.49%
