First whole sign-off of the partition
=====================================

``signoff run signoff/vpu_pair.toml`` on the finished partition (the flow's
``finish.def`` and ``vpu_pair.gds``), in all three modes at SS, TT and FF,
took 18 minutes on four cores. It passed 22 checks and failed six.

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  clocks       15 of 15 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  routing       6 of 6 items passed
   PASS  lvs           7 of 7 items passed
   FAIL  electrical   9 of 19 items passed
     slew/func/SS: 74 pins over; worst u_lane0.u_gate_unit.u_icg/ENA 0.4733 ns (at most 0.32)
     port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
   FAIL  equiv        registers: 2170 of 2171 registers' next states differ
   FAIL  rtl          registers: 2165 of 2166 registers' next states differ from the RTL
   FAIL  ir           drop/VDD: 0.99159 % (at most 0.6), 6.25 mV at clkbuf_0__02370_
                      drop/VSS: 0.99794 % (at most 0.6)
   FAIL  drc          rule/M4.W.2: 52 of 'Max. vertical width of M4 : 480nm'
   figures: setup_slack_ns=0.01859 hold_slack_ns=0.010788 clock_skew_ns=0.028196
            power_mw=26.307 utilisation_pct=57.7 placed_cells=20330

Diagnosis
---------

- ``equiv`` and ``rtl``: every scan flop's enable pin comes from the
  partition's scan-enable register, which has no reset. The comparison holds
  the ``scan_en`` port at 0, but the register may start at 1, so every
  flop's next state may be its scan input. The configuration now also holds
  the scan flops' enable pins (``SDFH*/SE``) at 0 for the functional
  comparison, as the project's own equivalence step in CI does.
- ``electrical``: the unit clock gates' enables and a few wide fan-outs miss
  the 320 ps slew limit at SS; repair did not run against the SDC's slew
  limit at SS in the ECO stage. ``scan_en`` reaches its register with no
  input buffer.
- ``ir``: the sources are the partition's M5 straps only where the top's
  via bands land, so the drop along the straps between the bands counts
  here. The worst point is at the clock root buffers in the middle of the
  partition, between the bands.
- ``drc``: 52 M4 shapes wider than 480 nm, all in the partition's own
  layout.
- ``record``: no ``runs/signoff.csv`` had been recorded.

Not yet run again after the changes above.
