Partition to GDS
================

This run took ``vpu_pair`` (18,039 cells after synthesis) from placement to
GDS and wrote its views for the top. Four faults of earlier runs were mended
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

In one run the ECO's incremental detailed route ended with markers left,
and extraction refused the layout for 30 shorts. The routing and ECO stages
now route again from the wires left while markers remain and their count
falls, up to twice.

A partial sign-off of the previous layout (``--only slack,electrical``)
passed slack but left 74 pins over the 320 ps slew limit at SS, mostly on the
scan enable's fan-out and the units' clock-gate enables, and found
``scan_en`` without an input buffer. Placement buffers no port under case
analysis and repairs no net that case analysis holds constant, so neither was
mended. The ECO now buffers every input port that drives logic directly and
repairs slew and load limits in each round, in ``func`` and in ``capture``,
where the scan enable is free.

.. code-block:: text

   before  fail slew/func/SS: 74 pins over; worst u_lane0.u_gate_unit.u_icg/ENA 0.4733 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
   after   fail slew/func/SS: 3 pins over; worst rebuffer26/A 0.3273 ns (at most 0.32)
           PASS  slack        54 of 54 items passed
           figures: period_ns=1.176 setup_slack_ns=0.018633 hold_slack_ns=0.007418

Results
-------

Slack is in ``func`` unless named, from the flow's own extraction. Global
routing had no overflow.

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
   * - ECO, three rounds
     - +4.9
     - 0
     - +9.3
     - 1
     - \-
   * - ECO in ``capture``, one round
     - \-
     - \-
     - +8.9
     - 0
     - \-
   * - Finish
     - +5.4
     - 0
     - +8.9
     - 0
     - 3,416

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
     - +5.4
     - +156.3
     - +227.7
     - +28.5
     - +17.9
     - +8.9
   * - ``shift``
     - +46.0
     - +166.5
     - +235.4
     - +28.5
     - +17.9
     - +8.9
   * - ``capture``
     - +46.0
     - +166.5
     - +235.4
     - +28.5
     - +17.9
     - +8.9

.. code-block:: text

   clock_report: clk SS registers 2171 min 222.6 mean 230.6 max 253.0 skew 30.3
   clock_report: clk FF registers 2171 min 119.2 mean 127.0 max 139.3 skew 20.1
   clock_report: clk SS macros 6 min 228.9 mean 242.0 max 256.2 skew 27.2
   clock_report: clk FF macros 6 min 126.0 mean 129.9 max 134.3 skew 8.4

The clock tree stage added 163 hold buffers. Detailed routing took 3
minutes, the three ECO rounds 37 and the ``capture`` round 16. The picture
is ``runs/vpu_pair_route.png``.

What failed or was not checked
------------------------------

Three pins stay 7 ps over the slew limit at SS, left by the ``capture``
round, which loads FF alone. The router's own check reports 134 markers of
supply metal past the die's edge. They are the M3 straps and their vias on
the rails at y = 0 and y = 83.97, which stand 9 to 14 nm outside the die,
because the core fills the die and the edge rails are centred on its edge.
No routing can clear them, and OpenROAD's own check of the DEF does not
report them; the floorplan or the grid must keep the straps inside the die.
The KLayout deck did not finish on this layout in 40 minutes and was
stopped. LVS, IR drop and the rest of the sign-off run were not run. SS
setup is met by 5 ps in the flow's timing and 19 ps in sign-off's, so a
small RTL change can miss it.
