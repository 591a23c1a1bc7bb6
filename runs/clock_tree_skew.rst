Clock-tree skew of both levels
==============================

Release 1.0 left the partition's tree at 56.9 ps of skew at SS against the
30 ps set for it. The latest registers were lane 1's operand C and DOT8
result registers, each group behind its own clock gate, which pointed at
the gated branches.

The tree itself was not the cause. Measured with the timer and placement
parasitics at each step of the clock stage on the same placement, the
partition read 21.6 ps of skew at SS right after the tree was built and
73.5 ps once the register files were connected. The register files' clock
pins are kept off the tree and hung afterwards on the tap whose latency
suits their hold, and where a register file has its own port gate, the
gate's clock input moves instead. Those taps were often trunk nets
(``clknet_1_0__f_clk``, for instance), and the wire from a trunk to a
register file on the north edge delayed every register below that trunk,
gated groups among them. Each moved pin now hangs on a buffer of its own
(``macro_clock_feed``) placed beside the tap's driver, so the trunk sees one
input pin.

A first attempt moved every gate whose registers were off the main tree's
mean to an earlier tap. Eight gates landed on one leaf net and the main
tree then spread from 163.7 to 220.9 ps, so that change was dropped.

At the top, the two leaves of the west column are fed over 160 um from a
trunk at the centre and came 18 ps after every other leaf (48.8 ps of skew
at SS against 40). After the tree the clock stage now resizes, round by
round, the leaf buffer or its driver of the leaf group furthest from the
middle of the spread, and keeps a change only where it narrows the worst
spread over both repair corners. At the top nine changes took the estimate
from 40.3 to 31.2 ps. The partition does not tune: there the routed skew
came out 0.5 ps worse with tuning than without.

.. list-table::
   :header-rows: 1

   * - Level and run
     - Skew at SS (ps)
     - Skew at FF (ps)
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``vpu_pair``, release 1.0 (sign-off)
     - 56.9
     - 25.1
     - +31.7
     - +7.6
   * - ``vpu_pair``, feed buffers (flow)
     - 28.3
     - 19.8
     - +23.6
     - +11.0
   * - ``vpu_pair``, release 1.0.1 (sign-off)
     - 28.3
     - 19.8
     - +32.0
     - +10.8
   * - ``conure_vpu``, release 1.0 (sign-off)
     - 39.7
     - 30.4
     - +41.3
     - +6.2
   * - ``conure_vpu``, new floorplan, no tuning (flow)
     - 48.8
     - 43.8
     - +10.4
     - +8.6
   * - ``conure_vpu``, feed buffers and tuning (flow)
     - 34.6
     - 35.8
     - +12.9
     - +8.8
   * - ``conure_vpu``, with the M6 band of the flat IR fix (flow)
     - 29.1
     - 24.4
     - +19.7
     - +5.4
   * - ``conure_vpu``, release 1.0.1 (sign-off)
     - 29.1
     - 24.4
     - +38.4
     - +6.2

Skew is the flow's clock report on extracted parasitics (``make targets``
reads the same). Rows marked flow give the flow's finished timing on the
development build of 2026-12-21; rows marked sign-off give the sign-off
slack of the release runs. The top loses about 40 ps of setup to the
test-mode hold repair after the functional repair has reached +60 ps; its
worst paths end at the banks' write-data pins. Flat, with both levels'
parasitics, the strip's registers of ``clk`` spread 55.4 ps at SS and 46.4
ps at FF across the five domains, and hold at FF is met in every mode
(+1.9 ps in func, +5.4 ps in shift and capture), as the release record
gives.
