GDS inside the abstract
=======================

Release 1.0's GDS reached 23 nm past the abstracts' south and north edges at
both levels, so ``make handoff-check`` failed the outline. Each overhang was
traced to its shape:

.. list-table::
   :header-rows: 1

   * - Shape
     - Past the edge
     - Cause
   * - M1 and M2 rails of the edge rows
     - 9 nm
     - a rail is centred on the row edge, which was the die edge
   * - Via stacks on those rails
     - 23 nm
     - the vias' enclosures around the rail
   * - Cells' wells in the edge rows
     - about 6 nm
     - the kit's cells draw their wells past the row edge
   * - The partition's M5 straps and pins
     - 9 nm
     - the grid generator runs straps half a rail width past the core, and
       the core lay on the die

Both levels now remove the rows along the south and north edges after the
rows are cut around the macros, and the power-grid stage clips every supply
strap and pin to the die and stops if a via would reach past it. The next row
keeps the M2 track pattern, because the tracks repeat every row. The outline
goals are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - After the change
   * - ``vpu_pair`` GDS bounding box
     - (0,-0.023;70.47,83.993)
     - (0,0;70.47,83.97)
   * - ``conure_vpu`` GDS bounding box
     - (0,-0.023;467.64,83.993)
     - (0,0;467.64,83.97)
   * - Partition utilization (``make targets``)
     - 56.3%
     - 56.7%
   * - Channels between partitions
     - 10.04 um
     - 10.04 um
   * - Partition setup at SS / hold at FF (flow)
     - +23.1 / +7.9 ps
     - +23.6 / +11.0 ps

The partition loses 2 of its 311 rows (0.6% of its core) to the change. Its
utilization is still counted over the whole core. The figures after the
change are from the development build of 2026-12-21, which also carries the
clock-feed change of ``clock_tree_skew.rst``. ``make handoff-check`` passed
every check on that build, the outline of both levels included::

   check_handoff: pass vpu_pair outline: 70.47 x 83.97 um, equal to the GDS cell's bounding box
   check_handoff: pass conure_vpu outline: 467.64 x 83.97 um, equal to the GDS cell's bounding box
