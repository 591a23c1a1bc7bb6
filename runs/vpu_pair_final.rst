Partition to GDS
================

This run took ``vpu_pair`` (18,039 cells after synthesis) from placement to
GDS and wrote its views for the top. Two faults of earlier runs were mended
first.

Cause and fix
-------------

The register files' clock pins were first hung on the nearest leaf of the
tree. Each pin loads 25 fF, so the two pins of a register file doubled the
load of a leaf buffer. Its slew rose to 206 ps, and on the routed layout the
register files were clocked 55 to 80 ps after the registers that drive them,
with the other registers on those leaves late as well (a skew of 89 ps at SS
against 9 ps at the tree). Each register file now gets a buffer of its own
beside its pins, fed from the tap of the tree that brings its pins the mean
latency of the registers whose short paths end at its inputs.

In the run before this one the ECO's incremental detailed route ended with
markers left, and extraction refused the layout for 30 shorts. The routing
and ECO stages now route again from the wires left while markers remain, up
to twice. Here the ECO's first route left 2 markers and the second cleared
them.

.. code-block:: text

   cts: 87 registers drive u_rf_a.u_mem at a mean latency of 118.1 ps at FF
   cts: u_rf_a.u_mem on tap clknet_2_2__f_clk leads its registers by 7.7 ps at FF
   route: 0 router markers left, and 134 of supply metal past the die's edge
   eco: 2 router markers left, and 134 of supply metal past the die's edge
   eco: 0 router markers left, and 134 of supply metal past the die's edge
   clock_report: clk SS registers 2171 min 223.3 mean 230.8 max 252.5 skew 29.2
   clock_report: clk FF registers 2171 min 119.5 mean 127.2 max 139.5 skew 20.0
   clock_report: clk SS macros 6 min 230.7 mean 241.9 max 254.9 skew 24.3
   clock_report: clk FF macros 6 min 125.8 mean 130.2 max 133.4 skew 7.7

Results
-------

Slack is in ``func`` unless named. Global routing had no overflow.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at SS (ps)
     - TNS at SS (ps)
     - Worst hold at FF (ps)
     - Signal markers
     - Cell area (um2)
   * - Clock tree
     - +30.9
     - 0
     - +8.2
     - \-
     - 3,380
   * - Global route
     - -193.4
     - -2,716
     - -12.5
     - \-
     - 3,380
   * - Detailed route
     - -57.5
     - -647.5
     - -3.6
     - 0
     - 3,380
   * - ECO, one round
     - +2.9
     - 0
     - +11.2
     - 0
     - \-
   * - Finish
     - +2.8
     - 0
     - +11.2
     - 0
     - 3,414

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Setup at TT
     - Setup at FF
     - Hold at SS
     - Hold at TT
     - Hold at FF
   * - ``func``
     - +2.8
     - +155.4
     - +226.8
     - +28.6
     - +17.9
     - +11.2
   * - ``shift``
     - +45.9
     - +166.4
     - +235.1
     - +28.6
     - +17.9
     - +11.2
   * - ``capture``
     - +45.9
     - +166.4
     - +235.1
     - +28.6
     - +17.9
     - +11.2

The clock tree holds 2,171 registers and the three register files, at a
mean latency of 231 ps at SS and 127 ps at FF. The clock tree stage added 163
hold buffers. The picture is ``runs/vpu_pair_route.png``.

What failed or was not checked
------------------------------

The router's own check still reports 134 markers of supply metal past the
die's edge. They are the M3 straps and their vias on the rails at y = 0 and
y = 83.97, which stand 9 to 14 nm outside the die, because the core fills the
die and the edge rails are centred on its edge. No routing can clear them;
the floorplan or the grid must keep the straps inside the die. The KLayout
deck, LVS, IR drop and the sign-off run were not run on this layout. SS
setup is met by 2.8 ps only, so a small RTL change can miss it.
