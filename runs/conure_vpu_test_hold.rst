Top hold in the test modes
==========================

The first top to reach GDS met setup and hold in ``func`` at every corner,
but missed hold by 240.5 ps at SS and 153.2 ps at FF in ``shift`` and
``capture``, with a hold TNS of -14.4 ns. The flow repaired in ``func`` only,
where these paths are not timed against the phases.

.. code-block:: text

   u_pair0/scan_in[0] (vpu_pair)                    203.20   67.53 -135.67 (VIOLATED)
   u_pair1/scan_in[1] (vpu_pair)                   1357.77 1303.21  -54.56 (VIOLATED)
   u_ring.u_cdc.request_data[1]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
                                                   5076.08 4922.92 -153.16 (VIOLATED)

Two causes were found. The register ring's clock mux took the top's clock
from a leaf of the top's tree, so in the test modes the 180 ring registers
were clocked the depth of their own tree (85 ps at FF) after the top's
registers, and every shift path into the ring missed hold. The clock stage
now moves the mux's test input to an earlier tap of the top's tree, which
took the ring's worst hold at the tree from -175.9 to -101.2 ps and the test
modes' hold TNS from -16.0 to -6.7 ns at FF. The partitions' scan inputs
are budgeted from the ideal edge of their phases, because the top has no
register on phases 0 to 3 to refer to, while the partitions clock their
chains about 250 ps later at FF. Those misses need delay.

A second ECO stage (``eco_test``) now repairs in ``capture``, which leaves
the scan enable free and so times the shift paths too. With SS and FF
loaded, the phase clocks took latency from both corners, and the repair put
seven HB cells (about 720 ps at SS) on a scan input that missed hold by 243
ps. It now loads FF alone.

.. list-table::
   :header-rows: 1

   * - Run
     - ``func`` WNS at SS (ps)
     - ``func`` hold at FF (ps)
     - Test-mode hold at SS (ps)
     - Test-mode hold at FF (ps)
     - Test-mode hold TNS at SS (ns)
   * - No test-mode repair
     - +44.6
     - +5.4
     - -240.5
     - -153.2
     - -14.4
   * - Repair at SS and FF
     - -601.0
     - +5.8
     - +23.3
     - +5.8
     - 0
   * - Ring retimed, repair at FF
     - -258.4
     - +6.0
     - +6.2
     - +7.6
     - 0

The test modes now close, but the repair runs into the functional budgets of
the same ports. In ``func`` every ``scan_in`` port is given 530 ps after the
mean clock arrival, so that its paths are timed though they carry no data,
and the crossing into the ring is bounded at one clock period. The delay
that the test modes need on those paths no longer fits.

.. code-block:: text

   u_pair0/scan_in[2] (vpu_pair)        1384.75 1643.17 -258.42 (VIOLATED)
   u_ring.ring_out_frame[17]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
                                        1157.34 1381.76 -224.43 (VIOLATED)

These paths start at the scan ports and no repair of the layout can meet
both budgets. The constraints must give the scan inputs a functional budget
that leaves room for the test-mode hold, or count the test-mode input delay
of phases 0 to 3 from the partitions' clock arrival instead of the ideal
edge. Until then the flow closes the test modes and leaves these
functional misses, all on the scan ports, in the record.
