Back end
========

Conure-VPU is built in two levels. The lane-pair partition ``vpu_pair`` is
hardened first, and the top ``conure_vpu`` places it four times as a hard
macro, from the abstract and the timing views of the finished partition. Each
level goes from its synthesized netlist through the stages below to a filled,
routed layout, its GDS and the views that the next level, the sign-off runs
and the integrator read. Every stage reads the database of the stage before
it and saves its own, so you can rerun any stage and look at any step.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Stage
     - Script
     - Result
   * - ``floorplan``
     - ``flow/floorplan.tcl``, ``flow/LEVEL_floorplan.tcl``
     - Outline, macros, rows, taps and ports (``floorplan.odb``)
   * - ``power_grid``
     - ``flow/power_grid.tcl``, ``flow/LEVEL_grid.tcl``,
       ``flow/LEVEL_power_grid.tcl``
     - Supply grid, and at the top the ports moved off the straps
       (``power_grid.odb``)
   * - ``scan_swap``
     - ``flow/scan_swap.tcl``
     - Every flop that has a scan twin swapped for it (``scan_swap.odb``)
   * - ``global_place``
     - ``flow/global_place.tcl``
     - Placement driven by timing and routability (``global_place.odb``)
   * - ``scan_stitch``
     - ``flow/scan_stitch.tcl``
     - Chains stitched by place, and the top's scan outputs gated by
       ``test_mode`` (``scan_stitch.odb``)
   * - ``place``
     - ``flow/place.tcl``
     - Port buffers, repair of slew, load and fan-out, legal placement
       (``place.odb``)
   * - ``cts``
     - ``flow/cts.tcl``
     - Clock trees, port budgets on the built tree, setup and hold repair at
       SS and FF, legal placement (``cts.odb``)
   * - ``route``
     - ``flow/route.tcl``
     - Global route without overflow, antenna check, detailed route
       (``route.odb``)
   * - ``eco``
     - ``flow/eco.tcl``
     - Repair of the setup and hold misses left on the extracted wires in
       ``func``, in rounds of incremental global and detailed routing
       (``eco.odb``)
   * - ``eco_test``
     - ``flow/eco_test.tcl``
     - The same repair in ``capture`` at FF, which times the shift and
       capture paths between the phases (``eco_test.odb``); in the
       partition also at SS, where the scan enable's tree is held to
       1,000 ps so that the timing view's minimum period fits the
       functional period
   * - ``eco_final``
     - ``flow/eco_final.tcl``
     - One more repair, for the slew limits that the test-mode hold
       buffers can break at SS: in ``func`` at SS and FF in the partition,
       in ``capture`` at SS and FF in the top, where the scan enable's tree is
       timed (``eco_final.odb``). A partition output whose net still breaks
       a slew limit gets a buffer next to its pin
   * - ``reroute``
     - ``flow/reroute.tcl``
     - A check of the wiring; where markers stay, the nets in them and
       every net on a cell within 2 um of them are routed again, and where
       markers still stay, every signal net (``reroute.odb``). Where the
       check finds nothing, the layout passes through
   * - ``finish``
     - ``flow/finish.tcl``
     - Fillers, a check of the wiring, the final DEF, the netlist with the
       scan chains and the SPEF (``finish.*``)

The GDS of each level is merged from the finished DEF by
``scripts/merge_gds.py``. The tools that run each step are listed in
``tools/README.rst``.

Running the flow
----------------

Each target rebuilds only what changed, by the content of its inputs.
Settings of every stage are in ``flow/LEVEL.cfg.tcl``. A change there, in
``flow/libs.tcl`` or in the constraints reruns the level from synthesis.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Target
     - Builds
   * - ``make place``
     - Both levels placed
   * - ``make check-floorplan``
     - The floorplan, grid and scan check of both placed levels
   * - ``make cts``
     - Clock trees of both levels
   * - ``make route``
     - Both levels routed and repaired (``reroute.odb``)
   * - ``make views``
     - The partition's LEF abstract and its Liberty views at SS, TT and FF
   * - ``make gds``
     - The GDS of both levels
   * - ``make handoff``
     - The hand-off folders ``build/handoff/LEVEL/``
   * - ``make reports``
     - The clock report and the worst slack of every mode and corner
   * - ``make images``
     - The placed and routed pictures in ``runs/``
   * - ``make``
     - All of the above
   * - ``make ir-estimate``
     - A drop estimate of one level's grid before sign-off (below)

