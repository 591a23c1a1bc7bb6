Flat IR drop of the strip
=========================

Sign-off judges the top against 1.9% of the 0.63 V supply and the partition
against 0.5%, and the project adds the two against 2.4% at the peak. Neither
run bounds its own part of the drop. The top's run ties all the pin pieces of
each partition into one node, and the partition's run is fed at one voltage
at every crossing with the top's M6 straps. Joining nodes of a resistive grid
can only lower its drop. The flat analysis solves the top's grid and the grids
of the four partitions as one network per rail, so that the sum can be
checked. The calibration below is from the development build of 20
December 2026, the layouts of release 1.0; the results give both those
layouts and the layouts of release 1.0.1.

Running it
----------

``make flat-ir`` dumps the supply grid of each level with
``scripts/flat_ir_dump.tcl`` and then runs ``scripts/flat_ir.py`` for the
func, shift and single-row cases. Everything goes to ``build/verify/flat_ir``,
with one ``flat_ir:`` line for each case and rail and ``summary.log`` and
``results.json`` beside the dumps. By default the dumps come from
``build/flow/LEVEL/finish.odb``. While the flow is being run again, those
databases no longer match the sign-off runs, and the script stops with an
error that names the first instance of the run that is missing from the
layout. With ``FLAT_IR_INPUT=signoff`` you get the dumps from the DEF that
the sign-off runs read (``build/signoff/LEVEL/layout/final.def``), and that
is how the figures here were made::

   make flat-ir FLAT_IR_INPUT=signoff
   make flat-ir-bad FLAT_IR_INPUT=signoff

The script needs numpy and scipy. It exits with 1 when the func or the shift
case misses 2.4%, and with 2 when an input is missing or unparsed or a solve
fails. The single-row case is reported with its verdict and does not change
the exit status there. ``make flat-ir-single`` solves it with each register
file at 1.5 mW, and there it decides (see the section on the single bump
row below).

The model
---------

Every supply wire and pin shape of a level becomes a chain of nodes along its
long axis. The nodes lie at via centres, current taps, source boxes and the
points where shapes of one layer overlap. Nodes closer than ten routing
pitches of their layer (0.36 um on M1 to M3, 0.8 um on M8 and M9) are merged,
as the sign-off solver merges them. A shape that another of the same layer
covers is dropped, and shapes that only overlap are joined at the middle of
the overlap. A via joins the shape under it to the shape over it with the cut
resistance divided by its cuts. Via arrays longer than the node pitch, such as
the M1-M2 arrays of the rails, are split into pieces along their length, each
with its share of the cuts. The sheet and cut resistances, the supply, the
instance powers and the source boxes are read from the ``::so::`` lines of
``build/signoff/RUN/ir/VDD.tcl`` and ``VSS.tcl``.

Each partition's grid is placed by the location and orientation of
``u_pair0`` to ``u_pair3`` (R0, R0, MY, MY). The partition's M5 straps reach
the top only through the top's own M5-M6 vias that land on them. A standard
cell draws watts / 0.63 V from the M1 rail of the net at its lower or upper
edge, under its centre. A macro's current is spread evenly over the vias that
land on its M4 pins. The macro pins are part of the network, because the M5
straps of the grid over a register file reach the rest of the net only
through them. The top's cells take the power of the top's run. The four
partitions are not loaded as lumps: each carries the partition's cells at the
power of the partition's run of the same workload. The top's M9 nodes inside
the source boxes of the top's run are held at 0.63 V (VDD) or 0 V (VSS).

The single-row sources come from the points of
``signoff/conure_vpu_single_power.toml``. Each point becomes a square as wide
as the M9 strap under it. The script checks that this rule turns the points
of ``signoff/conure_vpu_func_power.toml`` into exactly the boxes of the top's
func run, and it found the single-row boxes equal to those of the sign-off
run ``conure_vpu_single``.

The network is solved by conjugate gradients with an incomplete-LU
preconditioner, or with the diagonal where that stalls. A solve counts only
when the relative residual is below 1e-6 and the feeds deliver the load
current within 0.1%. Shapes with no path to a feed are counted and listed in
``results.json``. A case passes only when none float.

