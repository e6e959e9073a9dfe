Release 2.1
===========

Release 2.1 is a new base build of release 2.0's sources with one change of
function: at the end of a capture or a run the bridge sets ``SNAPSHOT_VALID`` or
``DONE`` first and clears the busy bit that crosses to ``STATUS`` four ``clk``
cycles later (commit 0a56b66). In release 2.0 both changed at one edge and
crossed on synchronizers of their own, so one ``STATUS`` word could show a
finished run as aborted (0x0c0). The change adds eight flip-flops
(``capturing``, ``running``, ``capture_end``, ``pass_end``), which release 2.0's
spare groups cannot give, so it is placed and routed from synthesis with
release 2.0's flow. The routed repair gained one step in this run (4ea7084,
below).

Function
--------

The unit bench of the register port and bridge delivers the four end levels to
their synchronizers through delays that a test sets. Its end test ends 16 runs
and 16 captures at every phase of ``ctl_clk`` with each result bit 11 ns behind
its busy bit, polls ``STATUS`` at every read and checks every word that a read
could load at each ``ctl_clk`` edge:

.. code-block:: text

   result bits in flight at a ctl_clk edge: 7 ends of runs, 9 ends of captures
   ARM with START around the end of a run: 2 of 28 armed, 4 starts between DONE and PASS_BUSY falling
   6929 passed, 0 failed

On release 2.0's ``acq_bridge`` the bench as it stood at f08a25a fails 50
checks (the later bench reads ``pass_end``, which that bridge does not have),
among them
``STATUS 0x0c0: PASS_BUSY fell without DONE`` and ``STATUS 0x080:
CAPTURE_BUSY fell without SNAPSHOT_VALID``, and the checks of the end's timing
(``SNAPSHOT_VALID`` three and ``CAPTURE_BUSY`` seven ``clk`` cycles after the
edge that takes the last beat, ``PASS_BUSY`` four cycles after ``DONE``). The
top-level testbench is unchanged and passes (sign-off bench, 16 of 16).

