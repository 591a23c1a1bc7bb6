Clock-tree skew of both levels
==============================

Release 1.0 left the partition's tree at 56.9 ps of skew at SS against the
30 ps set for it. The latest registers were lane 1's operand C and DOT8
result registers, each group behind its own clock gate, which pointed at
the gated branches.

The tree itself was not the cause. Measured with the timer and placement
parasitics at each step of the clock stage on the same placement, the
partition read 21.6 ps of skew at SS right after the tree was built and
73.5 ps once the register files were connected. The register files' clock
pins are kept off the tree and hung afterwards on the tap whose latency
suits their hold, and where a register file has its own port gate, the
gate's clock input moves instead. Those taps were often trunk nets
(``clknet_1_0__f_clk``, for instance), and the wire from a trunk to a
register file on the north edge delayed every register below that trunk,
gated groups among them. Each moved pin now hangs on a buffer of its own
(``macro_clock_feed``) placed beside the tap's driver, so the trunk sees one
input pin.

A first attempt moved every gate whose registers were off the main tree's
mean to an earlier tap. Eight gates landed on one leaf net and the main
tree then spread from 163.7 to 220.9 ps, so that change was dropped.

At the top, the two leaves of the west column are fed over 160 um from a
trunk at the centre and came 18 ps after every other leaf (48.8 ps of skew
at SS against 40). After the tree the clock stage now resizes, round by
round, the leaf buffer or its driver of the leaf group furthest from the
middle of the spread, and keeps a change only where it narrows the worst
spread over both repair corners. At the top nine changes took the estimate
from 40.3 to 31.2 ps. The partition does not tune: there the routed skew
came out 0.5 ps worse with tuning than without.

Release 1.1 added eleven clock gates to the partition, and its tree then
spread 32.0 ps at SS (178.0 to 210.0 ps over 2,171 registers). Read on the
finished layout of the release, the 1,074 free registers arrived at 178 to
198 ps and every gated group at 195 to 210 ps: the builder hung each gate
on the same level as the free registers' leaf buffers (its clock input at
127 to 146 ps) and put one buffer of its own below it, so each gated group
came later by the gate's own delay, about 20 ps at SS and 10 ps at FF.

Three ways were tried on the development build (2026-12-21, placement
parasitics in the clock stage unless marked):

- Each gate's clock input moved to an earlier tap through a buffer of its
  own. The earlier taps lie one level (about 45 ps) apart, so most gates
  landed on the root net, 12 to 17 ps early, and the 28 buffers on the root
  slowed the free registers by 11 ps. Dropped.
- Each gate drove its registers itself: the buffer below it was taken out
  and the gate sized (x2 to x5, R, L and SL) to the free registers' mean.
  Every gate came within 6.4 ps of it, and the finished partition read
  21.9 ps of skew at SS and 19.3 ps at FF. But sign-off's clock check then
  failed the clock slew at TT (81.0 ps at ``u_lane1.operand_c[23]`` against
  60 ps, 441 of 2,171 clock pins over), its electrical check two data pins
  at SS (0.3248 ns against 0.32), and the project's flat timing read
  -34.6 ps at SS on the scan-in path of ``u_pair3``'s first chain. Its
  routing ECOs also left nine shorts beside register file B's read pins,
  which the new reroute stage cleared. Dropped. The gates of two rows'
  height (``ICGx4DC`` and larger) found no place between the taps.
- The buffer stays below each gate and keeps driving the registers; the
  gate is tried at each size (x2 to x5) and threshold voltage (R, L, SL),
  then the buffer at each size no weaker than its own in any threshold
  voltage, and each keeps the master that brings the registers' mean
  latency nearest the free registers' at the worse repair corner. Every
  gated group then lies within 7.9 ps of the free registers' mean, against
  8.3 to 18.4 ps before; almost every gate takes ``ICGx2`` in SLVT. This is
  the flow's step now (``gated_branch_gates``, ``gated_branch_buffers``).

The chosen way was then built through sign-off. ``make signoff`` from a
fresh clone of ``2961677`` ended ``SIGNOFF PASS`` (29 checks) for
``vpu_pair`` and ``vpu_pair_shift``: 17.32 and 2.88 mW, setup +20.3 ps at
SS, hold +11.1 ps at FF, clock slew and every electrical limit met, and the
tree at 20.1 ps at SS and 24.5 ps at FF by ``make targets``. The top built
on those views then missed hold by 9.7 ps at FF in shift and capture, at
``u_spad.write_row[39]``, behind a buffer that the final ECO round had put
on the scan-in net for a slew at SS, the only corner that round timed. The
round now runs at SS and FF (commit ``9f81a94``), and the development
sign-off of the top on that commit read ``SIGNOFF PASS`` (29 checks) in func, with the record
written by that run, at 81.20 mW, setup +72.2 ps at SS and hold +10.3 ps
at FF; the shift run passed every check but ``record``, whose shift figures
the top's new synthesis moved (22,562 cells against 23,222, cell area 5,370
against 5,561 um2) and which was not renewed. The top's tree spreads 39.0 ps
at SS against its 40 ps.

.. list-table::
   :header-rows: 1

   * - Level and run
     - Skew at SS (ps)
     - Skew at FF (ps)
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``vpu_pair``, release 1.0 (sign-off)
     - 56.9
     - 25.1
     - +31.7
     - +7.6
   * - ``vpu_pair``, feed buffers (flow)
     - 28.3
     - 19.8
     - +23.6
     - +11.0
   * - ``vpu_pair``, release 1.0.1 (sign-off)
     - 28.3
     - 19.8
     - +32.0
     - +10.8
   * - ``vpu_pair``, release 1.1 (sign-off)
     - 32.0
     - 23.6
     - +16.6
     - +10.2
   * - ``vpu_pair``, gates as leaves (flow; dropped)
     - 21.9
     - 19.3
     - +10.9
     - +12.3
   * - ``vpu_pair``, gate and buffer masters (sign-off, clone of ``2961677``)
     - 20.1
     - 24.5
     - +20.3
     - +11.1
   * - ``conure_vpu``, release 1.0 (sign-off)
     - 39.7
     - 30.4
     - +41.3
     - +6.2
   * - ``conure_vpu``, new floorplan, no tuning (flow)
     - 48.8
     - 43.8
     - +10.4
     - +8.6
   * - ``conure_vpu``, feed buffers and tuning (flow)
     - 34.6
     - 35.8
     - +12.9
     - +8.8
   * - ``conure_vpu``, with the M6 band of the flat IR fix (flow)
     - 29.1
     - 24.4
     - +19.7
     - +5.4
   * - ``conure_vpu``, release 1.0.1 (sign-off)
     - 29.1
     - 24.4
     - +38.4
     - +6.2
   * - ``conure_vpu``, release 1.1 (sign-off)
     - 33.6
     - 32.7
     - +57.0
     - +9.0
   * - ``conure_vpu``, final ECO at SS and FF (development sign-off of ``9f81a94``)
     - 39.0
     - 28.5
     - +72.2
     - +10.3

Skew is the flow's clock report on extracted parasitics (``make targets``
reads the same). Rows marked flow give the flow's finished timing on the
development build of 2026-12-21; rows marked sign-off give the sign-off
slack of the release runs. The top loses about 40 ps of setup to the
test-mode hold repair after the functional repair has reached +60 ps; its
worst paths end at the banks' write-data pins. Flat, with both levels'
parasitics, the strip's registers of ``clk`` spread 55.4 ps at SS and 46.4
ps at FF across the five domains, and hold at FF is met in every mode
(+1.9 ps in func, +5.4 ps in shift and capture), as the release record
gives.
