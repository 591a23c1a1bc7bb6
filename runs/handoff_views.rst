Top views on the snapshot layout
================================

``flow/views.tcl`` wrote the top's abstract and its Liberty at SS, TT and FF
from a snapshot of the finished top (``finish.def`` sha256 ``854fcc74``) and
its SPEF, with the partition views of the same snapshot. Each corner took
about 6 s in a session of its own.

.. code-block:: text

   views: conure_vpu at SS
   views: wrote .../conure_vpu_SS.lib

The abstract is 467.64 by 83.97 um with 1,413 pins (1,411 port bits, VDD and
VSS) and obstructions on M1 to M9. With ``test_mode`` held at 1, as the
capture constraints hold it, the SS view had 2,820 timing groups and none
related to ``ring_clk``. With case analysis left out it has 3,125.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``res_valid`` clock-to-output, first table entry (ps)
     - Groups related to ``ring_clk``
     - Groups from ``test_mode``
   * - SS
     - 595.55
     - 220
     - 80
   * - TT
     - 416.14
     - 220
     - 80
   * - FF
     - 314.27
     - 220
     - 80

Not checked here: the top's views against a flat timing of the top.
