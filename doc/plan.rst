Conure-VPU design plan
======================

Conure-VPU is the vector and tensor unit beside one dual-threaded scalar core.
The core decodes vector and tensor instructions and passes them to the issue
port. The sequencer in the top level expands each instruction into
micro-operations for eight lanes that run in lockstep. The unit is built in
ASAP7 for 850 MHz (1.176 ns) at SS, 0.63 V, 100 C, as a strip about six times
as long as it is tall. The behaviour at the ports is given in the interface
specification. This page gives the structure, pipeline, clocking, floorplan
and budgets.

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
multiply-accumulators per lane, 1 or 2) is set after the first synthesis; the
top does not override it.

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
     - Pair partial of a reduction
   * - ``cmp_valid``, ``cmp_bits``
     - out
     - 1, 2
     - Compare results of lanes 2p (bit 0) and 2p+1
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
     - 1
     - ``red_data`` = A(lane 2p) + A(lane 2p+1); an inactive lane's A counts
       as 0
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
