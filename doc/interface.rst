Conure-VPU interface
====================

Conure-VPU executes vector and tensor instructions that the scalar core hands
across the issue port. Two hardware threads share the unit. Each thread has 32
vector registers of eight 32-bit elements (one element per lane), eight mask
registers of eight bits, and in-order execution. The scratchpad of 128 rows of
256 bits is shared by both threads.

Unless stated otherwise, every port is synchronous to the rising edge of
``clk``, every bus is little-endian, and every valid/ready pair transfers one
item in each cycle in which both are high. A valid, once raised, is held with
its data until the transfer, and only a reset can withdraw it (see Resets).
Ready may rise and fall freely. Every output comes straight from a register,
except ``scan_out``, which is gated by ``test_mode``.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 7 8 12 51

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - \-
     - Core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asynchronous assertion allowed
   * - ``iss_valid``, ``iss_ready``
     - in, out
     - 1, 1
     - ``clk``
     - Issue handshake
   * - ``iss_thread``
     - in
     - 1
     - ``clk``
     - Thread of the instruction
   * - ``iss_instr``
     - in
     - 64
     - ``clk``
     - Instruction word
   * - ``iss_scalar``
     - in
     - 32
     - ``clk``
     - Scalar operand of the instruction
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - ``clk``
     - Scalar result handshake
   * - ``res_thread``, ``res_data``
     - out
     - 1, 32
     - ``clk``
     - Thread and value of a scalar result
   * - ``fill_req_valid``, ``fill_req_ready``
     - out, in
     - 1, 1
     - ``clk``
     - Fill request handshake
   * - ``fill_req_addr``, ``fill_req_tag``
     - out
     - 26, 4
     - ``clk``
     - Line address (64-byte lines) and tag of a fill request
   * - ``fill_valid``, ``fill_ready``
     - in, out
     - 1, 1
     - ``clk``
     - Fill data handshake
   * - ``fill_tag``, ``fill_data``
     - in
     - 4, 512
     - ``clk``
     - Tag of the request that the line answers, and the line
   * - ``store_valid``, ``store_ready``
     - out, in
     - 1, 1
     - ``clk``
     - Store handshake
   * - ``store_addr``, ``store_data``
     - out
     - 26, 512
     - ``clk``
     - Line address and line
   * - ``ring_clk``
     - in
     - 1
     - \-
     - Register-ring clock, 50 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low, asynchronous assertion allowed
   * - ``ring_in_valid``, ``ring_in_ready``
     - in, out
     - 1, 1
     - ``ring_clk``
     - Incoming frame handshake
   * - ``ring_in_frame``
     - in
     - 48
     - ``ring_clk``
     - Incoming frame
   * - ``ring_out_valid``, ``ring_out_ready``
     - out, in
     - 1, 1
     - ``ring_clk``
     - Outgoing frame handshake
   * - ``ring_out_frame``
     - out
     - 48
     - ``ring_clk``
     - Outgoing frame
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional operation, 1 for scan shift and capture
   * - ``scan_en``
     - in
     - 1
     - top's phase
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40, 40
     - chain's phase
     - Scan chains, bits 8p+7:8p for ``u_pair<p>`` and bits 39:32 for the
       top. ``scan_in`` is ignored while ``scan_en`` is 0, and ``scan_out``
       is 0 while ``test_mode`` is 0
   * - ``scan_mark``
     - out
     - 1
     - top's phase
     - Phase marker for the tester, 0 while ``test_mode`` is 0

In a line, the even scratchpad row is bits 255:0 and the odd row bits 511:256.
In a row, lane k holds bits 32k+31:32k.

Port timing
-----------

The unit's constraints leave the following part of each period to the logic
outside the unit. An input may arrive that long after the clock edge, and an
output is captured that long before the next edge. Both are counted from the
mean clock arrival at the unit's registers.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Ports
     - Clock
     - Outside the unit
   * - ``iss_``, ``res_``, and in functional mode ``scan_out`` and
       ``scan_mark``
     - ``clk``
     - 530 ps of 1,176 ps
   * - ``fill_``, ``store_``
     - ``clk``
     - 650 ps of 1,176 ps
   * - ``ring_in_``, ``ring_out_``
     - ``ring_clk``
     - 10 ns of 20 ns