The top's synthesis reads the partition's views, so ``make cts`` or ``make
route`` finishes the partition before it starts on the top. The partition's
views also depend on the top's settings, because the abstract draws the
partition's supply pins after the top's M6 straps. Every run uses eight
threads. With ``make -j2`` the partition's GDS, reports and pictures run
beside the top's stages.

Floorplan
---------

Both levels are 84 um tall, the tile pitch, and take the rows that fit in
that height. The partition's outline is frozen at ``frozen_width`` (70.47
um), which the top is built around. The floorplan still works out the width
that ``core_utilization`` would give and prints it beside the frozen one, and
the floorplan check fails when the cells and macros fill the core more than
``utilization_tolerance`` (4 points) away from ``core_utilization``. Without
``frozen_width`` the width follows the utilization.

The top takes the partition's width from the abstract and stops if the
partition is not as tall as the top's rows. The top's width is the west
column, the four partitions, the two channels and a top region sized for the
top's cells at ``top_region_utilization`` and both banks.

Row pieces narrower than ``min_row_width`` (18 um) beside the macros are
blocked and removed, because ASAP7 puts no taps in rows under 14 um. The
rows along the south and north edges are removed too, because the rails of
an edge row, their via stacks and the cells' wells reach up to 23 nm past
the outline, where an abutting block would meet them. The M2 tracks repeat
every row, so the next row keeps them. Taps stand every 25 um.

Power grid
----------

The partition's grid (``flow/vpu_pair_grid.tcl``) has M1 and M2 rails and
M3 and M5 straps every 2.7 um. The M5 straps run over the register files and
pick up their M4 stripes. They are the partition's supply pins, each one
whole from the south edge to the north edge. M3 lies between the M5 straps
and not under them, because M3 and M5 stacked on each other leave long M4
wires that break the M4 width rule. M3 stops at the macros.

``flow/vpu_pair_power_grid.tcl`` then adds a second M5 strap
(``lower_strap_width``, ``lower_strap_gap`` from the pin strap) beside each
pin strap. It runs from the south edge to ``lower_strap_clearance`` below the
macros, and over each register file whose M4 stripes both straps cross. Over
a register file the second strap takes two copies of the pin strap's vias,
one near each of its edges, so each macro's current enters the grid through
twice the cuts of the pin straps alone. The second straps stay out of the pin
channels between the macros, where M5 is the only vertical routing layer. No
via is copied beyond a strap width outside the outermost rows' rails, where
its patches would reach outside the die.

The top's grid (``flow/conure_vpu_grid.tcl``) has M1 and M2 rails, M5 straps
in the top region and the west column, M6 straps of both nets alternating
along the whole strip, M7 straps that tie M6 to M8, and M8 and M9 straps that
carry power only. Its pins are the M9 straps, where the bumps land. Over the
partitions named in ``m6_dense_instances`` (``u_pair3``) a second set of M6
straps lies halfway between the first, and over every partition above
``m6_dense_band_bottom`` (54 um), the band of the register files, which draw
most of a partition's current. ``flow/power_grid.tcl`` keeps the second set
off the rest of the strip with M6 obstructions, which it removes once the
grid is built. About 760 nets run from the west column along ``u_pair0`` on
M6, so below the band the west end keeps the sparser pattern.

The grid generator runs straps half a rail width past the core, which lies
on the die's edges, so the stage clips every supply strap and pin to the die
and stops if a via would reach past it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Setting
     - Value
     - Name in the settings
   * - M6 strap width
     - 0.288 um
     - ``m6_strap_width``
   * - Pitch of the M6 straps of one net
     - 5.12 um
     - ``m6_strap_pitch``
   * - First VDD strap
     - 1.0 um
     - ``m6_strap_offset``
   * - Bottom of the band with the second set over every partition
     - 54 um
     - ``m6_dense_band_bottom``
   * - Largest M6 track share of the straps
     - 30%
     - ``m6_power_share_max``

Every crossing of a top M6 strap with a partition's M5 pin strap of the same
net gets a via, and that via lies inside the M6 strap, so it takes no signal
track. The vias from M6 to M7 and from M8 to M9 use a cut pitch of 0.078 um
and 0.114 um, because the default arrays break the cut spacing rules. The
stage ends with a connection check of each net's grid.

