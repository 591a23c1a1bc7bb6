Development runs before release 1.2
===================================

Release 1.2 mends three RTL defects: a thread's TLOAD and TSTORE on shared
rows ran out of program order, a ring read in flight at a reset of one
domain could be answered with err 0 and mixed bits, and the scratchpad
banks were enabled and written during scan shift. The commits give each
defect, its mend and the test that fails before the mend. These runs took
the mended RTL through layout on the development build, before the release
run, and found the shape of the TSTORE check and the flow that release 1.2
keeps.

The partition's RTL did not change. Every run below reused the partition's
layout, which equals release 1.1.1's (its finished database was not
rebuilt by any of them), and changed the top alone.

The first mend and release 1.1.1's flow
---------------------------------------

The first mend of the transfer order compared each of the load engine's 16
tags with the rows of a held TSTORE. The top synthesized to 23,657 cells
against release 1.1.1's 22,562. On release 1.1.1's flow its layout missed
two targets:

- Setup at SS in func read -47.1 ps, on ``u_load.buf_odd`` to
  ``u_spad.u_bank1.u_mem/wd_in[60]``. It read +69.0 ps after the
  functional ECO. The final ECO round, which repairs in capture mode at SS
  and FF, put slew and wire buffers on that net and nothing timed it in
  func afterwards.
- The top's tree skew read 43.9 ps at SS against 40 ps (37.1 ps at FF).
  The late end was the store engine's gated data buffers, whose gated
  branches the tree builder hung below a ``BUFx4``, and the placement
  estimate that the tree stage tunes on put them 30 ps earlier than their
  routed wires.

A functional repair stage after the final ECO (``eco_func``, commit
``f97c8c7``) took setup back to +69.0 ps. A whole sign-off run of that
layout passed every check but three. ``levels`` and ``record`` failed as
expected in a run with no partition run beside it and with the RTL's new
figures. ``electrical`` failed on the slew at three of ``u_pair0``'s
inputs, worst ``uop_imm[9]`` with 0.2753 ns against 0.2555 ns.

The slew at ``u_pair0``'s channel pins
--------------------------------------

``u_pair0``'s pins lie on its east edge, on the 10 um channel to
``u_pair1``, which carries wires only. A repair buffer for such a pin can
only stand in the west column, 70 um away, or in the top's region beyond
``u_pair1``. The repairs put them in the west column, and the router took
their wires over ``u_pair0``. On one layout the wire from
``load_slew11624`` to ``u_pair0/scan_in[5]`` ran 190 um (94 um on M6, 93 um
on M7) for a 73 um span. Upsizing such a driver to ``BUFx24`` took the
slew from 298 to 281 ps only, because the wire dominates.

Release 1.1.1 had the same structure with little margin: its top, rebuilt
from ``b251329``, reads 233.8 ps against 244.7 ps at ``u_pair0/uop_ra[2]``
on the flow's own timer.

Attempts
--------

Figures are at SS, from the flow's ``make targets`` and from sign-off's
``slack`` and ``electrical`` checks (``signoff run --only
slack,electrical``), each on its own layout.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 32

   * - Layout
     - Setup (SS)
     - Tree skew SS / FF
     - Sign-off slew
   * - First mend, release 1.1.1's flow
     - -47.1 ps
     - 43.9 / 37.1 ps
     - not run
   * - and ``eco_func`` without a slew margin (``f97c8c7``)
     - +69.0 ps
     - 43.9 / 37.1 ps
     - 3 pins over, 0.2753 ns against 0.2555
   * - and skew tuning three buffers above each leaf, placement estimate
     - not read
     - 54.4 / 39.6 ps
     - not run
   * - the same on global-route wires
     - not read
     - 42.3 / 37.3 ps
     - not run
   * - and a looser rule that kept any change bringing a leaf nearer the
       middle
     - not read
     - 52.9 / 38.8 ps
     - not run
   * - global-route tuning at the tree and tuning again on the extracted
       wires of the first routed ECO round, ``eco_func`` under the 10%
       slew margin
     - +61.6 ps
     - 38.0 / 34.7 ps
     - 6 pins over, 0.3014 ns against 0.241
   * - the same, ``eco_func`` without a margin
     - +61.6 ps
     - 37.8 / 34.6 ps
     - 6 pins over, 0.2995 ns against 0.241
   * - and no capacity held back on M6 and M7 in global routing
     - +62.1 ps
     - 37.6 / 32.1 ps
     - 5 pins over, 0.2601 ns against 0.241
   * - and M8 for signals
     - +61.2 ps
     - 40.0 / **44.6** ps
     - 4 pins over, 0.3881 ns against 0.32
   * - the TSTORE check without a compare per tag (22,983 cells), with the
       M6 and M7 setting
     - +60.8 ps
     - 26.8 / 22.0 ps
     - 1 pin over, ``u_pair0/scan_in[5]`` 0.2689 ns against 0.2488
   * - the same and M8
     - +60.7 ps
     - 29.5 / 22.9 ps
     - 2 pins over, 0.335 ns against 0.32
   * - the same with M8, ``eco_func`` repairing timing only
     - +60.7 ps
     - 29.5 / 22.9 ps
     - 2 pins over, 0.3347 ns against 0.32
   * - the same without M8
     - +60.8 ps
     - 26.8 / 22.0 ps
     - 1 pin over, 0.269 ns against 0.2488
   * - **the TSTORE check without a compare per tag, release 1.1.1's flow**
     - **+68.8 ps** (hold at FF +8.1 ps)
     - **31.4 / 21.7 ps**
     - **passed** (slack passed, setup +77.7 ps, hold +7.7 ps)

Two findings ruled out M8 for signals: it moved the top's clock wiring
past the skew target at FF, and on one net that crosses both west
partitions (``net944``, into ``load_slew13804``) the flow's own extraction
read 124 ps of slew where sign-off read 335 ps.

The TSTORE check without a compare per tag waits for every line that the
load engine has requested for the thread, and compares rows only with the
lines not yet requested. It keeps program order and removes 674 cells. On
release 1.1.1's flow its layout met every target and both sign-off checks
above, so release 1.2 keeps release 1.1.1's flow unchanged. The
``eco_func`` stage stays in ``flow/retired/`` and runs at ``f97c8c7``. The
skew tuning changes were tried on development copies only and were not
committed.

Not run on these layouts: the flat IR and flat timing checks, the scan and
four-state simulations, and whole sign-off runs, except the one on the
``f97c8c7`` layout above. The release run covers them.