``rst_n`` and ``ring_rst_n`` may change at any time. The timing of the scan
ports in the test modes is given in the integration notes.

Issue port
----------

The port takes at most one instruction per cycle, for the thread that
``iss_thread`` names, and the order in which the two threads use the port is
free. Each thread's instructions wait in a queue of the thread until the
sequencer expands them. The sequencer holds each thread's next
micro-operation, expanded from the head of the queue also while the thread is
disabled in CONTROL, and an instruction leaves its queue when its last
micro-operation has been expanded. ``iss_ready`` is registered and is common
to both threads. It is low in the cycle after any cycle in which either queue,
together with an instruction taken at the edge that began that cycle, holds
four instructions or more (instructions leaving the queue in that cycle are
not counted). An instruction can still be taken in the last cycle before
``iss_ready`` falls, so a queue can hold five. A thread whose queue does not
drain, for example one disabled in CONTROL, therefore stops the port for the
other thread as well.

Instruction word
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 12 73

   * - Bits
     - Field
     - Meaning
   * - 63:58
     - ``op``
     - Opcode
   * - 57:56
     - ``fmt``
     - 0 FP32, 1 BF16 (two per element, bits 31:16 and 15:0). 2 and 3 are
       reserved in the FMA family and TFMA, mean FP32 on VFMUL, VFADD and
       VFSUB, and are ignored elsewhere
   * - 55:51
     - ``vd``
     - Destination register, or destination mask ``md`` = ``vd[2:0]``
   * - 50:46
     - ``va``
     - Source register A, or source mask ``ma`` = ``va[2:0]``
   * - 45:41
     - ``vb``
     - Source register B, or source mask ``mb`` = ``vb[2:0]``
   * - 40:36
     - ``vc``
     - Source register C (addend, accumulator or temporary)
   * - 35
     - ``pred``
     - 1: predicated under mask ``pm``
   * - 34:32
     - ``pm``
     - Predicate mask register
   * - 31:30
     - ``bsrc``
     - Source of operand B: 0 register ``vb``, 1 scratchpad row ``row``,
       2 ``iss_scalar`` in every lane, 3 the immediate
   * - 29:23
     - ``row``
     - Scratchpad row (bit 0 selects the bank)
   * - 22:16
     - ``count``
     - Micro-operations or lines of a tensor instruction, 1 to 127
   * - 15:0
     - ``imm``
     - Immediate

