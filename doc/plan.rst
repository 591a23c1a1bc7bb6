Conure-VPU design plan
======================

Conure-VPU is the vector and tensor unit beside one dual-threaded scalar core.
The core decodes vector and tensor instructions and passes them to the issue
port. The sequencer in the top level expands each instruction into
micro-operations for eight lanes that run in lockstep. The unit is built in
ASAP7 for 850 MHz (1.176 ns) at SS, 0.63 V, 100 C, as a strip about six times
as long as it is tall. The behaviour at the ports is given in the interface
specification.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - SRAMs
   * - Partition (lane pair)
     - ``vpu_pair``
     - ``u_pair0`` .. ``u_pair3``
     - 28,000
     - 3 x ``fakeregfile_64x64``
   * - Top
     - ``conure_vpu``
     - \-
     - 17,000 own
     - 2 x ``fakeram7_64x256``

The partition is hardened once and placed four times. Lane pair p holds lanes
2p and 2p+1. The sizing parameter ``INT8_MACS`` of ``vpu_pair`` (INT8
multiply-accumulators per lane, 1 or 2) is 2, and the top does not override
it. With either value a lane takes one DOT8 a cycle at depth 2.

Pipeline
--------

Cycle I is the cycle in which a micro-operation sits in the sequencer's issue
register. Edge n is the rising edge that starts cycle n.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Cycle
     - Where
     - Action
   * - I-1
     - top
     - Bank command register holds the row read of a streaming micro-op
   * - I
     - top
     - Issue register holds the micro-op; the bank returns the row
   * - I+1
     - partition
     - Micro-op input register; its indices drive the three RF read
       addresses. The row output register holds the row
   * - I+2
     - partition
     - RF access (218 ps) and bypass mux into the operand registers; the row
       input register holds the row's slice
   * - I+3 ..
     - partition
     - Unit stages. A unit of depth d loads its result register at edge
       I+3+d
   * - W = I+3+d
     - partition
     - The result register drives the write mux, the RF write port (all three
       copies, written at the end of W) and the bypass network
   * - W+1
     - partition
     - Write-back register holds the result, still on the bypass network

Unit depths d: integer and swizzle 1, seed 1, compare 1, INT8 dot product 2,
FMA 4. A consumer whose operand stage I'+2 equals W takes the write mux
(select R), at W+1 the write-back register (select WB), and from W+2 on the
RF. A dependent FMA can therefore issue five cycles after its producer. The
sequencer reserves write slot W of the lane-pair RF at issue, so units of
different depth never write in the same cycle, and it sends every operand
select as a registered field.

The row read for a streaming micro-op is in the bank command register at I-1,
so the operand register is loaded four edges after the address: bank command
register (edge I-1), SRAM (edge I), row output register (edge I+1), row input
register in the partition (edge I+2), operand register (edge I+3).

A VST reads its register through operand A in cycle I+2, the partition's
``st_`` register holds the pair's 64 bits in I+3, the top's store register in
I+4, and the bank command register holds the write in I+5. A VST with
inactive lanes also reads the row at I+2 and merges it in I+4, and its bank is
reserved for every cycle from I+2 to I+5, so nothing else can touch it
between the read and the write.

Partition ports
---------------

