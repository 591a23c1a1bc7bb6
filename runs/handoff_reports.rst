Sign-off reports from the snapshot runs
=======================================

``scripts/collect_signoff.py`` copied 14 reports from the snapshot's sign-off
runs ``vpu_pair`` (OPEN), ``vpu_pair_shift`` (FAIL, a stale pending row),
``conure_vpu`` (OPEN) and ``conure_vpu_shift`` (PARTIAL). Their
``report.json`` files carry no date, and the time stamped is that of the
snapshot's copies.

.. code-block:: text

   # Copied from build/signoff/vpu_pair_shift/ir/VDD.log
   # Sign-off run vpu_pair_shift of vpu_pair: verdict FAIL, report.json written 2026-12-20 19:06 UTC
   # Power: 10.81 mW on the run test=shift, mode func, corner SS
   # Changed since the run: build/flow/vpu_pair/finish.def, rtl/vpu_rf_ram.sv
   # Not in this checkout: build/flow/vpu_pair/synth.v
   collect_signoff: note: 6 inputs of run conure_vpu have changed since: build/flow/vpu_pair/views/vpu_pair.lef, ...

The snapshot's partition layout is newer than both partition runs, and its
views are newer than those that the top's runs read. With a run or a report
taken away the script stopped before writing anything:

.. code-block:: text

   collect_signoff: no sign-off run in .../conure_vpu_shift (.../conure_vpu_shift/report.json is missing)
   collect_signoff: run conure_vpu_shift has no ir/VSS.log