The sign-off command's mutant draw follows the RTL's text, so the changed bridge
moved it: 23 of 30 caught, 3 proved equivalent (one of them mutant 20, the
abort's clear of ``pass_end``), 1 set aside; the control draw 16 of 20. The six
survivors of earlier releases are mutants 4, 8, 17, 27, 30 and 31 here. Mutant
2 is new: it drops the refusal of a ``START`` in the logic of ``pass_end``, so a
refused ``START`` that executes between ``DONE`` and the fall of ``PASS_BUSY``
leaves ``PASS_BUSY`` set. A test for it was written into the top-level
testbench first, and the sign-off command's lock check failed on it, since that
bench is locked; it was taken out. The unit bench above holds the test instead
(ARM with START around the end of a run), and three of its checks fail with the
mutant written into a copy of ``acq_bridge`` by hand. The command runs only the
top-level testbench, so the survivor stands in ``signoff/pending``.

What was run
------------

Two clean checkouts of 0a56b66, each with an empty build folder, were built side
by side with ``make final views`` at 7 back-end threads: build R4 and build S4.
Each reached the views in about 61 minutes (synthesis, floorplan and placement
3.5 min, scan 0.7 min, clock tree 2.6 min, routing 34 min, the routed repair
16.5 min, fill, GDS and views 2.5 min). The sign-off record was renewed from R4
(45044ac), and ``make signoff RELEASE=1`` ran on R4 at that commit. It failed
one item besides the mutant score:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 1 pins over; worst u_capture.u_snap0.u_macro/A_REN 0.6839 ns (at most 0.5952)
         fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_capture.u_snap0.u_macro/A_REN 0.6839 ns (at most 0.5952)

The flow's own report after the routed repair showed the same miss
(``final_electrical.rpt``). The pin's driver is an ``sg13g2_inv_1`` beside the
macro, whose input comes through an ``sg13g2_buf_1`` that the placement repair
put on a 0.256 pF net:

.. code-block:: text

     3    0.030    0.208    0.461    2.735 ^ u_capture.snap_write$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     2    0.256    1.613    1.250    3.985 ^ place13306/X (sg13g2_buf_1)
     2    0.034    0.513    0.839    4.823 v _76635_/Y (sg13g2_inv_1)
                   0.684    0.002    4.825 v u_capture.u_snap0.u_macro/A_REN

The standard cells' 2.5 ns transition limit allows the 1.61 ns edge, and the
slow input makes the inverter's output slow. The routed repair's
``repair_design`` reads the global routes once incremental routing has started,
and left the pin alone. The routed repair now lists the max-slew violators of the
routed extraction and sizes up the gate that drives each one and the drivers of
that gate's inputs (4ea7084). On R4 it sized ``place13306`` to ``sg13g2_buf_4``
and ``_76635_`` to ``sg13g2_inv_4``, and no pin was over its limit afterwards.
The routed repair, fill, GDS and views ran again on R4 and S4 at 4ea7084, the
record was renewed (68016b4), and ``make signoff RELEASE=1`` ran on R4 at
68016b4 with no stage run again (section Verdict).

Repeat
------

Builds R4 and S4 agree at every stage, as DEF and as database file
(``scripts/compare_checksums.sh`` on the two lists), after the routed repair's
change as before it:

.. code-block:: text

   PASS synth  PASS floorplan  PASS placed  PASS scan  PASS cts  PASS global_route
   PASS global_route_repaired  PASS antenna  PASS route  PASS route_eco  PASS final  PASS gds
   checksums: PASS

The checksums are in ``runs/release_2.1_checksums.txt``. The layout picture
(``runs/release_2.1.png``, ``scripts/release_picture.py`` on S4's final GDS and
DEF) marks the 81 spare groups and the 63 buffers of the spines, taps and local
trees.

Stages
------

Flow reports, slow corner setup and fast corner hold, ns:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Note
   * - clock tree (estimated parasitics)
     - +0.657
     - +0.100
     - 603 hold buffers (548 in release 2.0); local trees of 18, 17 and 13
       buffers in two levels (53 in release 2.0)
   * - global route, before repair
     - -0.693
     - -0.282
     - no overflow, Metal2 32.2%, Metal3 28.2%; one setup endpoint
   * - global route, repaired
     - +0.003
     - +0.017
     -
   * - routed, before the routed repair (extracted)
     - +0.889
     - +0.020
     - A_REN of SNAP0 over its slew limit
   * - final (extracted)
     - +0.956
     - +0.041
     - sign-off: +0.956 and +0.037

Insertion on the final database with extracted parasitics (``make
clock-insertion``, one corner a session), late rising arrival at the clock pin,
ns:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Slow
     - Fast
   * - ``clk`` flip-flops, all
     - 4,108
     - 1.158 to 2.531, mean 2.098
     - 0.470 to 1.077, mean 0.884
   * - ungated
     - 174
     - 1.158 to 1.369 (skew 0.211)
     - 0.470 to 0.552 (skew 0.081)
   * - behind the bridge tap, ungated included
     - 1,872
     - 1.158 to 2.489
     - 0.470 to 1.035
   * - behind the sequencer tap, ungated included
     - 2,236
     - 1.167 to 2.531
     - 0.483 to 1.077
   * - behind ``u_record_gate`` (largest)
     - 1,084
     - 1.862 to 2.066 (skew 0.204)
     - 0.783 to 0.865 (skew 0.082)
   * - behind ``u_unit0_gate`` (farthest)
     - 518
     - 2.345 to 2.531 (skew 0.186)
     - 1.003 to 1.077 (skew 0.074)
   * - SRAM clock pins
     - 12
     - 1.127 to 1.817
     - 0.471 to 0.796
   * - ``ctl_clk`` flip-flops, ungated
     - 70
     - 0.997 to 1.040 (skew 0.042)
     - 0.414 to 0.432 (skew 0.018)
   * - ``ctl_clk`` flip-flops behind ``u_file_gate``
     - 585
     - 1.324 to 1.498 (skew 0.175)
     - 0.555 to 0.623 (skew 0.068)

Per gate at slow (skew): capture 2.135 to 2.489 (0.354), peak 1.894 to 1.979
(0.085), product 2.143 to 2.407 (0.264), replica 1.949 to 2.303 (0.355), unit 1
1.903 to 2.068 (0.165), wipe-off 1.909 to 1.963 (0.054).

Paths that depend on the tree, from ``make named-paths`` (clock group, one mode
and corner a session), ns:

.. list-table::
   :header-rows: 1

   * - Path
     - Slow
     - Fast
     - Release 2.0, slow / fast
   * - setup into ``u_bridge.acc_saturated``
     - +0.96
     - +7.38
     - +0.61 / +10.26
   * - hold into ``u_unit0.port_valid_1`` (butterfly port valid)
     - +0.50
     - +0.18
     - +0.54 / +0.18 (``u_unit1``)
   * - hold at ``reg_ack``
     - +0.32
     - +0.07
     - +0.80 / +0.28
   * - clock gate enables, hold (``u_replica_gate``)
     - +1.09
     - +0.40
     - +1.02 / +0.36 (``u_bank1a_gate``)
   * - reset removal from ``u_core_reset``
     - +0.83 (``u_bridge.top_powers[86]``)
     - +0.22
     - +1.15 / +0.30
   * - shift hold from the ungated ``clk`` flip-flops
     - +0.32 (``u_replica.chip_word[41]/SCD``)
     - +0.10
     - +0.40 / +0.10

No path broke.

Power
-----

From the idle power check (``idle-power-final``):

.. code-block:: text

   full load 33.210 mW, whole back-to-back passes from 276219 to 997469 ns
   idle 1.355 mW, clocks running without pass or capture from 2900594 to 3297319 ns
   clock network (buffers, inverters and gates of the tree) 0.575 mW idle, 42.4% of the idle figure; 12.059 mW at full load
   never-gated flip-flops: 244 (u_bridge 73, u_core_reset 2, u_ctl_reset 2, u_regs 68, u_sequencer 99)
   idle ratio: PASS, 0.0408 is within the specification's 0.15
   idle goal: PASS, 1.355 mW against the release's goal of 1.4 mW

Against release 2.0's 1.341 and 33.050 mW, idle rose by 0.014 mW and full load
by 0.16 mW. The eight new flip-flops are on the ungated clock.

``make power-groups`` on R4's final netlist, from the idle power check's traces
of this run, beside release 1.2's record (mW, typical corner):

.. code-block:: text

                                                       release 1.2         this run
      group                                          cells  full    idle   cells  full    idle
   a  clk, root chain                                   20  0.3064  0.3064     0  0.0000  0.0000
   b  clk, trunk to gates and ungated flip-flops         0  0.0000  0.0000     7  0.0866  0.0866
   b  clk, ungated register trees                       72  0.9385  0.9385    37  0.3760  0.3760
   b  clk, branches to the gates                        11  0.2187  0.2187     1  0.0090  0.0090
   b  clk, delay buffers outside the chain              15  0.2559  0.2559     0  0.0000  0.0000
   c  clk, trees below the gates                      1166 11.0766  0.0008  1183 11.4441  0.0008
   d  clk, clock gates                                  16  0.0744  0.0208    16  0.0614  0.0208
   e  clk, ungated flip-flop clock pins                166  0.5860  0.6208   174  0.6141  0.6488
   e  clk, gated flip-flop clock pins                 3934 13.0526  0.0000  3934 13.0518  0.0000
   a  ctl_clk, root chain                                8  0.0584  0.0584     0  0.0000  0.0000
   b  ctl_clk, trunk to gates and ungated flip-flops     0  0.0000  0.0000     3  0.0146  0.0146
   b  ctl_clk, ungated register trees                   31  0.1957  0.1957    15  0.0664  0.0664
   b  ctl_clk, branches to the gates                     2  0.0132  0.0132     0  0.0000  0.0000
   c  ctl_clk, trees below the gate                    155  0.0001  0.0001   176  0.0001  0.0001
   d  ctl_clk, clock gate                                1  0.0006  0.0006     1  0.0006  0.0006
   e  ctl_clk, ungated flip-flop clock pins             70  0.1242  0.1242    70  0.1226  0.1226
   f  flip-flops, data pins, outputs and leakage      4755  2.8371  0.0035  4763  2.8103  0.0035
   f  other cells                                    38380  4.4847  0.0048 39209  4.5527  0.0050
      sum of the groups                                    34.2231  2.7624       33.2102  1.3548
      idle power check, standard cells                     34.2230  2.7620       33.2100  1.3550
   clk root chain: none
   clk always-on sg13g2_buf_16: 0 of 45 always-on buffers
   ctl_clk root chain: none
   ctl_clk always-on sg13g2_buf_16: 0 of 18 always-on buffers

The antenna diode rows (none on clock nets in this build) are left out. Against
release 2.0's release run (its run record), the ungated register trees of
``clk`` fell from 0.400 to 0.376 mW (42 to 37 cells) and the clock pins of the
ungated ``clk`` flip-flops rose from 0.619 to 0.649 mW idle with the eight new
flip-flops; what is left at idle is mostly the clock pins of the 244 ungated
flip-flops (0.771 mW).

Verdict
-------

``make signoff RELEASE=1`` at 68016b4 on build R4, with no stage run again:

.. code-block:: text

   SIGNOFF FAIL tamegan_acq (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed    all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent, 1 set aside)
   PASS  electrical   19 of 19 items passed  worst slew u_product.u_acc.u_macro/A_ADDR[0] 0.561 ns (at most 0.5952)
   PASS  clocks       16 of 16 items passed  slew/func/typ_1p20V_25C: 96.217 ps (at most 150), u_replica.load_pending
   PASS  drc          3 of 3 items passed    ran 590 KLayout rules
   PASS  lvs          12 of 12 items passed  compared 192147 instances, 45741 nets and 119 ports
   PASS  record       21 of 21 items passed
   idle goal: PASS, 1.355 mW against the release's goal of 1.4 mW
   checks: 17 passed, 1 failed

The one failed step is the sign-off run, whose only failed check is the mutant
score, listed in ``signoff/pending``; the control draw passes (16 of 20). The
project's checks that passed: scan chains on the final database (587, 587, 587,
586, 587, 587, 587 and 655), scan flush (8 chains), four-state check of the
final netlist, idle power with its ratio and goal and the goal's fault, the
spare check (farthest of 44,342 logic cells 140.9 um from its group) and its
fault, outline and pins against release 1.2 and its fault, clock insertion, the
named paths, the views read back and their fault, the models against flat
timing (within 3 ps), the drop fed at the strap ends (0.271% VDD and 0.267% VSS,
bar 0.5%) and the stage checksums with their fault.

