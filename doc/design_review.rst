Design review
=============

Each row gives a case worked through the plan against the requirements, its
severity, the change made, and the test or run that covers it. R14 to R18
come from the power plan's second review, R19 to R24 from the points
that stop an integrator reading release 1.0's hand-off, and R25 to R35 from
the review of release 1.1's clock gating, isolation, grid and scan order. Runs named ``+test=...`` are
runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A fill line wrote both rows in one cycle, but a stream reads one bank
       every cycle, so fills starved and a double-buffered stream fell to
       0.67 FMA per cycle
     - high
     - The load and store engines hold one line and use each bank in any
       free cycle; a request that waited four cycles takes its bank and the
       sequencer holds back one read
     - ``+test=workload`` (``FIGURE fma_per_kcycle``), ``+test=scratchpad``
   * - R2
     - Predication by RF write mask alone let the bypass forward a masked-off
       lane's computed value, so results depended on issue spacing
     - high
     - Predication is a merge in the datapath; a predicated micro-op reads its
       destination on C and an inactive lane carries it to the result register
     - ``+test=predication``
   * - R3
     - A row read issued one to five cycles after a VST of that row returned
       the old row
     - high
     - The store's bank cycle is reserved at issue and a pending-row
       scoreboard holds later reads of the row
     - ``+test=scratchpad``
   * - R4
     - One ``scan_en`` port timed at 2.6 ns could not reach five phases
       1.176 ns apart (-1.46 ns at ``scan_ph0``)
     - high
     - ``scan_en`` registered at its pin on the top's phase and again at each
       partition pin; reset synchronizers are chain registers
     - Sign-off timing in ``shift`` and ``capture``; shift simulation on the
       final netlist
   * - R5
     - Root gate enables held constant in ``func`` left every register behind
       them untimed
     - high
     - Each root gate's enable comes from a phase-generator register
     - The flow's unconstrained-endpoint check at placement
   * - R6
     - A reset of one domain alone repeated or invented a register-ring access
     - high
     - Each reset reaches both domains, and both halves of the crossing stay
       in reset while either is asserted
     - ``+test=core_reset``, ``+test=ring_reset``
   * - R7
     - Untagged fill data landed a line requested before a core reset
     - high
     - Fill data carries its request's tag; unknown tags are dropped
     - ``+test=core_reset``
   * - R8
     - IR was signed off at a bump alignment that was not the worst, and the
       strip ends exceeded the top's share
     - high
     - Each rail at its own worst alignment; M6 power straps over the end
       partitions (withdrawn by R14 and R15)
     - Sign-off IR of both levels in both modes
   * - R9
     - Hold buffers at the top's scratchpad inputs exceeded 10% of its cell
       area
     - high
     - Scratchpad banks clocked about 60 ps early from the tree; HB cells
       allowed
     - Hold-buffer area script and sign-off hold at FF
   * - R10
     - A predicated VST overwrote masked-off words, since the banks have no
       write mask
     - medium
     - A VST with an inactive lane is a read, merge and write with both bank
       cycles reserved
     - ``+test=scratchpad``
   * - R11
     - Cells planned in rows under 14 um beside macros, which get no taps
     - medium
     - Pin channels 18 um wide, channels blocked, 20 um west column
     - Floorplan check in CI; sign-off placement
   * - R12
     - M7 is vertical, so M6 alone carries signals along the strip, and
       power stacks competed for it
     - medium
     - Via stacks over ``u_pair1`` and ``u_pair2`` confined to north and
       south bands (withdrawn by R15)
     - Top global route without overflow; floorplan check
   * - R13
     - With a fifth FMA stage, five accumulators stall a single-thread stream
     - low
     - TFMA keeps as many accumulators as the dependent distance; the FMA has
       four stages, so five suffice
     - ``+test=workload``
   * - R14
     - With one bump row each rail has a bump every 100 um, and a strip end
       lies 99 um from its rail's nearest bump
     - high
     - The tile provides two rows wholly over the outline, in a
       checkerboard, at a pitch that is a multiple of 50 um; each rail is
       signed off at its worst alignment in that window
     - Sign-off IR of both levels in both workloads (``conure_vpu_s05``,
       ``conure_vpu_s05_shift``, ``vpu_pair_s06``, ``vpu_pair_s06_shift``);
       estimates of all eight alignments; single-row run
       ``conure_vpu_s05_single``
   * - R15
     - Via stacks only in two bands over ``u_pair1`` and ``u_pair2`` fed the
       partitions' M5 straps from up to 28 um away
     - high
     - M6 straps along the whole strip, at most 30% of the M6 tracks in the
       middle, a via at every crossing with a partition pin strap, inside
       the M6 strap; the partition's pins are its whole M5 straps, fed at
       those crossings
     - Floorplan check (vias inside M6 straps, M6 share); top global route
       without overflow; sign-off IR of both levels
   * - R16
     - Sign-off added the macro estimates on top of the macros' own Liberty
       power
     - high
     - Nothing is added to the register file, 1.5 mW to each bank; each
       register-file port is clock gated
     - Sign-off power of both levels; partition unit test of the gated
       port clocks
   * - R17
     - The top's shift IR counted each partition at its functional power
     - medium
     - The top's shift include takes the partition's power from the
       partition's shift run, and each workload is a whole run
     - ``conure_vpu_s05_shift``
   * - R18
     - At the east end with rows at 8 and 58 um, ``u_pair3``'s register files
       are far from their rail's pad
     - high
     - M8 and M9 at the widest straps, register-file clock gating, the
       abutting pin pieces at the top's crossings
     - Estimates of the east-end cases; sign-off IR of the top at each
       rail's worst alignment
   * - R19
     - The GDS reached 23 nm past the abstract's south and north edges (the
       edge rows' rails, their via stacks and wells, and the M5 straps and
       pins), so a block abutting either edge would meet shapes its abstract
       does not show
     - high
     - No rows along the south and north edges; supply straps and pins
       clipped to the die
     - ``make handoff-check`` (outline of both levels)
   * - R20
     - The partition's tree spread 56.9 ps at SS against 30 ps, because the
       register files' clock feeds hung long wires on trunks of the tree and
       delayed every register below them, the gated lane registers among
       them; at the top the west column's leaves came 18 ps late
     - medium
     - Each register file's clock feed hangs on a buffer beside its tap; the
       top tunes its skew by leaf buffer sizes
     - ``make targets`` (skew of each level's tree); ``make flat-timing``
       (flat skew, and hold at FF in every mode)
   * - R21
     - In shift the register files take no clock edge, which departs from
       the specification's shift peak with every clock gate forced open
     - low
     - Stated in the plan and the integration notes, with its reason and
       the clock rate of the shift window
     - ``make flat-ir`` with the register files' clocks at the shift rate
       (``runs/flat_ir.rst``); ``make shift-rate``
   * - R22
     - Each level's sign-off IR run ties nodes that are not tied, so the two
       figures do not bound their parts, and the 2.4% sum was not checked;
       flat, the strip read 2.41% at ``u_pair0``'s register file A
     - high
     - Flat analysis of the strip in ``make signoff``; a second M6 set over
       every partition in the register files' band
     - ``make flat-ir`` (func, shift, single row); ``make flat-ir-bad``
   * - R23
     - ``make -n signoff`` ran the sign-off recipe, because the line named
       ``$(MAKE)``
     - low
     - The recipe names make through ``SUBMAKE``
     - CI step "dry run of sign-off"
   * - R24
     - The top's picture showed mostly the supply grid, at a scale where
       partitions, banks and cells could not be told apart
     - low
     - Placement by unit, routing and grid pictures of both levels, the top
       in two halves, each with a legend
     - ``make pictures``
   * - R25
     - PSUMI (depth 1) loads neither the one-stage result nor the compare
       bits, so with ``unit_pass`` from those loads its inputs would be zero;
       VSWAP under mask 01 would swap in a zero partner
     - none
     - Worked through: PSUMI runs through the two FMAs and its sum goes to
       ``red_data`` without the ALU; ``unit_pass`` serves both lanes of a
       pair whatever the mask, and the partner's B comes from its operand
       register ahead of the AND. The plan now says so
     - Lane-pair unit test (``unit isolation``, PSUMI and VSWAP under every
       mask); ``+test=int``, ``+test=predication``
   * - R26
     - A gated group could keep a valid flag through a reset whose clock its
       enable holds off, and offer an old result after the reset
     - none
     - Worked through: every new gate clocks data registers only; valid
       flags, pointers and counters stay on the free clock, and the gated
       groups with a reset value (CONTROL, SCRATCH, the snapshot, the mask
       files) take the reset into their enable. The plan now says so
     - ``+test=core_reset`` (447 reset checks), ``+test=ring_reset``; mutants
       ``regs_write_no_reset`` and ``masks_no_pending``
   * - R27
     - A predicated FMUL would carry its constant C (minus zero) to an
       inactive lane's bypass, and a predicated FMA could not name both its
       addend and its old destination
     - none
     - Worked through: the ISA makes a predicated VFMUL, VFADD, VFSUB or
       VRCP an illegal instruction, and a predicated FMA takes ``vd`` as its
       addend, so neither case reaches the partition
     - Sequencer unit test (illegal instructions); ``+test=predication``
   * - R28
     - An enable that names the wrong cycle would stall a TLOAD expansion or
       keep an old held addend
     - none
     - Worked through: the transfer registers load in the cycle that issues
       the TLOAD or TSTORE at a thread's head, inside the enable; each
       held-addend stage's enable is the load condition of the register it
       clocks (input valid and keep for stage 1, stage 1's for stage 2)
     - Smoke test (``u_seq transfer`` clocked exactly for its loads);
       lane-pair unit test (six held-addend clocks against the micro-ops);
       mutants ``transfer_no_store``, ``held1_no_keep`` to ``held3_open``
   * - R29
     - The immediate and scalar gates decode their enables from the
       partition's pins, which lengthens the input paths inside the port
       budget
     - medium
     - Kept, since sign-off times every port against its budget. The
       partition's setup slack at SS fell in the development build (flow
       23.6 to 9.9 ps) and stays positive in sign-off
     - Sign-off ``slack`` and ``sdc`` of ``vpu_pair``; flat timing
   * - R30
     - The plan did not define ``test_enable`` and claimed that capture sees
       the isolated logic, although ``test_enable`` is low in capture
     - low
     - The plan names ``test_enable`` as each level's scan-enable register
       and states that in capture a pass follows its load flags, which are
       scan registers that patterns set
     - Mutant ``unit_pass_no_test`` (shift peak). The project runs no
       test-pattern generation, so the stuck-at coverage of the pass cones
       in capture is not measured
   * - R31
     - The extra M6 sets over ``u_pair3`` answer the single-row case, while
       the west end is as far from its rail's nearest bump, and the M6 share
       rule is met only as an average
     - medium
     - Kept for the single row, which this release takes up again: with the
       recovered power the single row passes the flat analysis with each
       register file at the specification's 1.5 mW, and sign-off misses
       only because it counts the register files at their views' power.
       The west end passes in each case. The floorplan check's 30% is a
       share over the whole middle of the strip, as the plan states, and
       the sets over ``u_pair3`` lie outside it. Two rows stay the
       integration notes' requirement at the views' power
     - ``conure_vpu_single``; ``make flat-ir-single``; floorplan check
       (M6 share)
   * - R32
     - Ordering chains by clock net could end a top chain on a
       synchronizer's first stage
     - none
     - Worked through: the stitch swaps a first stage at a chain's end with
       the flop before it after the ordering, as before; the plan now states
       the rule
     - Sign-off ``crossings``; ``make chain-defs``; shift simulation
   * - R33
     - ANDing DOT8's byte selects would still feed changing bytes to the
       multipliers
     - none
     - Worked through: the AND is on the selected bytes (both selects low
       give zero bytes); the plan's table now says so
     - Lane-pair unit test (``DOT8 bytes`` held at zero between loads)
   * - R34
     - Ten issue-queue entries disagree with a queue of four per thread
     - none
     - Worked through: each thread's queue has five entries in a circular
       buffer with one-hot pointers, of which at most four hold words, and
       entries never move, so a push writes exactly its tail entry
     - Issue-queue unit test; smoke test (ten entry clocks)
   * - R35
     - The plan said the banks' early clock is paid for by the read path,
       but it comes out of the banks' input paths, and the new gate's enable
       is one of them
     - low
     - The plan's Hold section is corrected
     - Sign-off ``slack`` of ``conure_vpu`` at SS
   * - S1
     - The phase generator starts at whichever edge first samples
       ``test_mode``, and no port tells the tester which, so the scan ports
       can miss their phase by one ``clk`` period
     - high
     - ``test_mode`` is synchronized before the phase generator, and
       ``scan_mark`` shows the top's phase at the west end
     - ``+test=shift``; shift simulation
   * - S2
     - After a core reset, a tag reused for a new request matched an old
       line still on its way, which then landed in the new request's rows
     - high
     - A core reset makes the tags in flight stale; a stale tag is reused
       only after its old line has returned; only a reset of both domains
       clears them
     - ``+test=core_reset``
   * - S3
     - The drop along the partition's M5 straps between the top's via bands
       was counted at neither level
     - high
     - The partition's power pins and IR sources are where the top's bands
       land (withdrawn by R15)
     - Sign-off IR of the partition
   * - S4
     - A fill of a row could land between a masked VST's read and its write
       and be overwritten with old data
     - medium
     - A masked VST reserves its bank for every cycle from its read to its
       write
     - ``+test=scratchpad``
   * - S5
     - A core reset shorter than a ring period cleared only the core side of
       the crossing, so a write was repeated
     - high
     - The core reset is stretched to 64 ``clk`` cycles, three ring periods
     - ``+test=core_reset`` (short pulse)
   * - S6
     - A fill whose wait expired on a cycle reserved for a VST write drove the
       bank together with the store
     - medium
     - Reserved VST cycles always win; a waiting engine takes the next free
       cycle and new accesses to its bank wait
     - ``+test=scratchpad``