The floorplan places the ports before the grid exists, so the power-grid
stage of the top (``flow/conure_vpu_power_grid.tcl``) moves every port that
lies on or within two tracks of a strap, partition or bank of its own layer.
The port slides along its edge to the nearest free track, or to the edge's
other pin layer when its own is full, and the stage stops if two ports share
a place or one is left on a strap.

``make check-floorplan`` checks the grid of the placed top. It fails when a
supply via at M6 or below over a partition lies outside an M6 strap of its
net, or when the M6 straps take more than ``m6_power_share_max`` of the M6
tracks anywhere between the outer edges of ``u_pair1`` and ``u_pair2``. A
track counts as taken where a signal wire on it would come within the
minimum spacing of a strap. The present grid takes 20.1%.

``make flat-ir`` solves the top's grid and the grids of the four placed
partitions as one network per rail, fed at the bumps, with every cell at the
power of its own level's sign-off run (``runs/flat_ir.rst``). It checks that
the drop of the whole strip stays within 2.4% of the supply at the peak,
which the two levels' sign-off figures alone cannot show.

``make ir-estimate`` solves the grid of a placed or finished level with the
instance powers of an earlier sign-off power run and the feed points of a
sign-off power include, which you choose with ``IR_LEVEL``, ``IR_STAGE``,
``IR_POWER`` and ``IR_SOURCES``. It runs in OpenROAD and reads high (7.8 mV
on the signed-off partition, where sign-off read 5.8 mV), so use it to rank
grids before you route them and leave the figure to sign-off.

Clock trees
-----------

Both levels build the tree with a bounded skew and price clock wires on M5,
whose resistance (19 ohm a micron) is far below the platform's clock
estimate. The register files and the scratchpad banks are taken off the
clock before the tree is built, because the tree builder would balance them
on a tree of their own and clock them far from their registers.

Each register-file port has a clock gate of its own, enabled by the port's
enable, so a register file has two clock pins on two roots (``rclk`` behind
the read gate and ``wclk`` behind the write gate). The stage groups the held
pins by macro and root. After the tree each group gets a buffer of its own
beside its pins, fed from the first tap of its root. Where the root is a
clock gate, the gate's clock input then moves along the taps of the gate's
own root, so that the gate's delay is taken from an earlier tap. Otherwise
the buffer's input moves along the taps of the root. The target is the mean
latency of the registers whose short paths end at the macro's inputs, less
the level's lead, at the last repair corner (FF). The stage tries up to eight
taps, stops when the pins come within 8 ps of the target, and keeps the
nearest tap. The moving pin hangs on a buffer of its own
(``macro_clock_feed``) placed beside the tap's driver. The taps are often
trunk nets, and hung straight on one, the wire to the macro delayed every
register below that trunk by up to 50 ps at SS.

With ``gated_branch_gates`` set (the partition), each gated branch is then
sped up, before the register files are hung. The builder hangs a clock gate
on the same level of the tree as the leaf buffers of the free registers and
puts a buffer of its own below the gate, so the gated registers came later
than the free ones by the gate's delay, about 20 ps at SS and 10 ps at FF.
Where one buffer drives all of a gate's registers, the stage tries the gate
at each listed size and threshold voltage, then the buffer at each listed
size no weaker than its own (``gated_branch_buffers``), and each keeps the
master that brings its registers' mean latency nearest the free registers'
mean at the worse of the two repair corners, measured on eight gated and
one in eight free registers. The buffer keeps driving the registers, so
their clock slew does not grow. Letting the gate drive its registers itself
balanced them as well but broke sign-off's clock slew limit at TT
(``runs/clock_tree_skew.rst``). The gates of two rows' height (``ICGx4DC``
and larger) are not listed, because the detailed placer finds no place for
them between the taps.

With ``skew_tuning_rounds`` set (the top), the stage then tunes the skew of
the largest clock domain by buffer sizes. Each round takes the leaf group
furthest from the middle of the domain's spread, tries every size of its
leaf buffer and of the buffer that drives it, and keeps the change that most
narrows the worst spread over both repair corners, with three registers of
each leaf standing for it. At the top the two west-column leaves, fed over
160 um from a trunk at the centre, otherwise come about 18 ps after the
rest.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Setting
     - ``vpu_pair``
     - ``conure_vpu``
     - Name in the settings
   * - Skew bound
     - 30 ps
     - 40 ps
     - ``clock_max_skew``
   * - Macro lead at FF
     - 0 ps
     - 60 ps
     - ``macro_clock_lead``
   * - Rounds of skew tuning
     - none
     - 24
     - ``skew_tuning_rounds``
   * - Gated branches: gate, buffer
     - ``ICGx2`` to ``ICGx5``, ``BUFx4f`` to ``BUFx24``, in R, L and SL
     - none
     - ``gated_branch_gates``, ``gated_branch_buffers``
   * - Setup margin of repair
     - 5 ps
     - 5 ps
     - ``setup_margin``
   * - Hold margin of repair
     - 8 ps
     - 5 ps
     - ``hold_margin``