Calibration
-----------

Each level was also solved alone, fed as its sign-off run feeds it. The
standard cells of the partition agree with the sign-off solver to within a
few percent (mean drop at the cells 0.138 mV against 0.141 mV in the func VDD
run, correlation 0.95). The worst point of the partition is its register
file, and there the model differs. Sign-off's solver ties the centre of every
pin shape of a macro into one node and puts the whole current there. With the
current spread over the via landings, the partition-alone drop was 0.271%
against sign-off's 0.392%. With the macro pins tied as in sign-off
(``--macro-entry tied``), it is 0.377%. The table gives the tied figures of
the partition and of the top with its partitions lumped as in sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Rail
     - Flat model alone (%)
     - Sign-off (%)
   * - ``vpu_pair``
     - VDD
     - 0.377
     - 0.392
   * - ``vpu_pair``
     - VSS
     - 0.427
     - 0.377
   * - ``vpu_pair_shift``
     - VDD
     - 0.027
     - 0.027
   * - ``vpu_pair_shift``
     - VSS
     - 0.027
     - 0.025
   * - ``conure_vpu``
     - VDD
     - 1.169
     - 1.007
   * - ``conure_vpu``
     - VSS
     - 1.164
     - 1.046
   * - ``conure_vpu_shift``
     - VDD
     - 0.472
     - 0.441
   * - ``conure_vpu_shift``
     - VSS
     - 0.481
     - 0.418

The model reads up to 16% more than sign-off at the top and 13% more in the
partition's VSS grid, so it errs on the high side. The worst points of the
top fall where sign-off puts them (near 16 um, 1.35 um in the func run).

Results
-------

The first figures came from the layouts of release 1.0 (sign-off runs of
2026-12-20). There the split did not hold with any margin: at the functional
peak the flat drop was 2.39% on VSS, against 1.42% for the sum of the two
sign-off figures, and 2.49% with the register files' current tied as in
sign-off. On the first layout of release 1.0.1 (GDS inside the outline, the
new clock feeds) it read 2.411% on VSS and failed. Around the worst node, at
``u_pair0``'s register file A, the drop rose from about 9 mV on M8 and M9 to
15 mV on the macro's M4 pins. The register files draw most of a partition's
current at its north edge, through the few crossings of the sparse M6 set
with the partition's pin straps. Halving the resistance of each layer in
turn gave 2.20% for M6, 2.22% for the M5-M6 vias and 1.86% for M8 (already
at its widest strap and smallest spacing). The grid now carries the second M6
set, with a via at each of its crossings, over every partition above 54 um.

.. list-table::
   :header-rows: 1

   * - Case
     - Rail
     - Release 1.0 layout (%)
     - Before the M6 band (%)
     - With the M6 band (%)
     - Where, with the band
     - Sign-off sum, with the band (%)
   * - func
     - VDD
     - 2.354
     - 2.356
     - 1.859
     - ``u_pair1/u_rf_a.u_mem``, M4 at (102.30, 82.94)
     - 1.089 + 0.394 = 1.483
   * - func
     - VSS
     - 2.391
     - 2.411
     - 2.045
     - ``u_pair0/u_rf_a.u_mem``, M4 at (21.18, 83.71)
     - 1.008 + 0.379 = 1.387
   * - shift
     - VDD
     - 0.623
     -
     - 0.574
     - top, M1 at (18.65, 0.81)
     - 0.434 + 0.027 = 0.461
   * - shift
     - VSS
     - 0.560
     -
     - 0.523
     - top, M1 at (18.61, 82.08)
     - 0.398 + 0.025 = 0.423
   * - single
     - VDD
     - 4.519
     -
     - 3.950
     - ``u_pair0/u_rf_a.u_mem``
     - 1.852 + 0.394 = 2.245
   * - single
     - VSS
     - 5.269
     -
     - 5.288
     - ``u_pair3/u_rf_a.u_mem``
     - 2.468 + 0.379 = 2.847