Worst slack by mode and corner, from the sign-off command, ns:

.. list-table::
   :header-rows: 1

   * - Check
     - Slow
     - Typical
     - Fast
   * - setup, func
     - +0.956, ``u_product.first`` to ``u_bridge.acc_saturated``
     - +5.089, the same path
     - +5.996, ``smp_data[11]`` to ``u_capture.beat[11]``
   * - hold, func
     - +0.118, ``u_capture.snap_wdata[58]`` to SNAP0's ``A_DIN[58]``
     - +0.068, the same path
     - +0.037, ``smp_data[2]`` to ``u_capture.beat[2]``
   * - setup, shift
     - +20.869, ``reg_addr[6]`` to ``u_regs.reg_rdata[2]``
     - +23.429
     - +24.813
   * - hold, shift
     - +0.118, as in func
     - +0.068
     - +0.037

The clocks check held the port registers to their mean: ``clk`` 0.248 ns (at
most 0.5) and ``ctl_clk`` 0.401 ns (at most 0.75) at slow in func, 0.400 ns (at
most 1.2) on ``clk`` in shift. Static drop with the grid fed over all straps:
0.075% VDD and 0.074% VSS. Power over the workload at typical, SRAMs included:
46.11 mW (45.94 mW in release 2.0). Coverage 99.9% of lines and 99.5% of
branches. 45,411 cells placed, 33,353 logic cells in the synthesis (release 2.0:
45,650 and 33,475), starting utilization 52.03%.

Not measured here: no ATPG was run, density, metal fill and the SRAM interiors
are not checked, and the kit's extra DRC rules are not run (the command leaves
them out above 10,000 cells). The timing models were not compared arc by arc
with release 2.0's or release 1.2's, since neither build was kept.
