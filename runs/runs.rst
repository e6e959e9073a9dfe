Runs
====

Each row is one flow run that decided something. Slack is in ns, with 5% derate
and the uncertainty of the specification. Setup is at the slow corner (1.08 V,
125 C). Hold is at the fast corner (1.32 V, -40 C) unless the cell names another
corner. Before the clock tree the clocks are ideal and hold is not yet repaired.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - `trial placement <trial_placement.rst>`_
     - 552efde
     - detailed placement
     - +1.581
     - 0
     - -0.273 (-0.653 at the slow corner)
     - not routed
     - not routed
     - die 5.277 mm2, 54% placed
   * - `first routed database <first_routed.rst>`_
     - 552efde RTL, back-end stages before 877da00
     - sign-off, all checks
     - -3.944
     - -3.944
     - -0.197 (slow corner)
     - 0
     - 0
     - die 5.278 mm2, 54.8% placed
   * - `frozen RTL from a clean checkout <frozen_rtl.rst>`_
     - 877da00, timing rerun with the constraints of bb8977b
     - sign-off, all checks
     - -3.504 (scan only), functional +1.09
     - -3.504
     - -1.413 (scan ports, shift mode, slow corner), functional +0.049
     - 0
     - 0
     - die 5.277 mm2, 54% placed
   * - `closure run <closure.rst>`_
     - 3fec861, clean checkout
     - sign-off, all checks
     - +1.336
     - 0
     - +0.049
     - 0
     - 0
     - die 5.277 mm2, 52.05% at the start
   * - `release 1.0 <release.rst>`_
     - 81b0f67, empty build folder
     - sign-off with the release bars, all checks
     - +1.204
     - 0
     - +0.049
     - 0
     - 0
     - die 5.277 mm2, 52.05% at the start
   * - `repeatable base build <repeatable_build.rst>`_
     - 880003d, two clean checkouts (builds B and C)
     - GDS and views, equal at every stage
     - +1.328
     - 0
     - +0.049
     - 0
     - 0
     - die 5.277 mm2, 52.05% at the start
   * - `release 1.1 <release_1.1.rst>`_
     - fe78216, clean checkout, empty build folder
     - sign-off with the release bars, all checks
     - +1.328
     - 0
     - +0.049
     - 0
     - 0
     - die 5.277 mm2, 52.05% at the start
   * - `ECO 1 trial <eco1_trial.rst>`_
     - ddcb922 scripts, copy of the release 1.0 database
     - ECO to GDS, partial sign-off (layout and logic)
     - +0.484
     - 0
     - +0.052
     - 0
     - 0 (router)
     - 30 cells added
   * - `ECO 1 <eco1.rst>`_
     - ddcb922 on the release 1.1 database (run E), repeated by 3ca8cd2 (run F)
     - ECO to GDS and views, sign-off of the ECO configuration, all checks; runs E
       and F equal at every stage
     - +0.445
     - 0
     - +0.053
     - 0
     - 0
     - 30 cells added, none moved
   * - `release 1.2 <release_1.2.rst>`_
     - c690892, clean checkout, empty build folder (run G)
     - release database, ECO 1, sign-off of both configurations with the release
       bars, all checks
     - +0.445
     - 0
     - +0.053
     - 0
     - 0
     - 30 cells added, none moved
   * - `sources with ECO 1's function <merged_sources.rst>`_
     - bc78af1, landing checks
     - placement
     - +1.598
     - 0
     - -0.280 (ideal clocks, before the tree)
     - not routed
     - not routed
     - 54% placed
   * - `first runs of the release 2.0 clock tree <clock_tree_trial.rst>`_
     - a6a7198 flow on a placement without spare cells
     - clock tree, five runs
     - +1.370 (estimated parasitics)
     - 0
     - +0.100
     - not routed
     - not routed
     - 471 hold buffers
   * - `spare flip-flop trial <spare_flop_trial.rst>`_
     - a6a7198 working tree, 81 spare scan flip-flops added to the placed database
     - routed, sign-off of structure, equiv, constrained and clocks
     - -0.049 (before routed repair, a crossing path)
     - not read
     - +0.100 (after the tree)
     - not read
     - 0 (router)
     - 81 flip-flops and 162 tie cells added
   * - `release 2.0 <release_2.0.rst>`_
     - a6a7198 stages, e00aaf9 sign-off, clean checkout, empty build folder
       (build R2), repeated by build S2
     - sign-off with the release bars, all checks
     - +0.576
     - 0
     - +0.057
     - 0
     - 0
     - die 5.277 mm2, 52.05% at the start, 810 spares
   * - `local trees by position <local_tree_trial.rst>`_
     - flow/cts.tcl of e00aaf9 with the change in the record, on build R2's
       scan database
     - clock tree, idle power estimate
     - +0.766 (estimated parasitics)
     - 0
     - +0.100
     - not routed
     - not routed
     - 47 local tree buffers instead of 93
   * - `local trees by position, second round <local_tree_trial.rst>`_
     - flow/cts.tcl of dfa7683 with three cut rules, on a build of dfa7683 whose
       scan database equals release 2.0's
     - clock tree, idle power estimate
     - +0.591 (by parts, span 200 um; estimated parasitics)
     - 0
     - +0.100
     - not routed
     - not routed
     - 53 local tree buffers, 1.133 mW idle estimated
   * - `release 2.0 with local trees by position <release_2.0_local_trees.rst>`_
     - 93d2ea6 stages, 3bb026e sign-off, clean checkout, empty build folder
       (build R3), repeated by build S3
     - sign-off with the release bars, all checks
     - +0.612
     - 0
     - +0.050
     - 0
     - 0
     - die 5.277 mm2, 52.05% at the start, 810 spares, idle 1.341 mW
   * - `release 2.1 <release_2.1.rst>`_
     - 0a56b66 stages to routing, 4ea7084 routed repair, 68016b4 sign-off, clean
       checkout, empty build folder (build R4), repeated by build S4
     - sign-off with the release bars, all checks
     - +0.956
     - 0
     - +0.037
     - 0
     - 0
     - die 5.277 mm2, 52.03% at the start, 810 spares, idle 1.355 mW

Runs with no flow stage:

- `function checks: commands refused at the end of a run or a capture
  <function_checks_2.1.rst>`_, ``make function`` at 48e70fc: bench 16 of 16,
  mutants 24 of 30 over all modules (bar 26) and 16 of 20 in control logic.
