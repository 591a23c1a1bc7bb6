First power and IR drop figures
===============================

These are the first runs of sign-off's ``power`` and ``ir`` checks on the
routed levels, for the functional peak and for scan shift. The partition is
fed at its M5 straps inside the top's two via bands. The top is fed from the
bumps at the alignment that the integration notes sign off: one row 8 um north
of the centre line, 16 um pads at a 50 um pitch with VDD and VSS alternating,
and each rail placed so that a strip end is 99 um from its nearest bump (VDD
at the west end, VSS at the east end). Neither level meets its limit at the
functional peak, and the top misses by far more than a grid change can
recover.

Set-up
------

``scripts/bump_sources.py`` reads the die and the supply straps from a DEF and
writes one include for each level and workload. For the top it places the
pads, takes every M9 strap of the pad's own net that lies wholly under the
pad, and puts a point every strap width along the strap inside the pad (ten
points a strap). It stops with an error if a pad covers no strap of its net.
For the partition it reads ``power_band`` from the top's settings and puts a
point every 1 um along each M5 strap inside the southern and northern band.
After a layout change, run it again with the command on the second line of
each include, for example::

   python3 scripts/bump_sources.py top --def build/flow/conure_vpu/finish.def \
       --out signoff/conure_vpu_func_power.toml --mode func --workload test=workload \
       --from-ns window_start_ns --to-ns window_end_ns

Each configuration includes ``signoff/LEVEL_${power}_power.toml``, and
``[vars]`` sets ``power`` to ``func``. You get the shift figures with
``-D power=shift``. Give such a run its own ``--out``, or it replaces the
functional run in ``build/signoff/LEVEL``.

.. list-table::
   :header-rows: 1

   * - Workload
     - Bench run
     - Window (ns)
     - Constraints
   * - ``func``
     - ``test=workload``
     - ``window_start_ns`` to ``window_end_ns`` (6,857 to 8,377)
     - ``func``
   * - ``shift``
     - ``test=shift``
     - 1,060 to 1,501
     - ``shift`` at the top, ``func`` in the partition

The shift run prints no window, so the times are fixed. Shift starts at
1,043 ns, and by 1,060 ns every domain has registered ``scan_en``. The window
holds 75 turns of the five phases. If the bench changes, read the times again
from its ``scan shift`` lines. The partition's shift window is measured with
the functional constraints because sign-off compares the ``clk`` period that
the bench runs for most of the run (1.176 ns) with the mode's (5.88 ns) and
refuses the ``shift`` mode. The power run takes only the port drivers and
loads from the constraints, and the partition's are the same in every mode.

The partition's timing views carry no power. The top's check therefore
counts each ``vpu_pair`` with the power of the partition's best earlier
full sign-off report on the same GDS, which is a functional run, and with
0 mW if there is none. The top runs below set ``power.macro_mw.vpu_pair`` to
the partition's measured power of the same workload instead, in a private
copy of the configuration under ``build/ir/cfg``.

Results
-------

The partition ran on ``build/flow/vpu_pair/finish.def``. The functional top
figures are on the routed top with the 12 um M9 pitch described below,
regridded in a scratch copy, because the built top still has the old grid.
The limits are 0.6% for the partition and 1.8% for the top, at 0.63 V.

.. code-block:: text

   vpu_pair   func   drop/VDD: 0.99159 % (at most 0.6), 6.25 mV at clkbuf_0__02370_ (22.68, 46.17)
                     drop/VSS: 0.99794 % (at most 0.6), 6.29 mV at clkbuf_2_1__f_clk (34.506, 48.06)
   vpu_pair   shift  drop/VDD: 0.38667 % (at most 0.6), 2.44 mV at u_rf_b.u_mem (32.613, 69.888)
                     drop/VSS: 0.36952 % (at most 0.6), 2.33 mV at output1597 (70.227, 40.5)
   conure_vpu func   drop/VDD: 20.281 % (at most 1.8), 128 mV at u_pair1 (135.786, 28.405)
                     drop/VSS: 25.754 % (at most 1.8), 162 mV at u_pair2 (350.819, 28.151)

.. list-table::
   :header-rows: 1

   * - Level
     - Workload
     - Total (mW)
     - Clock (mW)
     - Macros (mW)
     - VDD drop
     - VSS drop
   * - ``vpu_pair``
     - ``func``
     - 26.31
     - 0.97
     - 18.75
     - 0.99%
     - 1.00%
   * - ``vpu_pair``
     - ``shift``
     - 10.25
     - 0.23
     - 7.63
     - 0.39%
     - 0.37%
   * - ``conure_vpu``
     - ``func``
     - 126.89
     - 1.77
     - 118.33
     - 20.3%
     - 25.8%
   * - ``conure_vpu``
     - ``shift``
     - not run
     - \-
     - \-
     - \-
     - \-

The top's macro figure holds the four partitions (26.31 mW each) and the two
banks. Sign-off adds ``macro_mw`` to what the Liberty view states, and the
views state a good deal. Each ``fakeregfile_64x64`` counts 4.57 mW of
internal power and 0.13 mW of leakage from Liberty plus the 1.5 mW, so the
three take 18.7 of the partition's 26.3 mW. Each bank counts 2.55 mW plus
4 mW. The plan took 1.5 and 4 mW as the whole macro power.

Worst drops of the functional top, in mV (11.3 mV is the limit):

