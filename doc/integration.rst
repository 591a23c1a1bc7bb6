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

Power
-----

Feed VDD and VSS only from the bumps over the outline, on M9. The unit is
signed off for IR drop with a single bump row 8 um north of the strip's centre
line (50 um from the south edge), 16 um landing pads and a 50 um pitch with
VDD and VSS alternating, and with each rail at its own worst offset along the
strip, the one that puts a strip end about 99 um from that rail's nearest
bump: VDD with the west end farthest, VSS with the east end farthest. A tile
with a second bump row only lowers the drop.
