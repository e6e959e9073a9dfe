Release 1.2
===========

Release 1.2 is commit c690892: ECO 1 (``STATUS`` bits 8 ``ACC_SATURATED`` and 9
``INVERSE_CLIPPED``) on the release 1.1 database. Its RTL, constraints and flow
scripts are release 1.1's; the ECO is the patch set in ``eco/eco1``, its make
rules and its stages, and its sign-off configuration
``signoff/tamegan_acq_eco1.toml`` (run record of ECO 1 on the release 1.1
database).

.. image:: eco1.png

Run G
-----

Run G is ``make signoff RELEASE=1`` from a clean checkout with an empty build
folder and an empty home folder. The checkout was cloned at 3ca8cd2 and built the
release database with ``make final views``; it was then moved to c690892, whose
changes touch no input of a release stage, and ``make signoff RELEASE=1`` ran
there. It reran no release stage, built ECO 1 on the release database, ran the
sign-off command on both configurations side by side with the release bars, and
then the project's own checks on both final databases.

.. list-table::
   :header-rows: 1

   * - Step
     - Threads
     - Time
   * - release database to GDS and views (``make final views``)
     - synthesis and placement 8, back end 4
     - 2 h 0 min (00:06 to 02:06)
   * - ECO 1: patched synthesis, start check, patch, ECO stages, GDS and views
     - 4
     - 42 min (02:06 to 02:47), 30 of them in detailed routing
   * - sign-off command on both configurations, side by side
     - 8 each
     - 43 min (release) and 44 min (ECO)
   * - project checks on both final databases
     - up to 4
     - 26 min (03:32 to 03:58)

The start check of the ECO found the release database equal to
``runs/release_checksums.txt`` at every stage, so run G's release database is the
fourth clean build to give it (builds B, C and R before). The ECO's final DEF,
database and GDS equal those of runs E and F: three ECO runs on three builds of
the release database give one layout.

Verdicts
--------

.. code-block:: text

   release 1.1 configuration (signoff/tamegan_acq.toml)
   FAIL  mutants      1 of 2 items passed, 2526 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL tamegan_acq (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

   ECO 1 configuration (signoff/tamegan_acq_eco1.toml)
   PASS  frozen       7 of 7 items passed
   PASS  gatesim      24 of 24 items passed, 1410 s
   PASS  drc          3 of 3 items passed, 2392 s
   PASS  lvs          12 of 12 items passed, 2419 s
   FAIL  mutants      1 of 2 items passed, 2652 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL tamegan_acq_eco1 (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

Each configuration fails on one item alone, the mutant score of the draw over all
modules: 24 of 30 against a bar of 26, with the same six surviving mutations in
both. A release run counts a pending row as a failure. Every other check passes,
and the figures of both runs equal those of the earlier runs on build B's
databases (release run R of release 1.1, and run E of ECO 1) except the bench's
run time. With the release bars the DRC deck ran 590 rules (862 without), with no
violation. The block is not signed off.

Project checks
--------------

``make signoff`` ran 20 steps: the two sign-off runs (failed, above) and 18 own
checks, which all passed.

.. code-block:: text

   PASS check-scan-final (6 s)          PASS eco1-check-scan (10 s)
   PASS scan-shift (70 s)               PASS eco1-scan-shift (58 s)
   PASS xcheck-final (25 s)             PASS eco1-xcheck (32 s)
   PASS idle-power-final (393 s)        PASS eco1-idle-power (422 s)
   PASS check-views (16 s)              PASS eco1-check-views (22 s)
   PASS check-views-fault (14 s)
   PASS compare-views (25 s)            PASS eco1-compare-views (32 s)
   PASS edge-drop (206 s)               PASS eco1-edge-drop (191 s)
   PASS check-checksums (33 s)          PASS eco1-check-checksums (28 s)
   PASS check-checksums-fault (1 s)
   checks: 18 passed, 2 failed

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1 database
     - ECO 1 database (release 1.2)
   * - scan flush, chains
     - 8 of 8
     - 8 of 8 (the chains are release 1.1's)
   * - four-state check, RTL and final netlist
     - 16 of 16
     - 16 of 16 (patched RTL)
   * - idle power: full load, idle, ratio
     - 34.183 mW, 2.740 mW, 0.0802
     - 34.223 mW, 2.762 mW, 0.0807
   * - drop fed at the strap ends, VDD and VSS
     - 3.70 mV (0.31%), 3.26 mV (0.27%)
     - 3.70 mV (0.31%), 3.26 mV (0.27%)
   * - stage checksums against the record
     - equal at every stage (``runs/release_checksums.txt``)
     - equal at every stage (``runs/eco1_checksums.txt``)

Notes
-----

The times above are wall-clock times; CI ran on the same machine from 01:26 to
01:49, during the release build's detailed routing.