The skew bound comes from the sign-off clock check, which holds the
registers on port paths within 5% of the period (59 ps) of their mean at
every corner. The tree builder keeps part of the bound back for legalizing
and routing, so half of the check's window is given to the tree. The top
gets 40 ps because its tree feeds four long branches to the partitions.

The partition's hold margin is 8 ps because hold inside a block reads 4 to 6
ps worse in flat timing than in the block alone. The ECO repairs hold again
when it falls under half the margin on the routed wires.

In the partition the tree starts at the ``clk`` pin. The read and write
clock pins of each register file reach the latency of their registers within
16 ps at SS and 9 ps at FF.

The builder takes a clock mux built from gates as a sink and builds nothing
behind it. The stage therefore builds a second tree on every net that such a
gate drives into register clock pins. At the top this is the register ring's
clock, behind its mux. In the test modes the mux passes the top's clock,
which it takes from a leaf of the top's tree, so the ring's registers would
be clocked later than the top's own by the depth of the ring's tree. The
mux's input from the top's tree is therefore moved to the tap that arrives
that much earlier at FF.

In the top the tree starts at ``clk`` and passes the five root gates at the
centre. Each partition's ``clk`` pin is balanced against the insertion delay
that its timing view states, and gate 4 clocks the top's own registers. The
scratchpad banks are set to lead the registers that drive them by 60 ps at
FF, where hold is closed, so that their 528 inputs need few hold buffers. The
setup slack of the bank inputs pays for the larger lead at SS.

Once the tree is built the constraints are read again with
``::clock_tree_built`` set, so that the port budgets count from the mean
clock arrival of the tree. Setup is then repaired, then hold, for which the
HB delay cells are allowed.

Routing
-------

The partition routes signals on M2 to M5, and the top on M2 to M7, with M6
along the strip and M7 across it. M8 and M9 carry power only. The routing
stages leave the power grid as it is.

Global routing keeps back part of each layer's capacity for the detailed
router (``layer_adjustments``). The stage stops if any overflow is left, so
the adjustments are judged at global routing and never at the end of
detailed routing. ASAP7's technology LEF states no antenna rules, so the
antenna check runs and finds nothing to hold the nets to.

Detailed routing runs again from the wires left, up to twice, while
markers remain and their count falls.

The ECO stage repairs the routed layout in at most three rounds. Each round
extracts the wires, puts a buffer at any port that has none of its own,
repairs slew and load limits, setup and hold, legalizes the touched cells and
routes them again incrementally. Port buffering skips ports under case
analysis (such as ``scan_en``), clock inputs (such as ``ring_clk``) and the
``scan_out`` gates added after it, which is why the ECO buffers them. The
router's timer reads the slew at the far end of a long wire lower than the
sign-off timer, so the first round repairs slew under a margin
(``slew_margin``). The margin is 40% in the partition and 10% at the top,
where 40% added more buffers than detailed routing could place.

The repair runs first in ``func`` at SS and FF, and then in ``capture`` at FF
alone, because only the test modes time the scan inputs of the partitions
against their own phases and the chains into the register ring. With both
corners loaded, the phase clocks take latency from each, and hold repair
padded those inputs with several times their miss. The test-mode repair
cannot see the functional budgets of the same ports, so read its results in
every mode afterwards (``make reports``). The RTL is never changed for
timing.

Finishing and the GDS
---------------------

Fillers of all three threshold flavours fill the rows, because each flavour
has its own implant. The router's check then runs on the filled layout. The
netlist is written without fillers and without tap cells, which no Liberty
describes, so that a timer reads the hand-off netlist without a black-box
warning. ASAP7 has one set of extraction rules, so a single SPEF serves SS, TT
and FF. Where the check leaves markers, the extraction is made despite the
shorts and opens among them, so that the views and reports still come out,
and the markers are printed in the log. Such a layout is not clean and must
not be signed off.