Every port of ``vpu_pair`` is registered inside the partition next to its
pin. The micro-op fields arrive one cycle after the issue register (cycle I+1
inside the partition).

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - Domain clock from root gate p, synchronous reset from the top
   * - ``uop_valid``
     - in
     - 1
     - A micro-op is present
   * - ``uop_op``
     - in
     - 6
     - Micro-op code (table below)
   * - ``uop_fmt``
     - in
     - 2
     - 0 FP32, 1 BF16 for the FMA
   * - ``uop_thread``
     - in
     - 1
     - Thread, the high bit of every RF address
   * - ``uop_rd``, ``uop_ra``, ``uop_rb``, ``uop_rc``
     - in
     - 5 each
     - Destination and source registers
   * - ``uop_sel_a``, ``uop_sel_b``, ``uop_sel_c``
     - in
     - 3 each
     - Operand source: 0 RF, 1 write mux (R), 2 write-back register (WB),
       3 row slice, 4 scalar, 5 ``imm`` sign-extended, 6 ``{imm, imm}``,
       7 ``{imm, 16'h0}``
   * - ``uop_mask``
     - in
     - 2
     - Active bits of lanes 2p (bit 0) and 2p+1 (bit 1)
   * - ``uop_wen``
     - in
     - 1
     - The micro-op writes ``uop_rd`` at its write slot
   * - ``uop_imm``
     - in
     - 16
     - Immediate
   * - ``uop_scalar``
     - in
     - 32
     - Scalar operand
   * - ``row_valid``, ``row_data``
     - in
     - 1, 64
     - The pair's slice of a row, one cycle after the micro-op that uses it
   * - ``st_valid``, ``st_data``
     - out
     - 1, 64
     - Operand A of a STORE micro-op, lanes 2p (bits 31:0) and 2p+1
   * - ``red_valid``, ``red_data``
     - out
     - 1, 32
     - Pair partial of a reduction, in cycle I+8
   * - ``cmp_valid``, ``cmp_bits``
     - out
     - 1, 2
     - Compare results of lanes 2p (bit 0) and 2p+1, in cycle I+4
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - The partition's eight chains

Micro-op codes. Operand A, B and C are the three operand registers of each
lane after the bypass mux. An inactive lane's result register loads operand C
unchanged, so the sequencer sends the old destination on C whenever a lane is
inactive. Constants that the partition supplies (FMUL, FADD, FSUB, and the 1.0
of PSUMF) replace the operand whatever its select says, so one micro-op never
needs two immediates.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 68

   * - Code
     - Micro-op
     - d
     - Result
   * - 01..04
     - FMA, FMS, FNMA, FNMS
     - 4
     - A*B + C with the negations of the instruction of that code, format
       ``uop_fmt``
   * - 05
     - PSUMF
     - 4
     - ``red_data`` = A(lane 2p+1) * 1.0 + A(lane 2p) through lane 2p's FMA;
       an inactive lane's A counts as -0.0
   * - 07
     - FMUL
     - 4
     - A*B + (-0), the partition supplies the -0 (0x80000000, or 0x80008000
       for BF16) in place of C
   * - 08
     - FADD
     - 4
     - A*1.0 + C, the partition supplies the 1.0 (0x3F800000, or 0x3F803F80
       for BF16) in place of B
   * - 0A
     - FSUB
     - 4
     - A*1.0 - C, with the 1.0 as for FADD
   * - 06
     - PSUMI
     - 4
     - ``red_data`` = A(lane 2p) + A(lane 2p+1), each A passed unchanged
       through its lane's FMA; an inactive lane's A counts as 0
   * - 09
     - DOT8
     - 2
     - C + the two products of bytes ``2h``, ``2h+1`` of A and B, h =
       ``uop_imm[0]``
   * - 10..1E
     - integer and swizzle
     - 1
     - As the instruction of that code, on A and B (VSWAP takes B of the other
       lane)
   * - 20..25
     - compares
     - 1
     - ``cmp_bits``, as the instruction of that code on A and B
   * - 30..32
     - seeds
     - 1
     - Seed of B
   * - 3B
     - STORE
     - \-
     - ``st_data`` = A of both lanes, at I+3

Top structure
-------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Contents
   * - Issue interface
     - Port register, one four-entry queue per thread
   * - Sequencer
     - Decode, expansion of tensor and VRCP instructions, register and mask
       scoreboards, write-slot reservation per lane-pair RF, bank
       reservations and the pending-row scoreboard, operand selects, the mask
       file (8 x 8 bits per thread), thread alternation
   * - Scratchpad
     - Two ``fakeram7_64x256`` banks interleaved by row bit 0, bank command
       registers, row output register, store merge
   * - Load engine
     - Fill requests, tag table with stale tags, one-line buffer
   * - Store engine
     - Row reads into a one-line buffer, store channel
   * - Reduction tree
     - Two levels of FP32 or INT32 adds on the four pair partials, result
       queue and result port
   * - Ring node
     - Frame registers, forwarding, the crossing to the core's registers
   * - Clocking and test
     - Phase generator, five root clock gates, ring clock mux, scan-enable
       register, reset synchronizers and stretcher, ``scan_mark``

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 15 45

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk``
     - port, north edge centre
     - 1.176 ns
     - Phase generator and the five root clock gates
   * - ``ring_clk``
     - port, west end
     - 20 ns
     - Ring node in functional mode, asynchronous to ``clk``
   * - ``scan_ph0`` .. ``scan_ph4``
     - root gate outputs, test modes only
     - 5.880 ns
     - ``u_pair0`` .. ``u_pair3``, and the top's own registers

Every register apart from the phase generator sits behind one of five root
clock gates at the centre of the top. Gate p clocks ``u_pair<p>`` and gate 4
the top, the scratchpad banks and, in test modes, the ring node. The phase
generator holds five registers on the free-running ``clk``. Its next state is
11111 while the synchronized ``test_mode`` is 0 and a one-hot rotation
(0, 1, 2, 3, 4) while it is 1, and a state that is not one-hot returns to
00001, so it needs no reset. Each gate's enable comes straight from its own
register, so no enable is a constant under case analysis and the timer
propagates ``clk`` through all five gates in every mode.

``test_mode`` passes a two-stage synchronizer before the phase generator, so
the rotation starts at a known edge. ``scan_mark`` toggles on every edge of
the top's phase, which tells the tester where the five phases fall, because
no other port carries the phase.

.. list-table::
   :header-rows: 1
   :widths: 15 12 40 33

   * - Mode
     - Name
     - Case analysis
     - Clocks timed
   * - Functional
     - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - ``clk``, ``ring_clk``
   * - Scan shift
     - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - ``clk``, ``scan_ph0`` .. ``scan_ph4``
   * - Capture
     - ``capture``
     - ``test_mode`` = 1, ``scan_en`` free
     - ``clk``, ``scan_ph0`` .. ``scan_ph4``

In the test modes each root gate output carries a generated clock on ``clk``
with edges {1 2 11}, {3 4 13}, {5 6 15}, {7 8 17} and {9 10 19}, so the five
domains are clocked one ``clk`` period (1.176 ns) apart. A partition's ``clk``
pin therefore sees ``clk`` in functional mode and a 0.588 ns pulse every
5.880 ns in the test modes, and the partition's own constraints declare that
waveform. Inter-phase paths in capture get at least one ``clk`` period for
setup. Hold between phases is relaxed by one ``clk`` period less the skew
between the five trees.

``scan_en`` is registered next to its pin on the top's phase, and that
register drives the top's clock-gate test pins and every partition's
``scan_en`` pin, where each partition registers it again on its own phase. A
single port cannot meet a 2.6 ns budget into five phases 1.176 ns apart. The
root gates' test pins are tied low, because a gate forced open by
``scan_en`` would remove the stagger. Non-scan registers are the phase
generator, the ``test_mode`` synchronizer, ``scan_mark`` and the scan-enable
registers.

Resets
------

``rst_n`` and ``ring_rst_n`` are synchronized into both domains and applied
synchronously, because the ASAP7 scan flops have no asynchronous reset. The
core reset is stretched to 64 ``clk`` cycles after the synchronized
``rst_n`` rises, which is three ring periods, so that the ring side of the
register crossing always sees a core reset, however short. Both halves of the
crossing stay in reset while either reset is asserted. The reset
synchronizers and each partition's ``rst_n`` register are chain registers,
so the chains control the resets in test modes and no bypass is needed.

Partition budgets
-----------------

Every partition port is registered next to its pin, so a path between the top
and a partition is one register, wire and repeaters, and one register. The
longest such wire runs from the top region to the far edge of ``u_pair0`` or
``u_pair3``, about 215 um of M6. Of the 1.176 ns period, 35 ps is setup
uncertainty and about 60 ps is the capturing register's setup and clock skew.
The partition's constraints give the outside 62% of the period (729 ps) for
inputs and outputs. The top spends it on its register's clock-to-output
(about 60 ps at SS), the repeaters in the top region and the west column, and
the last unrepeated run of up to 140 um of M6 (about 60 ps). The partition
keeps the other 447 ps for its pin buffer, the wire to the port register,
the register's setup and the uncertainty. The earliest arrival is the top
register's clock-to-output at FF (20 ps).

RF read path
------------

The RF read path is the tightest path inside the partition. The macro's
access is 218 ps, 240 ps with the 10% derate that its typical-only view
carries. About six gates of bypass mux at SS follow, about 300 ps, then the
operand register's setup and the uncertainty, about 600 ps in all against
1,176. The sequencer sends every operand select as a one-hot registered
field, so only the RF data is late.

Floorplan
---------

The strip lies between the scalar core to the north and the tile's
memory-channel logic to the south. Its height is set by the tile pitch at 84
um. From west to east it holds a 20 um west column, ``u_pair0``, a 10 um
channel, ``u_pair1``, the top region, ``u_pair2`` (mirrored), a 10 um channel
and ``u_pair3`` (mirrored). The top region sits in the centre, so the
farthest lane is about 215 um from the scratchpad instead of 420 um. The
partitions face their pins to the centre.

At an assumed 0.12 um2 per placed cell, a partition holds 28,000 x 0.12 =
3,360 um2 of cells and 3 x 234 = 702 um2 of SRAM, so 54% utilization gives
7,520 um2, or 90 um by 84 um. The top holds 2,040 um2 of cells and 3,113
um2 of SRAM and needs about 10,300 um2 at 50%, or 123 um by 84 um. With the
two channels and the west column the strip is about 523 um by 84 um, a ratio
of 6.2. As built, the partition's outline is frozen at 70.47 um by 83.97 um
and the strip at 467.64 um by 83.97 um.

ASAP7 rows under 14 um beside a macro get no taps, so no cell may stand in
such a row, and every row that holds cells is at least 18 um wide. Both
levels leave the rows along the south and north edges empty, so no rail, via
or well reaches past the outline (309 of the 311 rows hold cells).

- Partition. The three RF macros stand along the north edge, flush with it.
  Their pins are all on the west edge in M4. Macro A (MY) and macro B (R0)
  face each other across one 18 um channel, and macro C (R0) has 18 um
  between it and B's back. The read data pins lie in the lowest 6 um of each
  macro, so the operand registers and bypass muxes sit at the lower end of
  each pin channel. Lane 2p takes the west half of the rows below the
  macros, lane 2p+1 the east half.
- Top region. The two scratchpad banks stand along the south edge with their
  pin edges facing each other across a central column at least 18 um wide,
  which holds the row read mux, the bank output registers and the load and
  store engines, next to the 512-bit south pins. The sequencer, issue and
  result interfaces, masks and reduction tree lie in the northern rows. The
  phase generator and the root clock gates stand at the centre.
- West column. 20 um wide so that its rows are tapped. It holds the ring
  ports' registers, the scan ports' buffers and the ring node.
- Channels. The two 10 um channels between partitions carry wires only and
  are blocked for cells.

Signals from the top to ``u_pair0`` and ``u_pair3`` cross ``u_pair1`` and
``u_pair2``. M6 is horizontal and M7 vertical, so M6 is the only signal
layer along the strip over a partition (about 1,300 tracks for about 400
nets). Repeaters stand only in the top region and the west column, so the
longest unrepeated run is about 140 um of M6 (about 60 ps, and 115 ps of
slew at SS).

Layers: partitions use M1 to M5 for signals and power. The top routes signals
up to M7, along the strip on M6. M8 and M9 carry power only.

Power grid and IR drop
----------------------

The limit is 3% per rail at 1.25 times each mode's peak. Static drop is linear
in current, so this equals 2.4% at the peak itself, shared as 1.9% for the
top (bumps to partition pins and top cells) and 0.5% inside the partition
(its pins to its cells). The functional peak is both threads streaming FMAs
with scratchpad rows, and the shift peak is shift with every clock gate open.
Power and drop are taken at SS. The register file counts its Liberty view's
power (about 4.7 mW at the functional peak with both ports clocked), which
is above the 1.5 mW estimate, and each scratchpad bank counts its view's
2.55 mW plus 1.5 mW, the 4 mW estimate.

Each register-file port has its own clock gate behind the wrapper, enabled
by the port's enable, so an idle port takes no clock edge.

Clock gating and operand isolation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the functional peak the workload fixes most of a partition's power: each
partition writes all three register-file copies every cycle and reads copies
A and C, while operand B streams from the scratchpad, and every lane runs
the FMA. What the workload does not need is cut at its cause. Every register
group that loads only on a condition has a clock gate of its own, enabled by
that condition, and every unit that an FMA stream leaves idle sees constant
inputs:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Registers or inputs
     - Gate enable or isolation
   * - Partition: immediate pin register
     - the micro-op on the pins selects an immediate (select 5 to 7) for A, B
       or C, or is DOT8 or VPERM, the only units that read the immediate
   * - Partition: scalar pin register
     - the micro-op selects the scalar (select 4) for A, B or C
   * - Partition: fixed values of A, B and C
     - the operand's source is a fixed value, counting the constant B of
       FADD, FSUB and PSUMF (one) and the constant C of FMUL (minus zero)
   * - Lane: FMA's held addend, each of three stages
     - the stage holds a micro-op whose lane is predicated off
   * - Lane: ALU, compare and seed-ROM inputs
     - AND with ``unit_pass``: the one-stage result or the compare bits load
       at the next edge, or ``test_enable``
   * - Lane: DOT8's selected bytes, and with one multiplier its addend
     - AND with ``dot_pass``: the first DOT8 stage loads at the next edge, or
       ``test_enable``
   * - Top: each scratchpad bank's clock
     - the bank's enable (the bank ignores an edge with its enable low)
   * - Top: load engine's fill beat
     - ``fill_valid`` and ``fill_ready``, in place of ``fill_ready`` alone
   * - Top: load and store engines' command and line registers
     - a command is taken, or a request or line may start
   * - Top: issue queue's port register and each of its ten entries
     - the port takes a word; the entry is the tail of a push
   * - Top: reduction slots, result queue and result port
     - a result is issued or a partial sum returns; a total is ready; the
       queue is not empty
   * - Top: core registers' response, CONTROL and SCRATCH, cycle snapshot
     - a request; a write that is allowed, or reset; an FMA_COUNT read, or
       reset
   * - Top: sequencer's transfer registers and each thread's mask file
     - a TLOAD or TSTORE waits at a thread's head; a mask instruction or a
       compare waits at the thread's head, a compare result returns, or reset

Only data registers are gated. Valid flags, pointers and counters stay on
the free clock, so a reset clears them as before, and the gated groups that
hold a reset value (CONTROL, SCRATCH, the snapshot and the mask files) take
the reset into their enable. ``unit_pass`` and ``dot_pass`` serve both lanes
of a pair whatever the mask, and the partner's B operand of VSWAP comes from
its operand register ahead of the AND. PSUMI runs through the FMAs, not the
ALU. ``test_enable`` is the scan-enable register of each level (``scan_en_q``
in the partition, the top's registered ``scan_en``), the same net as on
every other gate.

Where the exact load condition comes from the issue decision, which arrives
late in the cycle, the gate takes a superset of it from registers (the mask
file, the transfer registers, the result port), so that the decision stays
off the gate's enable. The FMA takes its operand registers directly, because
its first stage is the partition's critical path. Each new gate opens with
``test_enable`` like the others, and each isolation AND opens with it as
well, so the shift peak still clocks every register and toggles the isolated
units. In capture ``test_enable`` is low, so a pass follows its load flags,
which are scan registers that a pattern sets like any other. The register
files' port gates keep their stated exception.

The shift peak departs from the specification's definition in one point. The
register files' port gates tie ``test_enable`` low, and the scan enable holds
their port enables off, so in shift the register files take no clock edge
while every other gate is open. The register files are not scanned, and
holding them still keeps their contents and their clock power out of the
shift. To bound what this leaves out, the flat analysis was run with both
port clocks of every register file toggling at each shift pulse (1.30 mW a
register file at 170 MHz, from its view's clock energy with every input
toggling) and each port gate open. The strip then drops 0.83% (VDD) and
0.82% (VSS) against 0.57% and 0.52% without, and a partition on its own
drops at most 0.16%, inside its 0.5%.

In the shift workload's window (1,060 to 1,501 ns of the testbench's shift
test), each partition's clock takes 90 rising edges against the core clock's
375. ``test_mode`` rises at 1,077.7 ns and reaches the phase generator a few
cycles later, so the window opens with about 18
core-clock edges at the full rate before the phase rotation gives each
partition one pulse every five cycles (170 MHz). Sign-off's activity of the
shift runs states the same rate: 4.10e8 transitions a second at each
partition's clock pin, 12% of the time high.

The split of 1.9% and 0.5% is checked by the project's flat analysis of the
strip, which solves the top's grid and the four partitions' grids as one
network fed at the bumps. Each level's own sign-off run ties nodes that are
not tied (the top ties a partition's pin pieces together, and the
partition's run holds every crossing at one voltage), and joining nodes can
only lower the drop, so the two figures do not bound their parts. The flat
drop at the functional peak is 2.05% at the worst alignment, against 1.48%
for the sum of the two levels' figures. Most of the difference lies at the
register files along the north edge, which draw most of a partition's
current through the few crossings above them.

Bumps
~~~~~

Feed points are only the bumps over the outline: 50 um pitch, VDD and VSS
alternating, each feeding the M9 straps under its 16 um landing pad. The
block needs two rows over its outline, in a checkerboard, so that each rail
has a bump in every 50 um column, alternately in the two rows. The tile pitch
is a multiple of 50 um, and the southern row's centre lies 8 to 25.97 um from
the south edge. Each rail is signed off at its own worst alignment inside
that window: rows at 8 and 58 um or at 25.97 and 75.97 um, and along the
strip the offset that leaves the west or the east end 58 um from the nearest
column, with the rail's bump of that column in either row. The register files
stand along the north edge and the banks along the south edge, so the two
row pairs are not mirror cases.

With a single row each rail has a bump every 100 um, and a strip end lies
up to 99 um from its rail's nearest bump. Such a row feeds the strip within
2.4% only with each register file at the specification's 1.5 mW, and within
the top's 1.9% only if sign-off counts the register files at that power;
at their views' power it needs the two rows.

Top grid
~~~~~~~~

=====  ==========================================================================
Layer  Straps
=====  ==========================================================================
M9     2 um of each net every 6 um (1 um spacing), power only; a landing pad
       always covers two whole straps of its own net
M8     2 um of each net every 6 um, power only, along the whole strip
M7     0.544 um of each net every 10.8 um, ties M8 to M6
M6     0.288 um of each net every 5.12 um along the whole strip, alternating;
       a second set between them over ``u_pair3`` and over every partition
       above 54 um; over ``u_pair3`` a third and a fourth set between those,
       so that four sets share each 5.12 um
M5     0.12 um of each net every 5.4 um in the top region and the west column
=====  ==========================================================================

``u_pair3`` holds the strip's east end, which with a single bump row lies up
to 99 um from its rail's nearest bump, and no signal of the top crosses it on
M6, so there the M6 straps carry part of the end's current along the strip
beside M8. M8 and M9 already have the widest straps and the smallest spacing
that the rules allow, so M6 is the only layer along the strip with room.

Over ``u_pair1``, ``u_pair2`` and the top region the M6 straps take 20.1% of
the M6 tracks (a track counts as taken where a signal wire on it would come
within the minimum spacing of a strap). The floorplan check holds this share
to at most 30%. Below 54 um the west end keeps the same pattern, because about 760 nets
run from the west column along ``u_pair0`` on M6, and with a second set over
the whole height they would not fit across the west column's edge. Above 54
um every partition has the second set, since the register files there draw
most of its current. Without it the flat analysis read 2.41% at ``u_pair0``'s
register file A. In the top region every cell and bank pin lies within 2.7 um of an M5 strap
and 1.3 um of an M6 strap of each net, and the M5 straps pick up the banks'
M4 stripes. Twice as many M5 straps there (every 2.7 um) crowded the routes
over the banks, and the bank write paths then missed setup at SS by up to
151 ps in sign-off, so the top region keeps the 5.4 um pitch. Every crossing
of an M6 strap with a partition's M5 pin strap of the same net has a via, and that via lies inside the M6 strap, so it takes no
signal track. The M6-to-M7 and M8-to-M9 vias use a cut pitch of 0.078 um and
0.114 um, since the default arrays break the cut spacing rules.

Partition grid
~~~~~~~~~~~~~~

M1 and M2 rails, M3 and M5 straps every 2.7 um, and M5 straps over the
register files' M4 power stripes. The partition's supply pins are its whole
M5 straps. The partition's own IR run is fed where the top's M6 straps cross
them over ``u_pair1`` and ``u_pair2``, the sparser pattern, taken from the
top's grid settings, so the drop along M5 between two M6 straps counts
against the partition. Each pin strap has a second M5 strap of its net beside
it (0.312 um, 0.096 um apart) in the rows below the macros and over each
register file whose M4 stripes it crosses. Over a register file the second
strap carries two copies of the pin strap's vias, so each macro's current
enters the grid through twice the cuts of the pin straps alone. The second
straps stay out of the macros' pin channels, where M5 is the only vertical
routing layer. M3 straps lie between the M5 straps, since M3 and M5 stacked
on each other leave long M4 wires that break the M4 width rule.

The abstract draws each pin strap as abutting pieces, one centred on each
crossing with a top M6 strap of its net. The top's drop analysis joins a
block's current to the centre of each of its pin shapes, so with one shape a
strap the current would enter halfway up each strap and run along it to the
top's vias, a drop that the partition's own run already counts. Note that the
analysis also ties all pin shapes of a block together, so at the top each
partition behaves as one node fed at all its crossings. The partition's own
run makes the same assumption from the other side, since it is fed at those
crossings at one voltage.

Test
----

Full scan, 40 chains: eight per phase, so eight in each partition and eight in
the top. Chains of one phase are within 2% of each other in length. No chain
crosses phases, so no lockup latch is needed, and no chain ends on the first
stage of a synchronizer (the stitch swaps such a stage with the flop before
it). A chain is stitched by
location, and in the top each 25 um stretch of it is ordered by clock net, so
that it steps from one gated clock to another once a stretch rather than at
almost every flop; each such step is a short path between subtrees of
different latency, which hold repair pads. ``scan_in[8p+7:8p]`` and
``scan_out[8p+7:8p]`` serve ``u_pair<p>``, bits 32 to 39 the top. ``scan_out``
is gated by ``test_mode``, so it is constant in functional mode. The SRAMs are
not scanned. The tester holds ``scan_en`` low for exactly one shift period,
and every domain then captures once: the top first, then ``u_pair0`` to
``u_pair3`` at 1.176 ns intervals.

Hold
----

Hold closes at FF, also between phases. The macros need about 55 ps of hold
(with derate) at every corner, and the top's 528 scratchpad inputs would take
1,600 to 2,600 buffers, most of the top's 10% share of hold-buffer area. The
scratchpad banks are therefore clocked about 60 ps ahead of the registers
that drive them, from an early tap of the top's tree, which the setup slack
of the banks' address, data and enable inputs pays for, and the HB delay cells are allowed for the remaining hold
repair. Each bank's clock gate stands between that tap and the bank: the
gate's clock input takes the early tap, so the gate's own delay is part of
the lead.
