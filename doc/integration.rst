Integration notes
=================

Conure-VPU is placed once per core, between the scalar core to the north and
the tile's memory-channel logic to the south. The port behaviour is in the
interface specification, and the chain and phase definitions are a separate
hand-off file.

Clocks
------

Drive ``clk`` at 850 MHz at the north edge centre and ``ring_clk`` at 50 MHz
at the west end. The two are asynchronous. In test modes the unit divides
``clk`` into five staggered phases itself, so the tester drives only ``clk``,
at five times the shift rate (850 MHz for a 170 MHz shift).

Resets
------

Assert ``rst_n`` and ``ring_rst_n`` together at power-up, while the memory
channel is also in reset. Only a reset of both clears the stale fill tags, so
a memory channel that keeps lines in flight across this reset can land them
in the scratchpad. After that, either reset may be used alone. The core comes
out of reset 64 to 68 ``clk`` cycles after ``rst_n`` rises, and ``iss_ready``
tells you when.

The scan-enable registers have no reset, so they can power up set, and then
the first ``clk`` edges shift the chains instead of loading them. Hold
``test_mode`` and ``scan_en`` low from before the first ``clk`` edge until
``iss_ready`` rises, and keep ``rst_n`` low for at least 8 rising ``clk``
edges. The first edge loads 0 into the top's scan-enable register, the
partitions' registers follow on their own phase, and the reset synchronizers
then need three more edges. With that sequence the unit behaves exactly as
from a clean reset, whatever its power-up state (``tests/powerup`` checks
this). The equivalence proofs
of the netlists hold the scan enables at 0, so they do not cover these first
edges.

Port timing
-----------

