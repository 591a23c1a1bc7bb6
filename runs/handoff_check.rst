Hand-off check of the snapshot
==============================

``scripts/check_handoff.py`` ran on a hand-off folder built from the snapshot
of both finished levels (``finish.def`` sha256 ``5d47a7cb`` and ``854fcc74``),
with the top views and constraints of this change. It took 108 s, with the
three timing sessions of a level side by side.

.. code-block:: text

   check_handoff: FAIL vpu_pair outline: 17 problems
       LEF outline (0,0;70.578,83.97) against the GDS bounding box (0,-0.023;70.578,83.993)
   check_handoff: pass vpu_pair pins: 1143 shapes of 277 LEF pins on GDS metal of their own nets, 277 GDS labels
   check_handoff: FAIL vpu_pair sdc func: 1 problems
       Warning 198: build/handoff/vpu_pair/vpu_pair.v line 21255, module TAPCELL_ASAP7_75t_R not found. Creating black box for PHY_EDGE_ROW_0_Left_216.
   check_handoff: pass conure_vpu pins: 2262 shapes of 1413 LEF pins on GDS metal of their own nets, 1413 GDS labels
   check_handoff: 8 checks failed: vpu_pair outline, vpu_pair sdc func, vpu_pair sdc shift, vpu_pair sdc capture, conure_vpu outline, ...

Both GDS files reach 23 nm past the south and north edges of the outline,
with the M5 straps, and the kit cells' M1 rails reach 9 nm past them. Both netlists hold tap cells
(1,043 and 2,471), which no Liberty describes. The constraints themselves
read without a warning: with the tap cells taken out of a copy of each
netlist, all six sessions passed. Obstructions, the Liberty views at every
corner, the LEF pins and the chain definitions passed.

Each part failed once on a copy with one thing changed:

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

With the LEF outline set to the GDS bounding box (origin 0 0.023, 70.578 by
84.016 um) the outline check passed.