``scripts/merge_gds.py`` reads the finished DEF with the platform's layer
map, empties every cell that the DEF's LEF gave, and reads the kit's cell
GDS into them. The fake memories ship no layout and stay empty cells, like
the flow's ``GDS_ALLOW_EMPTY``. At the top, the partition's own GDS is read
in after its copies of the kit cells are emptied, and any of its cells whose
name meets a different top cell is renamed. The KLayout deck reads drawn
metal only, so the pin shapes of the level's own ports (datatype 251) are
copied to the drawn datatype.

Partition views
---------------

The views are written from the finished partition with its extracted
parasitics, one corner in each run of the tool. With several corners loaded,
every view would take the slow clock-to-output and hide hold misses at the
top. They are timed in capture mode, in which every arc is open, without the
``set_driving_cell`` lines, whose delay would be counted into every arc, and
without derates, which the top applies to the view.

The abstract draws each M5 supply pin strap as abutting pieces, one centred
on each crossing with a top M6 strap of its net, with the boundaries halfway
between two crossings. The crossings come from the M6 settings in
``flow/conure_vpu.cfg.tcl``. The top's drop analysis joins a block's current
to the centre of each of its pin shapes, so with one shape a strap the
current would enter halfway up each strap and run along it to the top's vias,
a drop that the partition's own run already counts. Note that the analysis
also ties all pin shapes of a block together, so at the top each partition
behaves as one node fed at all its crossings. The partition's own IR run is
fed at the same crossings, at one voltage.

Hand-off
--------

``make handoff`` collects each level in ``build/handoff/LEVEL/``, and the
chain and phase definitions of both levels in
``build/handoff/scan_chains.json``. A clean run builds both levels first.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``LEVEL.gds``
     - Merged layout
   * - ``LEVEL.v``
     - Netlist with the scan chains, without fillers and tap cells
   * - ``LEVEL.spef``
     - Extracted parasitics, for every corner
   * - ``LEVEL.lef``
     - Abstract
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - Timing views
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_capture.sdc``
     - Standalone constraints of each mode
   * - ``signoff/``
     - Hold reports at FF of every mode and IR reports of the func and
       shift workloads, from ``make handoff-reports``

The top's views are written by ``flow/views.tcl`` in the same way as the
partition's, one corner in each run, in capture mode and without port drivers
or derates. Case analysis is left out as well, so that ``test_mode`` stays
free and the view keeps the arcs of ``ring_clk`` beside those of the scan
phases.

``scripts/standalone_sdc.tcl`` reads each mode's constraints once on the
finished layout at SS, behind the clock tree, and writes them out as
resolved. The written file sources nothing and needs neither the sign-off
command's constraint procedures nor a path of this machine. Each port delay
keeps the register that those procedures chose as its ``-reference_pin``,
so a port budget still counts from the mean clock arrival.

``make signoff`` writes the sign-off power includes again from the finished
layouts, runs each level in the func and the shift workload, the partition
first, and ends with the project's netlist checks and ``make
handoff-reports``. ``scripts/collect_signoff.py`` stops without copying
anything when a run or a report is missing. Each copy begins with the run's
name, verdict and the time its ``report.json`` was written, and with the
run's inputs that have changed since.

``make handoff-check`` reads the hand-off folders as an integrator would and
fails on any of these:

* a LEF outline that differs from the GDS cell's bounding box, a LEF pin
  shape without GDS metal of its layer on the pin's own labelled net, a GDS
  label without a LEF pin, or GDS metal outside the LEF's pins and
  obstructions of its layer,
* a Liberty pin or a LEF pin whose name, direction or bus width differs
  from the netlist's ports,
* any warning or error when a mode's constraints are read into a fresh
  OpenSTA run with the netlist, its SPEF and the SS Liberty (the kit's own
  Liberty warnings aside),
* a chain in ``scan_chains.json`` whose ports, phase, length, flops or
  inversion parity do not agree with the netlists.

Reports
-------

``scripts/clock_report.tcl`` prints the insertion delay (least, mean and
largest latency) and the skew of each clock domain at SS and FF: ``clk`` in
the partition, and ``clk_top``, ``u_pair0`` to ``u_pair3``, the phase
generator and the ring domain at the top. At the top a partition's latency
is its pin's latency plus its own tree, which is read from the partition's
clock report. ``scripts/mode_timing.tcl`` times each mode at one corner in
each run, on the finished layout and its parasitics. The results of each run
are recorded in ``runs/``.