The func and shift cases pass with the band, the single-row case misses as
sign-off's single-row run does. With the register files' current tied as in
sign-off, the func case reads 1.899% (VDD) and 2.121% (VSS). The figures with
the band are from the development build of 2026-12-21, the layouts of commit
``8a18e0d``. Each rail carries 145.6 mA in the func and single-row cases and
36.2 mA in shift, in about 312,000 nodes. A solve takes 5 to 7 s with the
incomplete LU and about 30 s with the diagonal, which the single-row case
needed. No shape floats in any case.

Bad input
---------

``make flat-ir-bad`` removes every M5-M6 via over ``u_pair0``
(``--cut V5:20.034,0,90.504,83.97``). The partition's grid is then cut off,
12,108 VDD and 12,112 VSS shapes float, 29.7 mA of load goes unfed, and the
run fails as expected::

   flat_ir: func: FAIL, worst 2.003 % of 0.63 V against 2.4 %, 24220 floating shapes
   flat_ir: the bad-input run failed as expected

A smaller cut that leaves the grid connected was also run. Removing the M5-M6
vias over the western half of ``u_pair0`` only (``--cut
V5:20.034,0,55.0,83.97``) raises the func drop from 14.8 mV to 214.9 mV
(34.1%), because ``u_rf_a`` is then fed sideways through the partition's M2
and M3. A cut of the M9 straps over a partition stops the run with an error
instead, since the sources of the top's run land on those straps.

Register files in shift
-----------------------

In the shift workload the register files take no clock edge. The port clock
gates tie ``test_enable`` low, and the scan enable holds their enables off.
The shift run therefore gives each register file only its leakage
(0.1289 mW). The bound below assumes that both port clocks run at the shift
period of 5.882 ns (170.0 MHz) with the gates open, and it takes the larger
figure wherever the behaviour is unknown.

.. list-table::
   :header-rows: 1

   * - Part
     - Source
     - Energy
     - Power (mW)
   * - ``rclk`` and ``wclk``
     - ``internal_power`` of each clock pin, 1.345 pJ a rise and 1.345 pJ a
       fall, not scaled from the view's 0.7 V
     - 5.38 pJ a cycle
     - 0.9147
   * - 142 input pins
     - 0.013 pJ a transition, every address, data, mask and enable pin
       toggling once a cycle, whether or not the enables are set
     - 1.846 pJ a cycle
     - 0.3138
   * - Output and the rest
     - what the func run gives ``u_rf_a.u_mem`` beyond its clocks and
       leakage, not scaled down to the shift rate
     -
     - 0.0689
   * - Register file
     -
     -
     - 1.2974
   * - Each port clock gate
     - ICGx2 internal energy with the gate open (at most 4.3 fJ a cycle)
       and the gated clock net (30 fF at 0.63 V), rounded up to 20 fJ
     -
     - 0.0034

With this power added to every register file and clock gate of every
partition (``--extra-power 'u_rf_*.u_mem=0.0012974' --extra-power
'u_rf_*.u_gate_*.u_icg=3.4e-6'``), each rail of the strip carries 61.0 mA
instead of 36.2 mA in shift. On the layouts of release 1.0 the flat drop
became 5.22 mV (0.828%) on VDD at ``u_pair0/u_rf_a.u_mem`` and 5.39 mV
(0.856%) on VSS in the top's region. On those of release 1.0.1 (development
build of 2026-12-21) it is 5.21 mV (0.826%) on VDD and 5.17 mV (0.820%) on
VSS, both in the top's west column, well inside 2.4%. The partition alone,
fed as in its sign-off run, reads
0.100% (VDD) and 0.084% (VSS) with the current over the landings and 0.159%
and 0.147% with the pins tied, against 0.5%.

Single bump row, release 1.1
----------------------------

