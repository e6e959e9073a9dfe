ECO 1 on the release 1.1 database
=================================

``make eco1`` was run in a clean checkout of ddcb922 on the release 1.1
database of build B. The start check wrote that database's stage checksums and
found them equal to ``runs/release_checksums.txt`` at every stage, and the
release stages did not rerun. This is the first run of ECO 1 on the release
database. Its sign-off is not complete: only the layout and logic checks that
need no bench were run (below).

.. image:: eco1.png

The 30 added cells are marked with squares of 30 um. As in the trial on the
release 1.0 database (run record of the ECO 1 trial), they run from the product
unit in the south channel to the bridge and the register file in the north-east.

Patch and layout
----------------

.. code-block:: text

   new registers: 7
   registers with a new next state: 2
   patch attempt 1: 34 stops proved, 0 refuted, 0 without a net that has room
   cells added: 30
   nets routed again 64
   router violations 0
   antenna violations 0
   routed misses 0

The seven new registers are the two sticky bits in the bridge, their two
synchronizers in the register file and ``lower_clip_6`` of butterfly unit 0, none
of them on a scan chain. ``reg_rdata[8]`` and ``[9]`` take the new bits under the
existing STATUS decode. Every start cell stayed locked, and the repair step found
no new timing or electrical miss.

.. list-table::
   :header-rows: 1

   * - [frozen] figure (sign-off)
     - Value
   * - cells added
     - 30
   * - cells removed, resized, moved
     - 0, 0, 0
   * - nets rerouted
     - 182 (64 cleared by the script, the rest moved by the router)

Timing, worst slack and total negative slack in ns, at the start and after the
ECO (flow report on the extracted final database):

.. code-block:: text

   scene      check worst before  worst after   total before    total after
   func_slow  setup        1.328        0.445          0.000          0.000
   func_slow  hold         0.146        0.158          0.000          0.000
   func_fast  setup        5.875        5.875          0.000          0.000
   func_fast  hold         0.049        0.053          0.000          0.000
   shift_slow setup       21.123       21.098          0.000          0.000
   shift_slow hold         0.146        0.158          0.000          0.000
   shift_fast setup       24.962       24.955          0.000          0.000
   shift_fast hold         0.049        0.053          0.000          0.000

The worst setup path is the accumulator overflow into ``u_bridge.acc_saturated``,
which crosses the die from the product unit.

Sign-off, partial
-----------------

.. code-block:: text

   PASS  structure    6 of 6 items passed, 37 s
   PASS  placement    3 of 3 items passed, 42 s
   PASS  crossings    6 of 6 items passed, 66 s
   PASS  antenna      1 of 1 items passed, 75 s
   PASS  frozen       7 of 7 items passed, 133 s
   PASS  electrical   19 of 19 items passed, 315 s
   PASS  slack        39 of 39 items passed, 316 s
   PASS  routing      6 of 6 items passed, 374 s
   PASS  equiv        6 of 6 items passed, 394 s
   figures: ... setup_slack_ns=0.44539 hold_slack_ns=0.052778
   SIGNOFF PARTIAL tamegan_acq_eco1 (not signed off): 9 passed

The ECO's stages took about 40 minutes on 4 threads, 30 of them in detailed routing.
The final DEF's SHA-256 is
``5c109ec80d04892e3ce1655c7bc55afe1248fad446ceadc93b58c0b92ab2149e`` and the
GDS's, dates cleared, ``8834117e059d4c5609766f96fd6846aced3f46432269b57ad27ff4f2a7164f45``.

Not run
-------

The ECO configuration's lock, design, bench, coverage, mutants, gate simulation,
power, IR drop, DRC and LVS checks, the project's own checks on the ECO database,
and a second ECO run to compare its checksums. The ECO's goals for cells added,
removed and nets rerouted are not written in its configuration yet.
