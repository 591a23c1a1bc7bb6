Netlist checks on the revised layouts
=====================================

``make -k chain-defs scan-sim xsim flat-timing targets`` ran on the finished
netlists of both levels, the partition built from commit ``dcef67c`` and the
top from commit ``c57705b`` (the layouts of ``vpu_pair_s06`` and
``conure_vpu_s05``). Every check passes except the partition's tree skew at
SS.

.. code-block:: text

   scan_sim: plan of 3130 cycles for 8 chains, 313 shifts in, capture at cycle 1565, 312 shifts out
   64 passed, 0 failed
   20 passed, 0 failed
   flat_timing: func    SS setup    23.1 ps (tns 0.0), hold   23.9 ps (tns 0.0); across partition pins setup 119.1 ps, hold 64.1 ps
   flat_timing: func    FF setup   263.6 ps (tns 0.0), hold    3.6 ps (tns 0.0); across partition pins setup 604.4 ps, hold 26.9 ps
   flat_timing: shift   SS setup   119.1 ps (tns 0.0), hold   23.9 ps (tns 0.0); across partition pins setup 119.1 ps, hold 243.6 ps
   flat_timing: shift   FF setup   604.4 ps (tns 0.0), hold    6.6 ps (tns 0.0); across partition pins setup 604.4 ps, hold 136.3 ps
   flat_timing: capture SS setup   119.1 ps (tns 0.0), hold   23.9 ps (tns 0.0); across partition pins setup 119.1 ps, hold 243.6 ps
   flat_timing: capture FF setup   604.4 ps (tns 0.0), hold    6.6 ps (tns 0.0); across partition pins setup 604.4 ps, hold 136.3 ps
   targets: clock skew clk SS, target at most 30 ps, measured 56.9 ps over 2171 registers, FAIL
   targets: clock skew top SS, target at most 40 ps, measured 39.7 ps over 7249 registers, pass
   targets: insertion delay of the five domains SS, target means within 100 ps, measured 45.9 ps apart

.. list-table:: Targets before and after the revision
   :header-rows: 1

   * - Target
     - Before (layouts of ``9887345``)
     - After
   * - Partition utilization (54% within 4 points)
     - 56.9%
     - 56.3%
   * - SLVT share, partition and top (at most 35%)
     - 9.7%, 3.2%
     - 10.6%, 1.1%
   * - Hold-buffer area, partition and top (under 10%)
     - 1.4%, 7.8%
     - 0.48%, 7.31%
   * - Channels (at most 12 um)
     - 10.04 um
     - 10.04 um
   * - Top tree skew at SS (40 ps)
     - 49.8 ps
     - 39.7 ps
   * - Partition tree skew at SS (30 ps)
     - within 30 ps
     - 56.9 ps (missed)
   * - Flat timing, func SS setup and FF hold
     - +9.8 ps, +3.1 ps
     - +23.1 ps, +3.6 ps

The partition's latest 69 registers at SS are lane 1's operand C and DOT8
result registers. Each group hangs on a tree behind its own clock gate, on
the same leaf of the main tree, and the tree builder balances those trees
apart from the main one, so they arrive about 40 ps after the others at SS
(the spread is 25.1 ps at FF). Sign-off's clock checks and every slack of
the partition pass with this tree, and the miss stays listed in
``signoff/pending``. Moving those gates' clock inputs to an earlier tap was
not tried.
