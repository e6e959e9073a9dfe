Release 1.1
===========

Release 1.1 is commit fe78216. It holds the frozen RTL (fd13653), the back end
of release 1.0 with the scan stage's tie cells removed in name order, so that a
build repeats exactly (run record of the repeatable base build), the bench with
the reset-release rules and the further tests of the mutant survivors, and the
stage checksums of its database in ``runs/release_checksums.txt``.

.. image:: release_1.1.png

The release run is ``make signoff RELEASE=1`` in a clean checkout of fe78216 with
an empty build folder and an empty home folder. It built every stage to GDS in 2
hours 6 minutes (synthesis and placement on 8 threads, the back end on 4), and
the stage checksums of its database equal those of builds B and C at every stage,
so three builds from clean checkouts have given the same database. It then ran
the sign-off command with the release bars on 8 threads (40 minutes) and every
project check. An earlier ``make signoff RELEASE=1`` in a clean checkout of
fe78216 on build B's folder reran no stage and gave the same figures, apart from
the bench's run time, and its lock check found nothing to compare and was not
applicable.

Verdict
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  mutants      1 of 2 items passed, 2386 s
   SIGNOFF FAIL tamegan_acq (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The mutant score of the draw over all modules is 24 of 30, against a bar of 26.
The new reset-release check of the bench catches the first stage of the core
reset synchronizer, and the six other survivors of release 1.0 survive two
further attempts each at the ports. They are listed in ``signoff/pending`` with
their three attempts and the reason no port shows them, which a release run
counts as a failure. The control draw passes with 15 of 20. Every other check
passes, and the record check passes (21 of 21 figures within 2% of
``runs/signoff.csv``). The block is not signed off.

The proofs that could replace a survivor stop on the command's CPU limit of 20 s
for every survivor. Runs at ``patience`` 4, 20 and 100 gave the same proof
command, the same limit and the same score, so the configuration keeps 4.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup slack, slow corner
     - +1.204 ns
     - +1.328 ns
   * - hold slack, fast corner
     - +0.049 ns
     - +0.049 ns
   * - register clock pin slew, typical corner
     - 93.8 ps
     - 93.8 ps
   * - power, workload at the typical corner
     - 47.07 mW
     - 47.07 mW
   * - static IR drop, VDD and VSS, fed over all straps
     - 0.10%, 0.07%
     - 0.10%, 0.07%
   * - DRC
     - clean, 590 rules
     - clean, 590 rules
   * - LVS
     - clean
     - clean
   * - line and branch coverage
     - 99.9%, 99.5%
     - 99.9%, 99.5%
   * - mutants, all and control
     - 23 of 30, 15 of 20
     - 24 of 30, 15 of 20
   * - bench runs, wall time of the 12 runs
     - 42.6 s
     - 23.6 s
   * - logic cells after synthesis, placed cells
     - 33,602, 44,601
     - 33,602, 44,601

The routed repair's table (ns), before on the routed extraction and after on the
final extraction:

.. code-block:: text

   scene      check worst before  worst after   total before    total after
   func_slow  setup        0.786        1.328          0.000          0.000
   func_slow  hold        -0.077        0.146         -0.486          0.000
   func_fast  setup        5.876        5.875          0.000          0.000
   func_fast  hold        -0.094        0.049         -2.361          0.000
   shift_slow setup       21.122       21.123          0.000          0.000
   shift_slow hold        -0.077        0.146         -0.531          0.000
   shift_fast setup       24.966       24.962          0.000          0.000
   shift_fast hold        -0.094        0.049         -2.507          0.000

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan chains on the final database
     - 5 passed
   * - scan flush through all eight chains
     - 8 passed
   * - four-state check, RTL and final netlist
     - 16 passed
   * - idle power ratio
     - 0.0802 (2.740 mW against 34.183 mW); clock network 2.004 mW, 73.2% of idle
   * - views read back
     - 19 passed, no warning
   * - views check on a damaged copy
     - fails as it must
   * - timing models against flat timing
     - within 3 ps at both corners (limit 10 ps)
   * - static drop fed at the strap ends
     - 0.31% VDD, 0.27% VSS (budget 0.5%)
   * - stage checksums against the release record
     - equal at every stage, and seen failing on a damaged record

``FIGURE segment_cycles`` is 7,794 in the workload run on the RTL, in the
command's gate simulation of the final netlist, and in the idle power check's
gate-level run.

Not checked
-----------

- The GDS has no metal fill, and the release run checked no density.
- The drop at the strap ends treats the SRAMs' internal grids as ideal.
- The views were not read by a chip-level flow.
- The bench check, which also compiles the bench, took 119 s. The 12 runs
  themselves took 23.6 s.