The immediate as operand B is ``{imm, 16'h0}`` for FP32 and for VFCMPEQ,
VFCMPLT, VFCMPLE, VRCPS, VEXP2S, VLOG2S, VRCP and VREDF whatever ``fmt``
says, ``{imm, imm}`` for BF16, and ``imm`` sign-extended for every other
instruction.

Operand B of lane k is ``v[vb][k]``, the lane's word of the row, the scalar
or the immediate, as ``bsrc`` selects. A and C are always registers.

Instructions
------------

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - op
     - Name
     - Operation in every active lane k (``a`` = ``v[va][k]``, ``b`` = operand B, ``c`` = ``v[vc][k]``)
   * - 00
     - NOP
     - Nothing
   * - 01
     - VFMA
     - ``vd = a*b + c``
   * - 02
     - VFMS
     - ``vd = a*b - c``
   * - 03
     - VFNMA
     - ``vd = -(a*b) + c``
   * - 04
     - VFNMS
     - ``vd = -(a*b) - c``
   * - 05
     - VFMUL
     - ``vd = a*b``, computed as ``a*b + (-0)``
   * - 06
     - VFADD
     - ``vd = a + b``, computed as ``a*1.0 + b``
   * - 07
     - VFSUB
     - ``vd = a - b``, computed as ``a*1.0 - b``
   * - 08
     - TFMA
     - For j = 0 .. ``count``-1: ``v[vd+(j mod 5)] = a*rowB(row+j) + v[vd+(j mod 5)]``,
       where ``rowB(r)`` is lane k's word of scratchpad row ``r mod 128``.
       Each step j reads ``a`` anew, after the writes of the steps before it.
       ``vd`` must be 27 or less
   * - 09
     - VDOT8
     - ``vd = c + sA(2h)*sB(2h) + sA(2h+1)*sB(2h+1)``, 32-bit wrap-around,
       with h = ``imm[0]`` and ``sX(i)`` the sign-extended byte i of the operand
   * - 0A
     - TDOT8
     - TFMA's sequence with VDOT8 in place of the FMA (h = ``imm[0]``)
   * - 10
     - VADD
     - ``vd = a + b`` (32-bit integer, wrap-around)
   * - 11
     - VSUB
     - ``vd = a - b``
   * - 12, 13, 14
     - VAND, VOR, VXOR
     - Bitwise
   * - 15, 16, 17
     - VSLL, VSRL, VSRA
     - Shift ``a`` by ``b[4:0]``: left, right logical, right arithmetic
   * - 18, 19
     - VMIN, VMAX
     - Signed minimum and maximum
   * - 1A, 1B
     - VMINU, VMAXU
     - Unsigned minimum and maximum
   * - 1C
     - VMOV
     - ``vd = b`` (with ``bsrc`` = 1 this is the vector load from the scratchpad)
   * - 1D
     - VSWAP
     - ``vd[k] = b`` of lane k xor 1 (the other lane of the pair)
   * - 1E
     - VPERM
     - Byte i of ``vd`` = byte ``imm[2i+1:2i]`` of ``b``, for i = 0 .. 3
   * - 20, 21, 22
     - VCMPEQ, VCMPLT, VCMPLTU
     - Mask ``md`` bit k = ``a == b``, ``a < b`` signed, ``a < b`` unsigned
   * - 23, 24, 25
     - VFCMPEQ, VFCMPLT, VFCMPLE
     - FP32 compares into ``md``. Subnormals equal zero, -0 equals +0, and a
       NaN operand gives 0
   * - 28, 29, 2A
     - MAND, MOR, MXOR
     - ``md = ma op mb`` (masks of the issuing thread)
   * - 2B
     - MNOT
     - ``md = ~ma``
   * - 2C
     - MSET
     - ``md = imm[7:0]``
   * - 2D
     - MRD
     - Scalar result ``{24'h0, ma}``
   * - 30
     - VRCPS
     - ``vd`` = reciprocal seed of ``b``
   * - 31
     - VEXP2S
     - ``vd`` = base-2 exponential seed of ``b``
   * - 32
     - VLOG2S
     - ``vd`` = base-2 logarithm seed of ``b``
   * - 33
     - VRCP
     - Reciprocal to about 22 bits in FP32 when ``vb`` differs from ``vd``
       and ``vc``, executed as the five micro-operations ``vd = rcps(b)``,
       ``vc = -(b*vd) + 1.0``, ``vd = vd*vc + vd``, ``vc = -(b*vd) + 1.0``
       and ``vd = vd*vc + vd`` in this order. Each micro-operation reads
       ``b`` anew. ``vc`` is overwritten
   * - 38
     - VREDF
     - Scalar result: FP32 sum of ``b`` over the eight lanes as
       ``((l0+l1)+(l2+l3)) + ((l4+l5)+(l6+l7))``, each add following the
       numeric rules of the FMA. An inactive lane contributes -0.0
   * - 39
     - VREDI
     - Scalar result: 32-bit integer sum of ``b`` over the eight lanes. An
       inactive lane contributes 0
   * - 3B
     - VST
     - Scratchpad row ``row`` = ``v[va]``. Inactive lanes keep their old
       words
   * - 3C
     - TLOAD
     - For k = 0 .. ``count``-1: memory line ``iss_scalar[25:0] + k`` (modulo
       2\ :sup:`26`) to rows ``row+2k`` and ``row+2k+1`` (modulo 128)
   * - 3D
     - TSTORE
     - For k = 0 .. ``count``-1: rows ``row+2k`` and ``row+2k+1`` to memory
       line ``iss_scalar[25:0] + k`` (modulo 2\ :sup:`26`)
   * - 3E
     - VSYNC
     - Wait until every earlier TLOAD and TSTORE of the thread has completed

All other opcodes are reserved. The FP operations use the format ``fmt``. The
integer, compare, seed, reduction and move operations ignore it and work on
32-bit words.

Predication
-----------

With ``pred`` = 1, lane k is active when bit k of mask ``pm`` of the issuing
thread is 1. An inactive lane keeps the old value of its destination element,
or of its mask bit for a compare, and takes no part in a reduction beyond the
identity given above. A predicated VST leaves the inactive lanes' words of the
row unchanged. A predicated instruction of the FMA family (VFMA, VFMS, VFNMA,
VFNMS) and a predicated VDOT8 take ``v[vd]`` as C and ignore ``vc``. Without
``pred``, every lane is active. The mask instructions, MRD, TLOAD, TSTORE,
VSYNC and NOP ignore ``pred``, so a TLOAD under an all-zero mask still
loads.

Illegal instructions
--------------------

An instruction is illegal in any of these cases:

- a reserved opcode,
- ``fmt`` of 2 or 3 in the FMA family or TFMA,
- ``pred`` = 1 on VFMUL, VFADD, VFSUB or VRCP,
- ``count`` = 0 on TFMA, TDOT8, TLOAD or TSTORE,
- ``vd`` above 27 on TFMA or TDOT8,
- ``row[0]`` = 1 on TLOAD or TSTORE,
- ``bsrc`` other than 1 on TFMA or TDOT8 (their B is always the row, and
  ``bsrc`` must say so).

An illegal instruction is dropped from the head of its thread's queue as soon
as the instruction ahead of it has been expanded into micro-operations, and it
sets the thread's bit of the ERROR register. The bit can therefore be set
before the last micro-operation of the instruction ahead has issued.

Numeric rules
-------------

The FMA computes ``(-1)^np * a*b + (-1)^nc * c`` exactly and rounds once.

- A subnormal input counts as a zero of the same sign.
- The exact value is rounded to 24 significant bits (FP32) or 8 (BF16),
  to nearest with ties to even, with unbounded exponent range. A rounded
  magnitude below 2^-126 gives a zero with the sign of the exact value. A
  rounded magnitude of 2^128 or more gives an infinity.
- A NaN input, infinity times zero, or the sum of opposite infinities gives
  the canonical NaN, 0x7FC00000 (0x7FC0 in a BF16 half).
- An exact zero from two zero terms takes the IEEE sign of their sum under
  round to nearest. An exact zero from the cancellation of nonzero terms is +0.
- BF16 halves are computed independently with the same negations.
- No exception flags are kept.

Seeds
-----

``x`` is operand B as FP32 with sign s, biased exponent e and fraction f. A
subnormal ``x`` counts as a zero. The tables are given row by row, 16 entries
a row, index 0 first.

Reciprocal seed: NaN gives 0x7FC00000, a zero gives an infinity of sign s, an
infinity a zero of sign s. Otherwise i = ``f[22:16]`` and the result has sign
s, biased exponent 253 - e and fraction ``{RCP[i], 16'h0}``. When 253 - e is 0
or less the result is a zero of sign s. RCP[i] = min(127, floor((256*(255-2i)
+ 257 + 2i) / (2*(257+2i)))):

.. code-block:: text

   127 125 123 121 119 117 116 114 112 110 109 107 105 104 102 100
    99  97  96  94  93  91  90  88  87  85  84  83  81  80  79  77
    76  75  74  72  71  70  69  68  66  65  64  63  62  61  60  59
    58  57  56  55  54  53  52  51  50  49  48  47  46  45  44  43
    42  41  40  40  39  38  37  36  35  35  34  33  32  31  31  30
    29  28  28  27  26  25  25  24  23  23  22  21  21  20  19  19
    18  17  17  16  15  15  14  14  13  12  12  11  11  10   9   9
     8   8   7   7   6   5   5   4   4   3   3   2   2   1   1   0

Exponential seed: NaN gives 0x7FC00000. ``x`` of 128 or more (or +inf) gives
+inf, ``x`` below -126 (or -inf) gives +0, a zero gives 1.0. Otherwise q =
floor(x * 64), n = q >> 6 (arithmetic) and j = q & 63, and the result is
positive with biased exponent n + 127 and fraction ``{EXP[j], 16'h0}``.
EXP[j] = round((2^((j+0.5)/64) - 1) * 128):

.. code-block:: text

     1   2   4   5   6   8   9  11  12  14  15  17  19  20  22  23
    25  27  28  30  32  34  35  37  39  41  43  44  46  48  50  52
    54  56  58  60  62  64  66  68  70  73  75  77  79  82  84  86
    88  91  93  96  98 100 103 105 108 111 113 116 118 121 124 127

Logarithm seed: NaN or a negative nonzero ``x`` (or -inf) gives 0x7FC00000, a
zero gives -inf, +inf gives +inf. Otherwise j = ``f[22:17]`` and the result is
the FP32 value of ((e - 127) * 256 + LOG[j]) / 256, which is always exact.
LOG[j] = round(log2(1 + (j+0.5)/64) * 256):

.. code-block:: text

     3   9  14  20  25  30  36  41  46  51  56  61  66  71  75  80
    85  89  94  98 103 107 111 116 120 124 128 132 136 140 144 148
   152 155 159 163 167 170 174 178 181 185 188 192 195 198 202 205
   208 212 215 218 221 224 228 231 234 237 240 243 246 249 252 255

Order and sharing
-----------------

Each thread's instructions take effect in the order in which they were taken
at the port, as if each completed before the next began, with the exceptions
below. Each thread has its own registers and masks. The two threads share the
issue port, the sequencer, the scratchpad, the result port and the memory
channels.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - Micro-operations of both threads ready to issue in one cycle
     - The thread that did not issue the last micro-operation goes first,
       and thread 1 after a reset. When one thread has been held back, by
       the other thread or by a bank or write-cycle reservation, while the
       other issued three micro-operations, the other thread waits until the
       held one has issued or stops being ready
   * - Register read after a write of the same thread, at any distance
     - The new value. The sequencer stalls or bypasses
   * - Read and write of one register in one cycle
     - The read takes the value being written from the bypass, and the
       register file's read port stays idle, so the register file never
       returns a value written in the same cycle. The two threads' registers
       are separate rows of the register file and never meet
   * - Two micro-operations due to write one register file in the same cycle
       (units of different depth, either thread)
     - The later one waits at issue, because the sequencer reserves the write
       cycle when it issues a micro-operation
   * - Predicate, mask instruction, MRD or compare on a mask that an
       earlier compare of the thread writes
     - Waits at issue until the compare's bits are in the mask
   * - Two threads' instructions on the scratchpad (VST, row operands, VMOV
       from a row)
     - In the order in which the sequencer issues their micro-operations
   * - Row operand of a row that an earlier VST of either thread writes
     - The stored row. The read waits at issue for the write
   * - VST with inactive lanes
     - Read, merge and write of the row. The bank is reserved from the read
       to the write, so no fill, store-engine read or other VST can touch
       it in between
   * - TLOAD or TSTORE after a VST of either thread
     - Sees the VST. The transfer is handed to its engine only after every
       earlier VST has written
   * - Row operand or VST on a row that an outstanding TLOAD writes
     - Either order. The operand or the merge sees the old or the new row,
       never a mix within a row
   * - TSTORE reading a row that a later VST writes
     - Either order. The line carries the old or the new row
   * - TLOAD and TSTORE of one thread that share a row or a memory line
     - Program order. A TLOAD is handed to its engine only after every
       earlier TSTORE of the thread has read each row that the TLOAD writes
       and has had each line that the TLOAD fills accepted on the store
       channel. A TSTORE is handed to its engine only after every earlier
       TLOAD of the thread has been handed to the load engine and the load
       engine has written every line that it took for the thread, shared or
       not. A fill request therefore never overtakes an earlier store line of
       the thread to its memory line, and a store line never overtakes an
       earlier fill request of the thread for its memory line
   * - TLOAD and TSTORE of different threads that share a row
     - Either order for each row. The line carries the old or the new row
   * - TLOAD and TSTORE of different threads on one memory line
     - Either order. The rows receive the line as it was before or after
       the store line
   * - Two outstanding TLOADs writing one row
     - Either order. The row ends with either line's data
   * - VSYNC
     - Completes when every earlier TLOAD line of the thread is in the
       scratchpad and every earlier TSTORE line has been accepted on the
       store channel
   * - Results of both threads
     - On the result port in the order in which the sequencer issued their
       micro-operations
   * - Compute read or VST, fill write and store-engine read on one bank in
       one cycle
     - The VST's reserved cycles and the compute reads already issued come
       first. The fill write and the store-engine read take the free cycles,
       in turn when both wait for one bank, the fill first after a reset
   * - Compute reads or VSTs that keep a bank busy while an engine waits
     - From the fifth cycle in which a fill write or store-engine read has
       waited, the sequencer issues no compute read or VST to that bank, up
       to and including the cycle in which the engine is granted. The engine
       takes the first cycle that no earlier compute read or VST holds

Sustained rate
--------------

A TFMA or TDOT8 issues one micro-operation per cycle for as long as its
rows alternate between the banks, also with fills running and with both
threads streaming, in which case the threads alternate. The five accumulators
cover the five-cycle distance between dependent FMAs. The
``FMA_COUNT`` register counts FMA micro-operations (VFMA to VFSUB, TFMA steps
and the FMA steps of VRCP).

Scalar results
--------------

VREDF, VREDI and MRD each deliver one word on ``res_data`` with
``res_thread``. At most four results are outstanding, counted from the issue
of the micro-operation to the transfer on the result port, and the two
threads share these four. An instruction that makes a result waits at issue
while four are outstanding, so a result port held off by ``res_ready`` stops
the result instructions of both threads.

Memory channels
---------------

The load engine sends one fill request per line, with a tag that no request
in flight uses, and keeps up to eight requests in flight, stale ones
included. Lines may return in any order. A fill line is written to its two
rows when both banks allow, one row per bank cycle, the even row first. The
store engine reads the two rows of a line in free bank cycles, the even row
first, and presents the line on the store channel. TLOADs and TSTOREs of both
threads are served in the order in which the sequencer issues them, each by
its own engine.

``fill_req_valid`` is low for at least one cycle after each request taken,
``fill_ready`` after each line taken and ``store_valid`` after each line
taken, so each channel carries at most one transfer every two cycles.

A fill line answers the request with its tag that was taken in the same
cycle as the line or earlier. A line whose tag matches no such request is
accepted and dropped. After a core reset alone, the tags of the requests in
flight at the reset are stale. A line with a stale tag is dropped, and the
tag becomes free again. Only a reset of both domains clears the stale tags
(see Resets), so reset the tile's memory channel together with both resets at
power-up.

Register ring
-------------

Frames move on ``ring_clk``. A frame has these fields:

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 47:40
     - ``hop``
     - Nodes still to pass
   * - 39
     - ``resp``
     - 0 request, 1 response
   * - 38
     - ``write``
     - 1 write, 0 read
   * - 37
     - ``err``
     - Set in a response when the access failed
   * - 36
     - reserved
     - 0 in a response of this node, ignored in a request for this node,
       passed unchanged in a forwarded frame
   * - 35:32
     - ``reg``
     - Register number
   * - 31:0
     - ``data``
     - Write data, or read data in a response

A request with ``hop`` = 0 is for this node. The node performs it once and
sends a response with ``resp`` = 1, ``hop`` = 0 and the request's ``write``
and ``reg``, carrying the read data (0 for a write and for a failed access).
Any other frame is forwarded with ``hop`` reduced by one for a request and
unchanged for a response. Frames leave in the order in which they arrived.
The node works on one frame at a time. ``ring_in_ready`` falls when the node
takes a frame and rises again in the cycle after that frame has left.

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 12 54

   * - reg
     - Name
     - Access
     - Reset
     - Content
   * - 0
     - ID
     - R
     - 0x56505530
     - Block identifier
   * - 1
     - CONTROL
     - RW
     - 0x3
     - Bit t enables issue of thread t's micro-operations
   * - 2
     - STATUS
     - R
     - 0
     - Bit t: thread t has queued or executing instructions. Bit 2: load
       engine busy. Bit 3: store engine busy
   * - 3
     - FMA_COUNT
     - R
     - 0
     - FMA micro-operations issued, wrapping. A read copies the cycle
       counter into CYCLE_SNAP in the same cycle
   * - 4
     - SCRATCH
     - RW
     - 0
     - Free for software
   * - 5
     - ERROR
     - RW1C
     - 0
     - Bit t: thread t issued an illegal instruction
   * - 6
     - CYCLE_SNAP
     - R
     - 0
     - ``clk`` cycles since the core reset ended, wrapping, as of the last
       FMA_COUNT read

Bits that the table does not name read as 0 and ignore writes. A write to a
read-only register, or an access to registers 7 to 15, gives ``err`` = 1 and
changes nothing. Every register is in the ``clk`` domain and is reset by the
core reset alone.

A thread disabled in CONTROL issues no micro-operation and hands no TLOAD or
TSTORE to an engine. It still drops NOPs and illegal instructions from the
head of its queue, unless a TFMA, TDOT8 or VRCP of the thread is part-way
through its micro-operations, and an illegal one sets its ERROR bit.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Accesses that meet
     - Outcome
   * - Write to CONTROL while micro-operations are ready to issue
     - The new value holds from the ``clk`` cycle after the write reaches
       the core. A micro-operation issued in the cycle of the write is issued
       under the old value
   * - Write to ERROR in the ``clk`` cycle in which a new illegal
       instruction of a thread is flagged
     - The bit of that thread is set after the write, whatever the write
       data
   * - Read of FMA_COUNT in a cycle in which an FMA micro-operation issues
     - The value read leaves that micro-operation out. CYCLE_SNAP takes the
       cycle counter of the same cycle, so the two values of one read belong
       together

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous active-low inputs. Each is
synchronized into both clock domains. The core leaves reset 64 to 68 ``clk``
cycles after ``rst_n`` rises, because the core reset is stretched so that the
ring side always sees it.

A core reset lowers ``iss_ready``, ``res_valid``, ``fill_req_valid``,
``fill_ready`` and ``store_valid`` at the fourth ``clk`` edge after ``rst_n``
falls, because the reset passes a two-stage synchronizer, and they stay low
until the core leaves reset. A request, line or result whose valid falls in
this way was not taken. A ring reset lowers ``ring_in_ready`` and
``ring_out_valid`` at the third ``ring_clk`` edge after ``ring_rst_n``
falls, and a frame withdrawn in this way was not taken.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Event
     - Outcome
   * - Core reset (``rst_n`` low)
     - Queued and executing instructions are discarded, masks become 0xFF,
       CONTROL, SCRATCH, ERROR, FMA_COUNT and the cycle counter are reset,
       and requests in flight become stale. Registers and scratchpad rows
       that an instruction in flight was writing are unknown, and all other
       rows keep their contents. The ring keeps running and forwards other
       nodes' frames. A request for this node that the node takes from five
       ``ring_clk`` cycles after ``rst_n`` falls until the core leaves reset
       is answered with ``err`` = 1. A request taken in the first five
       ``ring_clk`` cycles after ``rst_n`` falls, or in the first three after
       the core leaves reset, may be refused or performed
   * - Transfers at the first four ``clk`` edges after ``rst_n`` falls
     - An instruction taken on the issue port is discarded without effect.
       A fill request taken goes stale. A fill line taken frees its tag, and
       its rows may or may not be written. A result or store line taken is
       delivered
   * - Register access in progress when ``rst_n`` falls
     - Answered normally or with ``err`` = 1. It is never performed after
       the reset, so a register that it wrote holds its reset value
       afterwards
   * - Ring reset (``ring_rst_n`` low)
     - Frames held in the node are lost, and ``ring_in_ready`` and
       ``ring_out_valid`` stay low until ``ring_rst_n`` has risen and passed
       the synchronizer. A register access in progress is either done once
       or not at all. The core keeps running
   * - Both together
     - Both of the above. The stale tags are cleared at every ``clk`` edge
       at which both resets are in force inside the unit, so hold
       ``ring_rst_n`` low for at least three ``clk`` edges while the core is
       in reset
   * - First access after a reset
     - The first instruction taken after ``iss_ready`` rises, and the first
       frame taken after ``ring_in_ready`` rises, execute normally

Test ports
----------

With ``test_mode`` = 1 the five clock domains (the four lane pairs and the top)
are clocked in turn, one ``clk`` pulse each every five ``clk`` cycles, and
``scan_en`` selects shift. ``scan_mark`` toggles on every clock edge of the
top's domain, so the tester finds the phase from it. The chain and phase
definitions give the chain lengths, the order and the capture sequence.
