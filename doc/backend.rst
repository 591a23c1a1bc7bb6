Back end
========

The back end takes each level from its placed database to a filled, routed
layout, its GDS and the views that the next level and the sign-off runs read.
The partition ``vpu_pair`` is finished first, because the top places it as a
hard macro from the abstract and the timing views of its routed layout. Every
stage reads the database of the stage before it and saves its own, so you can
rerun any stage and look at any step.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Stage
     - Script
     - Result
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
       capture paths between the phases (``eco_test.odb``)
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
   * - ``make cts``
     - Clock trees of both levels
   * - ``make route``
     - Both levels routed and repaired (``eco_test.odb``)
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

The top's synthesis reads the partition's views, so ``make cts`` or ``make
route`` finishes the partition before it starts on the top. Every run uses
eight threads. With ``make -j2`` the partition's GDS, reports and pictures
run beside the top's stages.

Clock trees
-----------

Both levels build the tree with a bounded skew and price clock wires on M5,
whose resistance (19 ohm a micron) is far below the platform's clock
estimate. The register files and the scratchpad banks are taken off the
clock before the tree is built, because the tree builder would balance them
on a tree of their own and clock them far from their registers. After the
tree each macro gets a buffer of its own beside its clock pins. Its input is
moved along the nets of the macro's clock root until the macro's pins reach
the mean latency of the registers whose short paths end at its inputs, less
the level's lead.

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

In the partition the tree starts at the ``clk`` pin. The register files
follow their drivers within 20 ps at SS and 8 ps at FF.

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
that its timing view states, and gate 4 clocks the top's own registers.
The scratchpad banks are set to lead the registers that drive them by 60 ps
at FF, where hold is closed, so that their 528 inputs need few hold buffers.
The taps of the tree give 53 to 60 ps at FF, and about 100 ps at SS, which
the setup slack of the bank inputs pays.

Once the tree is built the constraints are read again with
``::clock_tree_built`` set, so that the port budgets count from the mean
clock arrival of the tree. Setup is then repaired, then hold, for which the
HB delay cells are allowed.

Routing
-------

The partition routes signals on M2 to M5, and the top on M2 to M7, with M6
along the strip and M7 across it. M8 and M9 carry power only. The power grid
of the top keeps its via stacks over ``u_pair1`` and ``u_pair2`` in a
northern and a southern band, and the routing stages leave the grid as it
is.

The floorplan places the ports before the grid exists, so the power-grid
stage of the top moves every port that lies on or within two tracks of a
strap, partition or bank of its own layer. The port slides along its edge to
the nearest free track, or to the edge's other pin layer when its own is
full, and the stage stops if two ports share a place or one is left on a
strap.

Global routing keeps back part of each layer's capacity for the detailed
router (``layer_adjustments``). The stage stops if any overflow is left, so
the adjustments are judged at global routing and never at the end of
detailed routing. ASAP7's technology LEF states no antenna rules, so the
antenna check runs and finds nothing to hold the nets to.

Detailed routing runs again from the wires left, up to twice, while
markers remain and their count falls.

The ECO stage repairs the routed layout in at most three rounds. Each round
extracts the wires, puts a buffer at any port that has none of its own (port
buffering skips ports under case analysis, such as ``scan_en``, clock inputs
such as ``ring_clk``, and the ``scan_out`` gates added after it), repairs slew and load limits, setup and hold, legalizes the
touched cells and routes them again incrementally. The router's timer reads
the slew at the far end of a long wire lower than the sign-off timer, so the
first round repairs slew under a margin (``slew_margin``): 40% in the
partition, and 10% at the top, where 40% added more buffers than detailed
routing could place. It runs first in
``func`` at SS and FF, and then in ``capture`` at FF alone, because only the
test modes time the scan inputs of the partitions against their own phases
and the chains into the register ring. With both corners loaded, the phase
clocks take latency from each, and hold repair padded those inputs with
several times their miss. The test-mode repair cannot see the functional budgets of the same
ports, so its results must be read in every mode afterwards
(``make reports``). The RTL is never changed for timing.

Finishing and the GDS
---------------------

Fillers of all three threshold flavours fill the rows, because each flavour
has its own implant. The router's check then runs on the filled layout. The
netlist is written without fillers. ASAP7 has one set of extraction rules, so
a single SPEF serves SS, TT and FF. Where the check leaves markers, the
extraction is made despite the shorts and opens among them, so that the
views and reports still come out, and the markers are printed in the log.
Such a layout is not clean and must not be signed off.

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
parasitics, one corner a session. With several corners loaded, every view
would take the slow clock-to-output and hide hold misses at the top. They are
timed in capture mode, in which every arc is open, without the
``set_driving_cell`` lines, whose delay would be counted into every arc, and
without derates, which the top applies to the view. The abstract keeps the
supply pin shapes only inside the two via bands, because the top lands its
vias there and the partition's own drop is signed off from there.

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
     - Netlist with the scan chains, without fillers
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
partition's, one corner a session, in capture mode and without port drivers
or derates. Case analysis is left out as well, so that ``test_mode`` stays
free and the view keeps the arcs of ``ring_clk`` beside those of the scan
phases.

``scripts/standalone_sdc.tcl`` reads each mode's constraints once on the
finished layout at SS, behind the clock tree, and writes them out as
resolved. The written file sources nothing and needs neither the sign-off
helper nor a path of this machine. Each port delay keeps the register that
the helper chose as its ``-reference_pin``, so a port budget still counts
from the mean clock arrival.

Run ``make handoff-reports`` after ``make signoff`` and the shift power runs,
which you start with ``-D power=shift`` and ``--out build/signoff/LEVEL_shift``.
``scripts/collect_signoff.py`` stops without copying anything when a run or
a report is missing. Each copy begins with the run's name, verdict and the
time its ``report.json`` was written, and with the run's inputs that have
changed since.

``make handoff-check`` reads the hand-off folders as an integrator would and
fails on any of these:

* a LEF outline that differs from the GDS cell's bounding box, a LEF pin
  shape without GDS metal of its layer on the pin's own labelled net, a GDS
  label without a LEF pin, or GDS metal outside the LEF's pins and
  obstructions of its layer,
* a Liberty pin or a LEF pin whose name, direction or bus width differs
  from the netlist's ports,
* any warning or error when a mode's constraints are read into a fresh
  OpenSTA session with the netlist, its SPEF and the SS Liberty (the kit's
  own Liberty warnings aside),
* a chain in ``scan_chains.json`` whose ports, phase, length, flops or
  inversion parity do not agree with the netlists.

Reports
-------

``scripts/clock_report.tcl`` prints the insertion delay (least, mean and
largest latency) and the skew of each clock domain at SS and FF: ``clk`` in
the partition, and ``clk_top``, ``u_pair0`` to ``u_pair3``, the phase
generator and the ring domain at the top. At the top a partition's latency
is its pin's latency plus its own tree, which is read from the partition's
clock report. ``scripts/mode_timing.tcl`` times each mode at one corner per
session, on the finished layout and its parasitics. The results of each run
are recorded in ``runs/``.
