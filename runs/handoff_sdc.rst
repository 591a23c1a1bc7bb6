Standalone constraints on the snapshot layouts
==============================================

``scripts/standalone_sdc.tcl`` wrote the six hand-off SDC files from a
snapshot of both finished levels (``finish.def`` sha256 ``5d47a7cb`` for
``vpu_pair`` and ``854fcc74`` for ``conure_vpu``), in 1.2 to 2.4 s each.

.. code-block:: text

   standalone_sdc: wrote build/handoff/vpu_pair/vpu_pair_func.sdc, 843 lines, from constraints/vpu_pair_func.sdc
   standalone_sdc: wrote build/handoff/conure_vpu/conure_vpu_func.sdc, 27743 lines, from constraints/conure_vpu_func.sdc
   standalone_sdc: wrote build/handoff/conure_vpu/conure_vpu_shift.sdc, 4274 lines, from constraints/conure_vpu_shift.sdc

Each file was read back on the same layout in place of its source. The
constraints written again were the same line for line, and so was the worst
slack at SS.

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Setup (ps), source and standalone
     - Hold (ps), source and standalone
   * - ``vpu_pair`` func
     - 16.6
     - 19.5
   * - ``vpu_pair`` shift
     - 93.9
     - 31.5
   * - ``vpu_pair`` capture
     - 94.0
     - 31.5
   * - ``conure_vpu`` func
     - 45.6
     - 16.4
   * - ``conure_vpu`` shift
     - 141.0
     - 4.3
   * - ``conure_vpu`` capture
     - 115.5
     - 4.3

The reference pins differ from those in the sign-off runs' constraints as
read, because each timer picks the register nearest the mean by its own
delays. At the top's ``clk`` the two pins are 2.3 ps apart, and in the
partition 0.5 ps.
