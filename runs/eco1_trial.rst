ECO 1 trial on the release 1.0 database
=======================================

The scripts of ECO 1 (``eco/eco1.mk``, ``eco/eco1_patch.py``, ``eco/eco1.tcl``)
were run end to end on a copy of the release 1.0 build's final database, since
the release 1.1 database did not exist yet. The start check compared that copy
with checksums taken from the copy itself. Against ``runs/release_checksums.txt``
the same check stops at the scan stage, as it must. The figures below are
therefore those of a trial: ECO 1 is still to be run on the release 1.1
database, where its cells and timing will differ.

.. image:: eco1_trial.png

The 30 added cells are marked with squares of 30 um (``eco/eco1_picture.py``).
They run from the product unit in the south channel to the bridge and the
register file in the north-east, along the accumulator overflow that sets
``ACC_SATURATED``.

Netlist patch
-------------

``eco/eco1_patch.py`` compares the patched synthesis with the released one
register by register and finds 7 new registers (the two sticky bits, their two
synchronizers and ``lower_clip_6`` of butterfly unit 0) and 2 registers with a
new next state (``reg_rdata[8]`` and ``[9]``). Those two looked unchanged in
random simulation and were found changed only by a Yosys proof. A copied cone
stops wherever the database already has an equal net, and each of the 34 such
stops was proved equal with Yosys, so the patch taps the existing accumulator
and scaling adders instead of copying them (about 1,000 cells). The read data
bits become the old function OR the new bit under the STATUS address decode,
which the database already holds.

.. code-block:: text

   new registers: 7
   registers with a new next state: 2
   patch attempt 1: 34 stops proved, 0 refuted, 0 without a net that has room
   cells added: 30

Physical ECO
------------

Every start cell was locked while the 30 cells were placed, the wires of the 64
nets whose pins changed were removed, and detailed routing, antenna repair and
fill followed. The router found no violation and no antenna violation. Two
complete runs gave the same final DEF. The repair step found no new timing or
electrical miss, so nothing was repaired.

.. code-block:: text

   scene      check worst before  worst after   total before    total after
   func_slow  setup        1.204        0.484          0.000          0.000
   func_slow  hold         0.146        0.155          0.000          0.000
   func_fast  setup        5.875        5.875          0.000          0.000
   func_fast  hold         0.049        0.052          0.000          0.000
   shift_slow setup       21.123       21.120          0.000          0.000
   shift_slow hold         0.146        0.155          0.000          0.000
   shift_fast setup       24.963       24.963          0.000          0.000
   shift_fast hold         0.049        0.052          0.000          0.000

The new worst setup path runs from ``u_product.acc_value[2]`` through the
accumulator adder to ``u_bridge.acc_saturated``, across the die.

The sign-off command on the ECO configuration, with only the layout and logic
checks that need no bench (``--only frozen,equiv,structure,crossings,placement,routing,antenna,slack,electrical``):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 122 s
           note: clock_tree: frozen.except allows 7 changes
   PASS  equiv        6 of 6 items passed, 312 s
   figures: ... setup_slack_ns=0.48407 hold_slack_ns=0.051993
   SIGNOFF PARTIAL tamegan_acq_eco1 (not signed off): 9 passed

[frozen] counts 30 cells added, none removed, resized or moved, and 188 nets
rerouted: the 64 that the script cleared and those that the router moved round
them, among them the nets of 2 antenna diodes.

The stages took 42 minutes on 4 threads, 31 of them in detailed routing, which
visits the whole block however small the change.

Not run
-------

DRC and LVS decks, power, IR drop, the bench, coverage and mutants of the
patched design on this database, and the project's own checks. The goals of the
ECO configuration were not written yet.
