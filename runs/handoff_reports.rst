Sign-off reports in the release hand-off
========================================

``make handoff-reports`` (run by ``make signoff``) copied 14 reports from the
release runs ``vpu_pair``, ``vpu_pair_shift``, ``conure_vpu`` and
``conure_vpu_shift``, all ``SIGNOFF PASS``, into ``build/handoff/LEVEL/signoff``.
Each copy is stamped with its run, and every input of each run was unchanged
when it was copied.

.. code-block:: text

   # Copied from build/signoff/conure_vpu/ir/VDD.log
   # Sign-off run conure_vpu of conure_vpu: verdict PASS, report.json written 2026-12-20 23:13 UTC
   # Power: 91.82 mW on the run test=workload, mode func, corner SS
   # All 48 inputs of the run are unchanged

.. list-table:: Worst hold slack at FF and static drop in the copied reports
   :header-rows: 1

   * - Level
     - Hold, func / shift / capture
     - Drop, func VDD / VSS
     - Drop, shift VDD / VSS
   * - ``vpu_pair``
     - +7.6 / +7.6 / +7.6 ps
     - 0.39% / 0.38% (18.70 mW)
     - 0.03% / 0.03% (2.95 mW)
   * - ``conure_vpu``
     - +6.2 / +17.3 / +17.3 ps
     - 1.01% / 1.05% (91.82 mW)
     - 0.44% / 0.42% (22.79 mW)

With a run or a report taken away the collector stops before writing
anything (checked on an earlier snapshot of the runs):

.. code-block:: text

   collect_signoff: no sign-off run in .../conure_vpu_shift (.../conure_vpu_shift/report.json is missing)
   collect_signoff: run conure_vpu_shift has no ir/VSS.log