With one bump row at its worst alignment each rail has a bump every
100 um, and a strip end lies 99 um from its rail's nearest bump (VDD at the
west end, VSS at the east end). In release 1.0.1 the worst nodes were
u_pair0's and u_pair3's register files A, and within 15 um of them M8 and M9
carried 80 to 95% of the drop: the current runs along the strip on M8, whose
straps are already the widest at the smallest spacing that the rules allow,
and down to the partition through M7 and M6. Three attempts were designed
from that profile, and the partitions' power was recovered at its causes
(``runs/power_breakdown.rst``).

.. list-table::
   :header-rows: 1

   * - Build
     - Top sign-off, VDD / VSS (1.9%)
     - Flat, views' power, VDD / VSS (2.4%)
     - Flat, 1.5 mW a register file, VDD / VSS
   * - Release 1.0.1
     - 1.852 / 2.468
     - 3.950 / 5.288
     - 2.389 / 2.920
   * - Attempt 1: four M6 sets over ``u_pair3`` (release 1.0.1's RTL)
     - pass / 2.394
     - 3.962 / 4.793
     - 2.358 / 2.689
   * - Attempt 2: and a third set over every partition above 54 um
     - 1.952 / 2.386
     - 3.749 / 4.769
     - 2.408 / 2.678
   * - Attempt 1 with the recovered power (new RTL)
     - 1.72 / 2.20
     - 3.666 / 4.464
     - 2.143 / 2.358
   * - Attempt 1, release 1.1's layouts (development build)
     - 1.73 / 2.20
     - 3.708 / 4.469
     - 2.174 / 2.363
   * - Attempt 3: six M6 sets over ``u_pair3`` (new RTL)
     - pass / 11.90
     - not run
     - not run

Attempt 1 puts a third and a fourth M6 set between the two over ``u_pair3``,
which no signal of the top crosses on M6, so that M6 carries part of the
east end's current beside M8. It routed clean and kept its setup (flow
+61.2 ps at SS). Attempt 2 added a third set over every partition above
54 um as well. M6's share over the middle of the strip stayed at 25.6%, under
30%, but the routes it displaced took the top's setup at SS to -121.8 ps, and
VDD rose above 1.9% in sign-off, so it was dropped. Attempt 3 filled the two
gaps of each M6 pitch over ``u_pair3`` with two straps each (six sets, 67% of
M6 there). Its keepouts for the new straps lay within the spacing rule of
the base straps, so the grid generator dropped the base M6 straps along the
rest of the strip (one VSS strap crossing x = 18 um against 17), and the top
read 11.9% at a buffer in the west column. That measured a broken grid, not
the idea, and it was not repeated.

With the recovered power and attempt 1, the single row passes the flat
analysis with each register file at the specification's 1.5 mW
(``make flat-ir-single``, ``--set-power 'u_rf_*.u_mem=0.0015'``), and the
same case at the views' power fails, so the check is seen to fail. Sign-off
counts each register file at its view's power (4.8, 2.4 and 4.2 mW) and can
only add to a macro's power. A sign-off run of the single row with each
partition counted at its power with 1.5 mW register files (10.34 mW, by
``macro_mw``, not committed) read 1.18% (VDD) and 1.33% (VSS), inside 1.9%,
so sign-off misses only because of the register files' counted power. The
pending row of ``conure_vpu_single`` therefore starts with ``tool:``, and
``make flat-ir-single`` stands in as the project's own check. The figures of
the new RTL are from the development build of release 1.1 (before its last
two ECO fixes); ``runs/release_1.1.rst`` gives the release's.

What the model leaves out
-------------------------

The analysis is static. It has no package or bump resistance, because the
feeds are ideal at the source boxes, and it does not model decoupling or
dynamic drop. The sheet resistances are the ones the sign-off run states, so
the model takes no account of temperature or of the width dependence of
resistance. A cell is tapped at one point on its rail instead of along its
pin, and the register files' and banks' own internal grids beyond their M4
pins are not known. The drop across the macro is therefore uncertain by about
0.1% of the supply, as the two macro models show. Signal wires, fill and the
partitions' abstracts play no part. The partition's power is that of its own
run for all four instances, so any difference in activity between the lanes
is not seen.