.. list-table::
   :header-rows: 1

   * - Net
     - ``u_pair0``
     - ``u_pair1``
     - ``u_pair2``
     - ``u_pair3``
     - Banks
     - West column cells
     - Top region cells
   * - VDD
     - 46.0
     - 127.8
     - 127.5
     - 33.4
     - 22.0
     - 41.8
     - 28.0
   * - VSS
     - 49.3
     - 150.3
     - 162.2
     - 119.5
     - 35.4
     - 42.0
     - 46.2

Causes
------

In the partition the drop grows from the band edges to the middle rows, where
it peaks between y = 36 and 48 um. Along one strap pair, 5.8 of the 6.25 mV
is lost on the M3 and M5 straps between y = 14 and 46 um, so the straps and
not the rails set the figure. Once the straps are wider, the middle register
file (``u_rf_b``) becomes the worst point, through the few M4 to M5 vias over
it.

The top had no VDD feed at all at the signed-off alignment. With M9 straps of
each net every 50 um, no VDD pad covered a VDD strap (the generator stops
there), so the M9 pitch was changed first. The remaining drop has three
parts.

- Over ``u_pair1`` and ``u_pair2`` the solver hangs each partition's current
  on the middle of each of its M5 pin straps. There, the pins meet the top
  only in the bands, so the current crosses 28 um of 0.12 um M5 pin, which
  counts the partition's own drop again and at a worse place. The plan
  defines the partition's pins as the straps inside the bands, but the
  abstract carries them over the whole height.
- The strip ends are 99 um from the nearest bump of the rail. About 40 mA of
  ``u_pair0`` or ``u_pair3`` (and part of ``u_pair2`` for VSS) flows along the
  strip on M8 and M6, which is why VSS, with the longer reach into
  ``u_pair2``, is worse.
- Even with the changes proposed below and a bump of each rail every 50 um,
  the stack from M8 down to the partitions' pins costs about 20 mV at these
  currents, and the top's own rows lose 11 to 17 mV.

What was changed
----------------

``flow/conure_vpu_grid.tcl`` now has each net's M9 straps every 12 um
(1.6 um wide, 4.4 um apart), so that a 16 um pad anywhere along the strip
covers a whole strap of its net. On the old grid the nearest VDD alignment
that lands puts the west end 94.7 um from a bump, and there the built top
dropped 22.2% (VDD) and 27.6% (VSS). The top must run again from its
power-grid stage. The committed top includes were generated from that stage run into
``build/ir`` with the new grid, and match the regridded routed top. Until the
top is rebuilt, its ``power`` and ``ir`` checks stop because the sources lie
on no wire of the built layout.

What-if figures
---------------

These runs use sign-off's own IR script and the instance powers of the runs
above, on copies of the routed layouts whose grid was rebuilt with a changed
grid script (``build/ir/study``). The first row of each level reproduces
sign-off's figure.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - VDD
     - VSS
   * - ``vpu_pair``
     - as built (M5 straps 0.12 um)
     - 0.99%
     - 1.00%
   * - ``vpu_pair``
     - M5 0.312 um at 0.12 um spacing, M3 moved under it
     - 0.64%
     - 0.62%
   * - ``vpu_pair``
     - M5 0.408 um at 0.168 um spacing, M3 moved under it
     - 0.57%
     - 0.56%
   * - ``conure_vpu``
     - M9 every 12 um (committed)
     - 20.3%
     - 25.8%
   * - ``conure_vpu``
     - and M8 1.8 um every 6 um
     - 18.9%
     - 21.5%
   * - ``conure_vpu``
     - M9, partition pins only in the bands
     - 7.6%
     - 16.1%
   * - ``conure_vpu``
     - M9, M8, pins in the bands
     - 5.9%
     - 9.1%
   * - ``conure_vpu``
     - as above, a bump of each rail every 50 um
     - 3.5%
     - 3.8%

Proposals
---------

- Partition: M5 straps of 0.408 um with 0.168 um between VDD and VSS, and
  the M3 spacing at 0.486 um so that each M3 strap stays under its M5 strap.
  This reaches 0.57%, which leaves little margin, and takes 36% of the M5
  tracks instead of 12%. It was not made, because the margin is thin and the
  partition's routing already needs retries. A taller via band
  (``power_band``) or a finer strap pitch would also help, and both lie
  outside the grid file.
- Abstract: write the partition's supply pins only over the via bands, as
  the plan states. This removes most of the inner partitions' drop at the top.
- Top grid: M8 straps of 1.8 um every 6 um per net. M8 carries only supply, so
  the cost is small, but the gain is modest.
- Budget: with every change above the top still drops 5.9% and 9.1%, and
  3.5% even with a bump of each rail every 50 um. At 26 mW per partition the
  1.8% share cannot be met by the grid alone. The bump alignment in the
  integration notes, the macro power figures and the 1.8 and 0.6% split need
  a decision before more grid work.

Not done or not checked
-----------------------

- The top's shift workload fails on the final netlist at 1,057 ns, where the
  ring monitor reports a frame leaving the node
  (``tb/vpu_tb_ring.sv:86``). Shifting moves chain data through the ring
  node's output registers while ``ring_out_ready`` is still high from the
  last ring cycle. The bench must ignore such frames once its checks are off,
  and the top's shift figures wait for that.
- No top run used a layout built by the flow with the new M9 grid.
- The two top runs read different routed tops (09:20 and 10:01), because the
  top was finished again in between. Their power was the same.
- The partition's feed points cover the whole 14 um band, while the top's M6
  straps land at most about 10 um into it, so the partition's figures are
  slightly optimistic.
- Current density is not judged. ASAP7 states no limits.
- All figures are static, with ideal supplies and without glitch power.
