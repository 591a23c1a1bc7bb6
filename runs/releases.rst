Releases
========

Each release is the commit from whose fresh clone ``make signoff`` ran end
to end in an empty build folder, followed by ``signoff run --release`` on
each level in both workloads. The record commit adds only the run's
records, figures and pictures, and rebuilds the same layouts. To rebuild a
release, check out its record commit in a new clone and run the sign-off:

.. code-block:: text

   git checkout <commit>
   make signoff

The repository carries no tags, so a release is named by its commit alone.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 54

   * - Release
     - Flow commit (clone of the run)
     - Record commit
     - What it signs off
   * - 1.0
     - ``511e8cd`` (brought to ``7febcf9``, records only, while the top ran)
     - ``f4a4fb0``
     - Both levels in both workloads, ``signoff run --release`` passes at
       both levels (``runs/release_1.0.rst``)
   * - 1.0.1
     - ``8b4c92b``
     - ``dff0b96``
     - Both levels in both workloads, the GDS inside the outline, the tree
       targets, the flat IR of the strip with two bump rows; the single
       bump row listed as a miss (``runs/release_1.0.1.rst``)
   * - 1.1
     - ``cc4d1f6``
     - ``4bcabe6``
     - Both levels in both workloads with the recovered power, the single
       bump row at 1.5 mW a register file by the flat check (a ``tool:``
       row in sign-off); ``make signoff`` ended with status 2 on the
       partition's tree-skew target (``runs/release_1.1.rst``)
   * - 1.1.1
     - ``b251329``
     - ``82b0479``
     - Both levels in both workloads with the partition's clock tree within
       the plan's 30 ps (20.1 ps at SS); ``make signoff`` ended with status
       0 and every sign-off and release run passed; the single bump row at
       1.5 mW a register file by the flat check (a ``tool:`` row in
       sign-off) (``runs/release_1.1.1.rst``)
   * - 1.2
     - ``d1c6abe``
     - ``0ec4a85``
     - Both levels in both workloads with the three RTL mends (transfer
       order, the ring crossing through resets, the scratchpad in scan
       shift) on release 1.1.1's flow; the single bump row at 1.5 mW a
       register file by the flat check (a ``tool:`` row in sign-off)
       (``runs/release_1.2.rst``)
   * - 1.3
     - ``0bd3eb7``
     - ``41d6aa6``
     - Both levels in both workloads with a thread's TLOAD and TSTORE in
       program order on one memory line, on release 1.2's flow; ``make
       signoff`` ended with status 0 and every sign-off and release run
       passed; the single bump row at 1.5 mW a register file by the flat
       check (a ``tool:`` row in sign-off) (``runs/release_1.3.rst``)
