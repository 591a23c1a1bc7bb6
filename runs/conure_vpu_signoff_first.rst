First whole sign-off of the top
===============================

``signoff run signoff/conure_vpu.toml`` on the finished top of 10:01 (the
layout built before the M9 change, with the routed partition's views), in
all three modes at SS, TT and FF, on four cores, took 59 minutes. It passed 20 checks and failed ten.

.. code-block:: text

   PASS  placement, size, structure, grid, design, equiv, rtl, coverage,
         mutants, parasitics, corners, bench, power, macros, clocks, sdc,
         constrained, exceptions, goals
   FAIL  drc          211 markers: M4.W.2 53, M4.W.3 130, M4.S.2 12, M5.S.1 8, ...
   FAIL  ir           power.sources: ['M9', 93.0, 42.785] lies on no wire of VDD
   FAIL  levels       vpu_pair: build/signoff/full_pair/report.json says FAIL
   figures: setup_slack_ns=-0.59746 hold_slack_ns=0.004361 clock_skew_ns=0.18259
            power_mw=126.89 (macros 118.33) placed_cells=39963
   FAIL  crossings    unlisted/func: 580 crossings with no [[crossing]] entry:
                      ring_rst_n to u_reset.u_ring_core_sync.stage[0] ...
   FAIL  lvs          14 shorts: VDD to iss_instr[54] to ring_in_frame[35] ...
   FAIL  electrical   slew/func/SS: 36 pins over; worst u_load.tag_thread[3]/SE 0.3843 ns
                      port_buffers: 32 ports (ring_clk, scan_out[*])
   FAIL  slack        setup/func/SS: -0.59746 ns, scan_in[34] to
                      u_ring.ring_out_frame[23]/SI; 12 of 16060 endpoints miss
   FAIL  routing      Lef58EolKeepOut/M4: 27, Corner_Spacing/M4: 7, ... at the ports
   FAIL  gatesim      final/test=shift: frame leaves the node, but none was expected

Diagnosis
---------

- ``crossings``: the reset synchronizers and the ring crossing are real
  synchronizers and a four-phase handshake, but the configuration lists no
  ``[[crossing]]`` entry yet.
- ``lvs`` and ``routing``: the floorplan placed some ports where the power
  grid later drew its M5 and M6 straps (runs/conure_vpu_route.rst), and the
  bank 0 pin edge is crowded.
- ``slack``: the hold repair for the shift paths into the ring node padded
  the path from ``scan_in[34]``, which broke its func setup. The clock stage
  now clocks the ring node's test clock from an earlier tap instead, so that
  no padding is needed; that rebuild had not been signed off.
- ``gatesim``: on the netlist the chains shift noise through the ring node's
  output register, and the bench's ring master still took one frame in the
  ring cycle after it stopped. The bench now waits for its ready to fall
  before test mode; not rerun on the netlist yet.
- ``drc``: the same port and pin-edge places as ``routing`` and ``lvs``, and
  M4 shapes at the partitions' and banks' pins.
- ``levels``: the partition's own whole run has not passed.
- ``ir``: the committed feed points lie on the new M9 straps, which this
  layout lacks; on this layout the top dropped 20% to 26% in a trial
  (runs/ir_first.rst).
