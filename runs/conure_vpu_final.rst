Top to GDS
==========

This run took ``conure_vpu`` (24,275 cells after synthesis, the four
partitions placed from the views of the routed partition) from placement to
GDS, with the ring's test clock retimed, the test-mode repair at FF and the
ECO's buffering of bare ports and slew repair. It reached GDS, but it is not
clean: the router leaves 135 markers and ``func`` misses setup on the scan
ports.

Clock tree
----------

The partitions' registers are balanced against the top's own to within 15 ps
of their means at SS. The scratchpad banks lead the registers that drive
them by 54.5 and 53.0 ps at FF (103.2 and 93.8 ps at SS). The ring mux's test
input was moved to a tap 1.9 ps from its target at FF.

.. code-block:: text

   clock_report: clk_top SS registers 7249 min 452.2 mean 473.9 max 518.9 skew 66.7
   clock_report: clk_top FF registers 7249 min 237.7 mean 250.8 max 291.7 skew 54.0
   clock_report: clk_top SS macros 2 min 367.0 mean 375.0 max 383.1 skew 16.0
   clock_report: ring_clk SS registers 180 min 144.1 mean 144.9 max 145.5 skew 1.4
   clock_report: u_pair0 SS flat registers min 466.6 mean 474.6 max 497.0 skew 30.4
   clock_report: u_pair1 SS flat registers min 480.2 mean 488.2 max 510.6 skew 30.4
   clock_report: u_pair2 SS flat registers min 459.7 mean 467.7 max 490.1 skew 30.4
   clock_report: u_pair3 SS flat registers min 461.9 mean 469.9 max 492.3 skew 30.4

The top's own registers spread over 67 ps at SS, more than the 40 ps asked
of the tree builder, which counts the partitions' insertion delay into its
skew. Hold repair added 3,089 buffers after the tree, 2,786 in the ECO and
421 in the test-mode ECO, most of them on the scan chains.

Results
-------

Global routing had no overflow; 17% of the die asked for more than detailed
routing can fill, up to 142% near (22.8, 79.8) um in the west column.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at SS (ps)
     - TNS at SS (ps)
     - Worst hold at FF (ps)
     - Router markers
     - Cell area (um2)
   * - Clock tree
     - +37.0
     - 0
     - +5.8
     - \-
     - 32,343
   * - Global route
     - -22.0
     - -46.6
     - -17.1
     - \-
     - \-
   * - Detailed route
     - +36.5
     - 0
     - -3.9
     - 173
     - \-
   * - ECO, three rounds
     - -43.5
     - -51.2
     - +6.1
     - 139
     - \-
   * - ECO in ``capture``
     - \-
     - \-
     - +5.9
     - 135
     - \-
   * - Finish
     - -306.3
     - -4,537
     - +5.9
     - 135
     - 32,643

The cell area includes the four partitions and the two banks.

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
     - -305.4
     - -41.5
     - +105.6
     - +17.9
     - +16.2
     - +5.9
   * - ``shift``
     - -114.3
     - +292.2
     - +517.0
     - +17.9
     - +16.2
     - +5.9
   * - ``capture``
     - -114.3
     - +292.2
     - +517.0
     - +17.9
     - +16.2
     - +5.9

What fails
----------

Every ``func`` setup miss ends at a partition's ``scan_in`` pin or at the
first ring register of a chain, on a path from a ``scan_in`` port. The
functional budget of these ports and the hold that the test modes need on
the same paths do not fit together, as ``runs/conure_vpu_test_hold.rst``
sets out; even the ``func`` ECO left 43.5 ps on ``u_pair3/scan_in[3]``,
where the ``func`` hold of the same port needs delay too.

.. code-block:: text

   u_pair3/scan_in[2] (vpu_pair)        1392.93 1698.31 -305.38 (VIOLATED)
   u_ring.ring_out_frame[33]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R) 1157.82 1272.05 -114.23 (VIOLATED)
   u_pair0/row_data[55] (vpu_pair)      6071.03 6185.33 -114.30 (VIOLATED)

The test modes miss setup by 114.3 ps at SS on one path into
``u_pair0/row_data[55]``, which the test-mode ECO padded for hold at FF
without seeing SS.

Of the 135 router markers, 96 are ports that overlap or crowd the M5 and M6
power straps at the die's edges (35 of them shorts), 38 are signal markers
between neighbouring edge ports and one is a short inside the die. The
finishing stage extracted despite them. They come from the floorplan, which
places the ports before the grid, as ``runs/conure_vpu_route.rst`` sets out.

A partial sign-off of this layout (``--only slack,electrical``) agrees on
the setup misses and passes hold at every corner. It also fails a minimum
period check at the partitions' clock pins by 9.7 ps at SS, finds one
partition input (``u_pair0/uop_scalar[3]``) over the slew limit of its view
by 49 ps, and finds the 32 ``scan_out`` ports driven straight by their
``test_mode`` gates. The ECO buffers bare input ports only, so output ports
still need the same treatment.

.. code-block:: text

   fail setup/func/SS: -0.30102 ns (at least 0), scan_in[26] to u_pair3/scan_in[2];
        31 of 16060 endpoints miss
   fail min_period/func/SS: -0.009655 ns (at least 0), u_pair0/clk
   fail setup/shift/SS: -0.091649 ns (at least 0), u_spad.gen_bank[0].out_row[55]$_DFF_P_/QN
        to u_pair0/row_data[55]
   fail port_buffers: 32 ports meet logic with no buffer or pad between: scan_out[0], ...
   figures: period_ns=1.176 setup_slack_ns=-0.30102 hold_slack_ns=0.005763

Not run: the KLayout deck, LVS, IR drop and the rest of the sign-off run.
