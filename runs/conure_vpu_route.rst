Top routing
===========

The first route of ``conure_vpu`` left 220 markers after detailed routing,
and a second call of the router from the same wires ended at 242. Of the
first 220, 195 lay within 0.2 um of the die's edge, at the ports: the 1,090
fill and store ports along the south edge of the top region, the scan and
ring ports on the west edge and a few issue ports on the north edge.

.. code-block:: text

   Cut Spacing | net:scan_in[19] net:scan_in[26]         | 0.048, 1.120 V5
   Short       | net:store_data[20] net:VSS              | 174.192, 0.000 M5
   Short       | net:scan_in[8] net:VSS                  | 0.000, 0.960 M6
   Short       | net:iss_scalar[8] net:VDD               | 174.288, 83.886 M5

Two causes were found. The ports stood one track apart, so the vias that
reach neighbouring ports broke the cut spacing. The ports were raised to two
tracks apart (``pin_spacing``), which cleared those markers and brought the
count to 112 on the same views. The rest are ports that the floorplan placed where the power
grid later drew its M5 straps (south and north edges) and its M6 straps (west
column). Each such port's 84 nm shape lies on a strap, a short that no routing
can clear, and its neighbours break the straps' end-of-line rules. The
floorplan places the ports before the grid is built, so it cannot see the
straps.

.. list-table::
   :header-rows: 1

   * - Trial
     - Markers at the edge, supply
     - Markers at the edge, signal
     - Markers inside
     - WNS at SS (ps)
     - Worst hold at FF (ps)
   * - Ports one track apart
     - 88
     - 107
     - 24
     - -16.0
     - -9.8
   * - Ports two tracks apart
     - 79
     - 27
     - 6
     - +11.7
     - -16.2
   * - Two tracks apart, routed views of the partition
     - 100
     - 41
     - 28
     - +44.6
     - +0.7
   * - Final run, after both ECO stages and fill
     - 96
     - 38
     - 1
     - -306.3
     - +5.9

In the run before the final one, the 28 markers inside the die lay at x =
231 to 233 um, at the pin edge of ``u_spad.u_bank0.u_mem``, where the bank's
M4 pins meet the central column's wiring; the ECO's later routes cleared all
but one. The final run's setup misses are set out in
``runs/conure_vpu_final.rst``. Extraction refuses a layout with shorts, so the finishing stage now
extracts despite them and prints the markers, so that the GDS, the views and
the reports still come out. This layout is not clean.

To clear the edge markers the ports must keep off the straps: either place
them once the grid is built, or block the strap positions before they are
placed. That is a change of the floorplan and grid stages, which this run
left alone.
