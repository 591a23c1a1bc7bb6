Chain definitions of the snapshot
=================================

The check of ``scan_chains.json`` ran on the file that ``make chain-defs``
wrote from the snapshot's finished netlists.

.. code-block:: text

   check_handoff: pass chains: 40 chains with ports, phase, length, order and inversion parity, capture order and scan_mark offsets

The 40 chains hold 16,107 flops, every scan flop of both netlists (2,170 in
``vpu_pair`` and 7,427 in ``conure_vpu``) once. 27 chains return their input
inverted. The capture order is the top, then ``u_pair0`` to ``u_pair3``, and
each phase has its own offset of 0 to 4 ``clk`` cycles from a ``scan_mark``
toggle.

The file does not say that ``scan_mark`` toggles after each rising ``clk``
edge of ``scan_ph4``, that ``test_mode`` must be 1, or that ``scan_en`` is
held low for exactly one shift period around an edge of ``scan_ph4`` for a
capture. These are in ``doc/scan_chains.rst`` only.