Every port is registered inside the unit, next to its pin. The tile may use
the part of the ``clk`` period below outside the unit, on either side, at SS
with the 35 ps setup uncertainty of the specification. Inputs may change as
early as the clock edge. Outputs are only guaranteed to hold until the clock
edge, so the tile's capturing registers must meet hold on their own side.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Outside the unit, each way
   * - Issue, scalar operand and result (north)
     - ``iss_*``, ``res_*``
     - ``clk``
     - 530 ps
   * - Fill and store channels (south)
     - ``fill_*``, ``store_*``
     - ``clk``
     - 650 ps
   * - Register ring (west end)
     - ``ring_*``
     - ``ring_clk``
     - 10 ns
   * - Every port in shift and capture
     - all
     - ``clk`` (the tester's strobe)
     - 2.6 ns

Memory channels
---------------

Fill lines may return in any order, each with the tag of its request. After a
core reset alone, keep answering the requests that were in flight: the unit
accepts and drops their lines, and reuses their tags only afterwards. A line
with a tag that matches nothing is accepted and dropped.

The unit keeps a thread's fills and stores on one memory line in program
order only up to its ports. It presents a fill request for a line only after
every earlier store line of the thread to that line has been accepted, and a
store line only after every earlier fill request of the thread for that line
has been taken. Your memory channel must answer each fill request with the
line as every store line accepted before the request was taken left it, and a
store line accepted after the request was taken must not change that answer.
The unit keeps no order between the two threads on a memory line.

Scan
----

Set ``test_mode`` to 1 and run ``clk`` continuously. Two ``clk`` cycles
later the phase generator starts its rotation, and the five domains receive
one ``clk`` pulse each in the order ``u_pair0``, ``u_pair1``, ``u_pair2``,
``u_pair3``, top, one ``clk`` period apart, which repeats every five
``clk`` cycles. ``scan_mark`` toggles on every edge of the top's phase, so
the tester finds the phase alignment from it before it shifts.

Apply ``scan_in`` and sample ``scan_out`` within 2.6 ns of the edge of each
chain's own phase. For a capture, hold ``scan_en`` low for exactly one shift
period (five ``clk`` cycles). Every domain then captures once, the top first
and then ``u_pair0`` to ``u_pair3``, because each partition registers
``scan_en`` again on its own phase. The SRAMs are not scanned and are
disabled while the scan-enable register of their domain is set.

Outline
-------

The LEF abstracts are 70.47 um by 83.97 um (``vpu_pair``) and 467.64 um by
83.97 um (``conure_vpu``). Every shape of the GDS lies inside the outline,
so the unit can abut its neighbours on every edge. The rows along the south
and north edges hold no cells, and the supply straps and pins end at the
outline.

Power
-----

Feed VDD and VSS only from bumps over the outline, on M9, under 16 um
landing pads. The tile must provide two bump rows over the unit:

- a tile pitch that is a multiple of 50 um in both directions, so that every
  instance sees the same alignment up to which rail lands where;
- both rows' pads wholly over the outline, so the southern row's centre lies
  8 to 25.97 um from the unit's south edge and the northern row's 50 um
  above it;
- VDD and VSS alternating along each row and between the rows, a
  checkerboard, so each rail has a bump in every 50 um column.

The unit is signed off with each rail at its own worst alignment inside that
window, which is rows at 25.97 and 75.97 um, the west end 58 um from the
nearest column, and the rail's bump of that column in the north row. The
drop limit is 3% per rail at 1.25 times each mode's peak, shared as 1.9% for
the top and 0.5% inside a partition at the peak.

.. list-table::
   :header-rows: 1

   * - Workload
     - Power, whole unit
     - Power, one partition
     - Drop at the top, VDD / VSS
     - Drop in a partition, VDD / VSS
   * - Functional peak
     - 81.3 mW
     - 17.29 mW
     - 0.79% / 0.94%
     - 0.39% / 0.38%
   * - Shift, every clock gate open but the register files' port gates
     - 22.1 mW
     - 2.88 mW
     - 0.45% / 0.38%
     - 0.03% / 0.03%

Power is taken at SS, 0.63 V and 100 C, and every figure here comes from the
release 1.1 run (see its record), but the bound with the register files
clocked, which comes from the flat analysis of release 1.0.1's layouts with
their power added. Each
level's figure is judged against
its own share. Their sum is checked by a flat analysis of the strip, which
solves the top's grid and the four partitions' grids as one network fed at
the bumps, because each level's own run ties nodes that are not tied.

.. list-table::
   :header-rows: 1

   * - Case
     - Flat drop, VDD / VSS
     - Sum of the levels' figures, VDD / VSS
     - Limit
   * - Functional peak, two rows
     - 1.79% / 1.95%
     - 1.18% / 1.32%
     - 2.4%
   * - Shift, two rows
     - 0.74% / 0.63%
     - 0.48% / 0.41%
     - 2.4%
   * - Shift with the register files clocked at every shift pulse
     - 0.83% / 0.82%
     - (no sign-off run)
     - 2.4%

In shift the register files take no clock edge: their port gates tie
``test_enable`` low and the scan enable holds the port enables off. This
departs from the specification's shift peak, in which every clock gate is
forced open, and keeps the memories' contents and clock power out of the
shift. The third row bounds what is left out. In the shift workload's
window each partition's clock takes 90 rising edges against 375 of ``clk``,
about 18 at the full rate before the phase rotation starts and then one
every five cycles (170 MHz).

A single bump row meets the limit when each register file draws the
specification's 1.5 mW at the functional peak. At its worst alignment (the
row 50 um from the south edge, and a strip end 99 um from its rail's nearest
bump) the flat analysis then reads 2.17% (VDD) and 2.36% (VSS) against 2.4%,
and the top 1.18% and 1.33% against 1.9%. At the register files' view
power (about 3.8 mW each on average) the top drops 1.73% and 2.20%, and the
flat analysis reads 3.71% and 4.47%. You may therefore provide a single row,
with its pads wholly over the outline and VDD and VSS alternating at the
50 um pitch, once the register files are characterized at or under 1.5 mW
at the functional peak. Until then, provide the two rows above.

The SRAMs have a typical view only, so their timing carries a 10% derate at
every corner, and their power is an estimate. Each register file counts the
power that its view states (about 4.7 mW with both ports clocked every
cycle, less with its gated port clocks), and each scratchpad bank its view's
2.55 mW plus 1.5 mW. The power and drop figures above rest on these
estimates.
