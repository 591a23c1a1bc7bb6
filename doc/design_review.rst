Design review
=============

Each row gives a case worked through the plan against the requirements, its
severity, the change made, and the test or run that covers it. R14 to R18
come from the power plan's second review, and R19 to R24 from the points
that stop an integrator reading release 1.0's hand-off. Runs named ``+test=...`` are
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
