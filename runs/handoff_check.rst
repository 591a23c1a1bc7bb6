Hand-off check
==============

``make handoff-check`` ran on the hand-off of release 1.0.1 (the layouts
of the release run in ``release_1.0.1.rst``) and passed every check at both
levels. The GDS of each level now lies inside its abstract, so the outline
check passes without the clearance that release 1.0 needed.

.. code-block:: text

   check_handoff: pass vpu_pair outline: 70.47 x 83.97 um, equal to the GDS cell's bounding box
   check_handoff: pass vpu_pair pins: 1949 shapes of 277 LEF pins on GDS metal of their own nets, 277 GDS labels
   check_handoff: pass vpu_pair sdc func: no warning or error in a fresh session (worst slack max 24.7, worst slack min 20.1 ps)
   check_handoff: pass conure_vpu outline: 467.64 x 83.97 um, equal to the GDS cell's bounding box
   check_handoff: pass conure_vpu pins: 2400 shapes of 1413 LEF pins on GDS metal of their own nets, 1413 GDS labels
   check_handoff: pass conure_vpu sdc func: no warning or error in a fresh session (worst slack max 19.7, worst slack min 23.7 ps)
   check_handoff: pass chains: 40 chains with ports, phase, length, order and inversion parity, capture order and scan_mark offsets
   check_handoff: every check passed

Release 1.0
-----------

``make handoff-check`` ran on the release's hand-off (the layouts of the
release run in ``release_1.0.rst``). Every check but the outline passes at
both levels, including each SDC read in a fresh timing session on the
hand-off netlist and SPEF with no warning, now that the finished netlists
leave out the tap cells.

.. code-block:: text

   check_handoff: FAIL vpu_pair outline: 17 problems
       LEF outline (0,0;70.47,83.97) against the GDS bounding box (0,-0.023;70.47,83.993)
   check_handoff: pass vpu_pair pins: 1953 shapes of 277 LEF pins on GDS metal of their own nets, 277 GDS labels
   check_handoff: pass vpu_pair sdc func: no warning or error in a fresh session (worst slack max 23.1, worst slack min 10.1 ps)
   check_handoff: FAIL conure_vpu outline: 19 problems
       LEF outline (0,0;467.64,83.97) against the GDS bounding box (0,-0.023;467.64,83.993)
   check_handoff: pass conure_vpu sdc func: no warning or error in a fresh session (worst slack max 38.3, worst slack min 29.1 ps)
   check_handoff: pass chains: 40 chains with ports, phase, length, order and inversion parity, capture order and scan_mark offsets
   check_handoff: 2 checks failed: vpu_pair outline, conure_vpu outline

Both GDS files reach 23 nm past the south and north edges of the outline:
the M5 supply straps end 9 nm outside, their via enclosures 23 nm, and the
kit cells' wells about 6 nm. The integration notes state the clearance.

On an earlier snapshot of both levels, each part failed once on a copy with
one thing changed:

.. list-table::
   :header-rows: 1

   * - Copy
     - Failed
   * - LEF pin ``scan_en`` renamed
     - pins, LEF pins
   * - LEF pin ``rst_n`` removed
     - pins, LEF pins
   * - LEF pin ``clk`` moved 1 um
     - pins (not covered by GDS metal)
   * - LEF obstruction on M3 removed
     - obstructions (260,636 GDS shapes outside)
   * - GDS label ``uop_valid`` renamed
     - pins
   * - Liberty pin ``row_valid`` renamed (TT)
     - Liberty TT
   * - Liberty ``scan_in`` 39 bits wide (FF)
     - Liberty FF
   * - SDC port ``scan_en`` renamed (shift)
     - sdc shift (four STA-366 warnings)
   * - SDC with a ``source`` line (capture)
     - sdc capture
   * - Chain with its parity flipped, and a flop dropped
     - chains

With the LEF outline set to the GDS bounding box the outline check passed
on that snapshot.
