Release 2.0 with local trees by position
========================================

The second attempt at release 2.0's idle goal: the same sources, outline,
spares and spines as release 2.0's first release run (run record of release
2.0), with the three ungated local trees built by position instead of by the
tree builder (commit 93d2ea6, ``flow/cts.tcl``; the cut rule was chosen in the
second round of ``runs/local_tree_trial.rst``). The back-end stages run at 7
threads, against 4 in the first run.

What was run
------------

Two clean checkouts of 93d2ea6, each with an empty build folder, were built side
by side: build R3 with ``make signoff RELEASE=1`` and build S3 with ``make final
views``. Each reached the views in about 1 h 54 min (synthesis, floorplan and
placement 6.5 min, scan 1.5 min, clock tree 5 min, routing 75 min, the routed
repair stage 24 min, fill, GDS and views 3 min). The sign-off command and the
project's checks then ran on R3.

That first release run at 93d2ea6 failed one item besides the mutant score:

.. code-block:: text

   FAIL  record       20 of 21 items passed
         fail excepted_endpoints: 8898, recorded as 8892 (within 0.02)

The figure counts the endpoints whose worst path falls under an exception, and
release 2.0's first run had recorded 8,892. The constraints are unchanged, so the
change comes from which path is worst at some endpoints on the new tree. A
session of its own on R3's final database (shift mode, slow corner, extracted
parasitics) counted 1,803 endpoints whose worst setup path starts at a reset port
(1,797 ``RESET_B`` pins, 4 clock gate ``A`` pins and 2 ``D`` pins), which is the
coverage that the sign-off command reports for the reset ports' bound in that
mode (``set_max_delay`` from ``rst_n`` and ``ctl_rst_n``). Which exception gained
the six endpoints was not found: the first run's coverage per exception was not
kept. ``timed_endpoints`` rose from 23,687 to 23,690. The record was renewed from
R3 (``signoff run --record`` limited to lock, design, bench, size, placement,
routing, power, slack, constrained and exceptions, as for the first run), and
the release run was repeated on R3 at the commit that holds it, with no stage
run again (section Verdict).

Repeat
------

Builds R3 and S3 agree at every stage (``scripts/compare_checksums.sh`` on the
two lists), each database as DEF and as database file:

.. code-block:: text

   PASS synth  PASS floorplan  PASS placed  PASS scan  PASS cts  PASS global_route
   PASS global_route_repaired  PASS antenna  PASS route  PASS route_eco  PASS final  PASS gds
   checksums: PASS

The synthesis, floorplan, placement and scan stages equal release 2.0's first
run too, whose flow changed only from the clock tree on. The checksums are in
``runs/release_2.0_local_trees_checksums.txt``. The layout picture
(``runs/release_2.0_local_trees.png``, ``scripts/release_picture.py`` on S3's
final GDS and DEF, which equal R3's) marks the 81 spare groups and the 67
buffers of the spines, taps and local trees.

Clock tree
----------

After the tree (flow report, estimated parasitics): setup +0.591 ns at slow, hold
+0.114 ns at slow and +0.100 ns at fast after 548 hold buffers, worst register
clock slew 0.144 ns at slow (in unit 0's gated tree), no electrical violation, 7
far-sink buffers (20 in the first run), all on gated trees. The local trees, from
the tree stage's log:

.. code-block:: text

   clknet_local_sequencer: local tree of 17 buffers in 2 levels
   clknet_local_bridge: local tree of 23 buffers in 2 levels
   ctl_clknet_local_port: local tree of 13 buffers in 2 levels

The gated trunks are as in the first run (from 223 um with one repeater for
``file_clk`` to 1,371 um with four for ``snap0_clk``). At global route no layer
overflowed (Metal2 31.8%, Metal3 27.7%); setup read -2.117 ns before repair, at
one endpoint, ``u_bridge.acc_saturated``, through five nets over their slew
limit, and +0.114 ns after repair_design and repair_timing; hold +0.080 ns at
fast. The routed database before the routed repair read setup +0.116 ns and hold
+0.021 ns (extracted), and the final database +0.612 and +0.050 ns.

Insertion on the final database with extracted parasitics (``make
clock-insertion``, one corner a session), late rising arrival at the clock pin:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Slow (ns)
     - Fast (ns)
   * - ``clk`` flip-flops, all
     - 4,100
     - 1.064 to 2.464, mean 2.067
     - 0.426 to 1.054, mean 0.869
   * - ungated, at the bridge and sequencer taps
     - 166
     - 1.064 to 1.280 (skew 0.216)
     - 0.426 to 0.517 (skew 0.090)
   * - behind the bridge tap (all, ungated included)
     - 2,239
     - 1.064 to 2.293
     - 0.426 to 0.952
   * - behind the sequencer tap (all, ungated included)
     - 1,861
     - 1.224 to 2.464
     - 0.492 to 1.054
   * - behind ``u_record_gate`` (largest)
     - 1,084
     - 1.886 to 2.104 (skew 0.219)
     - 0.794 to 0.881 (skew 0.087)
   * - behind ``u_unit0_gate`` (farthest)
     - 518
     - 2.213 to 2.464 (skew 0.250)
     - 0.946 to 1.054 (skew 0.109)
   * - SRAM clock pins
     - 12
     - 1.015 to 1.824
     - 0.421 to 0.774
   * - ``ctl_clk`` flip-flops, ungated
     - 70
     - 1.012 to 1.056 (skew 0.044)
     - 0.414 to 0.434 (skew 0.019)
   * - ``ctl_clk`` flip-flops behind ``u_file_gate``
     - 585
     - 1.404 to 1.599 (skew 0.195)
     - 0.592 to 0.670 (skew 0.078)

Per gate at slow (skew within the gate's flip-flops): capture 2.096 to 2.293
(0.197), peak 1.771 to 2.039 (0.268), product 2.201 to 2.438 (0.237), replica
1.814 to 2.120 (0.306), unit 1 1.921 to 2.094 (0.173), wipe-off 1.814 to 2.026
(0.212). The ungated ``clk`` flip-flops come 0.34 to 0.39 ns earlier than in the first
run (1.401 to 1.667 ns there), one buffer level less, and the ungated
``ctl_clk`` ones 0.16 ns earlier (1.179 to 1.212 ns there). The gated flip-flops
come 0.02 to 0.06 ns earlier (1.864 to 2.352 ns behind the bridge tap and 1.788
to 2.509 ns behind the sequencer tap there).

Paths that depend on the tree
-----------------------------

From ``make named-paths`` (one mode and corner a session, extracted parasitics),
beside the first run's figures:

.. list-table::
   :header-rows: 1

   * - Path
     - Slow
     - Fast
     - First run, slow / fast
   * - setup into ``u_bridge.acc_saturated`` (the worst setup endpoint)
     - +0.61
     - +10.26
     - +0.58 / +7.27
   * - hold into the butterfly port valid flip-flops (``u_unit1.port_valid_1``)
     - +0.54
     - +0.18
     - +0.54 / +0.19
   * - hold at ``reg_ack``
     - +0.80
     - +0.28
     - +0.37 / +0.10
   * - clock gate enables, setup (``u_file_gate``)
     - +9.94
     - +11.12
     - +8.11 / +10.16 (``u_record_gate``)
   * - clock gate enables, hold (``u_bank1a_gate``)
     - +1.02
     - +0.36
     - +1.34 / +0.50 (``u_unit1_gate``)
   * - reset removal from ``u_core_reset`` (``u_bridge.passes_done[0]``)
     - +1.15
     - +0.30
     - +1.17 / +0.35
   * - shift hold from the ungated ``clk`` flip-flops
     - +0.40 (``u_sequencer.pass_carrier[26]/SCD``)
     - +0.10 (``u_bridge.total_powers[89]/D``)
     - +0.37 / +0.12

No path broke, so no data end needed a fix.

Power by clock-tree group
-------------------------

``make power-groups`` on R3's final netlist, from the idle power check's traces
of this run, beside release 1.2's record (mW, typical corner; the middle columns
are the first run's, from its run record):

.. code-block:: text

                                                       release 1.2         release 2.0, first run       this run
      group                                          cells  full    idle   cells  full    idle   cells  full    idle
   a  clk, root chain                                   20  0.3064  0.3064     0  0.0000  0.0000     0  0.0000  0.0000
   b  clk, trunk to gates and ungated flip-flops         0  0.0000  0.0000     6  0.0876  0.0876     6  0.0803  0.0803
   b  clk, ungated register trees                       72  0.9385  0.9385    85  0.7756  0.7756    42  0.4003  0.4003
   b  clk, branches to the gates                        11  0.2187  0.2187     1  0.0084  0.0084     1  0.0083  0.0083
   b  clk, delay buffers outside the chain              15  0.2559  0.2559     0  0.0000  0.0000     0  0.0000  0.0000
   c  clk, trees below the gates                      1166 11.0766  0.0008  1189 11.3102  0.0008  1189 11.3205  0.0008
   d  clk, clock gates                                  16  0.0744  0.0208    16  0.0619  0.0208    16  0.0619  0.0208
   e  clk, ungated flip-flop clock pins                166  0.5860  0.6208   166  0.5843  0.6191   166  0.5843  0.6191
   e  clk, gated flip-flop clock pins                 3934 13.0526  0.0000  3934 13.0518  0.0000  3934 13.0518  0.0000
   a  ctl_clk, root chain                                8  0.0584  0.0584     0  0.0000  0.0000     0  0.0000  0.0000
   b  ctl_clk, trunk to gates and ungated flip-flops     0  0.0000  0.0000     3  0.0153  0.0153     3  0.0152  0.0152
   b  ctl_clk, ungated register trees                   31  0.1957  0.1957    37  0.1407  0.1407    15  0.0643  0.0643
   b  ctl_clk, branches to the gates                     2  0.0132  0.0132     0  0.0000  0.0000     0  0.0000  0.0000
   c  ctl_clk, trees below the gate                    155  0.0001  0.0001   175  0.0001  0.0001   175  0.0001  0.0001
   d  ctl_clk, clock gate                                1  0.0006  0.0006     -       -       -     1  0.0006  0.0006
   e  ctl_clk, ungated flip-flop clock pins             70  0.1242  0.1242    70  0.1226  0.1226    70  0.1226  0.1226
   f  flip-flops, data pins, outputs and leakage      4755  2.8371  0.0035  4755  2.8287  0.0035  4755  2.8265  0.0035
   f  other cells                                    38380  4.4847  0.0048 39273  4.5038  0.0050 39445  4.5134  0.0050
      sum of the groups                                    34.2231  2.7624       33.4917  1.8001       33.0501  1.3410
      idle power check, standard cells                     34.2230  2.7620       33.4920  1.8000       33.0500  1.3410
   clk root chain: none
   clk always-on sg13g2_buf_16: 0 of 49 always-on buffers
   ctl_clk root chain: none
   ctl_clk always-on sg13g2_buf_16: 0 of 18 always-on buffers

The first run's record does not list the ``ctl_clk`` clock gate row, so it is
blank here; the antenna diode rows (two diodes on ``clk`` nets, no power) are
left out. The ungated register trees fell from 0.917 to 0.465 mW idle (122
to 57 cells), and idle standard-cell power from 1.800 to 1.341 mW, within the
release's goal of 1.4 mW. Full load fell from 33.49 to 33.05 mW. What is left at
idle is mostly the clock pins of the 236 ungated flip-flops (0.742 mW), which no
tree change removes.

From the idle power check (``idle-power-final``):

.. code-block:: text

   full load 33.050 mW, whole back-to-back passes from 276219 to 997469 ns
   idle 1.341 mW, clocks running without pass or capture from 2900594 to 3297319 ns
   clock network (buffers, inverters and gates of the tree) 0.591 mW idle, 44.1% of the idle figure; 11.952 mW at full load
   idle_power_ratio 0.0406
   idle ratio: PASS, 0.0406 is within the specification's 0.15
   idle goal: PASS, 1.341 mW against the release's goal of 1.4 mW

Under the estimated parasitics after the tree, the same tree read 1.133 mW (run
record of the local trees, second round); routed, it reads 0.208 mW more, where
the first run's tree read 0.246 mW more.

Verdict
-------

``make signoff RELEASE=1`` at 3bb026e on build R3 (the renewed record), started
17:14 and ended 18:02, with no stage run again: the sign-off command beside the
checks that need only the final database, then the rest:

.. code-block:: text

   SIGNOFF FAIL tamegan_acq (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed    all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)
   PASS  crossings    6 of 6 items passed
   PASS  clocks       16 of 16 items passed  slew/func/typ_1p20V_25C: 108.17 ps (at most 150), u_replica.load_pending
   PASS  drc          3 of 3 items passed    ran 590 KLayout rules
   PASS  lvs          12 of 12 items passed  compared 192131 instances, 45914 nets and 119 ports
   PASS  record       21 of 21 items passed
   idle ratio: PASS, 0.0406 is within the specification's 0.15
   idle goal: PASS, 1.341 mW against the release's goal of 1.4 mW
   checks: 17 passed, 1 failed

The one failed step is the sign-off run, whose only failed check is the mutant
score, listed in ``signoff/pending``. The survivors are the same six as in
releases 1.1, 1.2 and the first run (3, 8, 17, 25, 27 and 28 in this draw), and
the control draw passes (15 of 20). The project's checks that passed: scan
chains on the final database (586, 585, 586, 586, 586, 585, 586 and 655), scan
flush (8 chains), four-state check of the final netlist, idle power with its
ratio and goal and the goal's fault, the spare check (farthest of 44,515 logic
cells 140.9 um from its group) and its fault, outline and pins against release
1.2 and its fault, clock insertion, the named paths, the views read back and
their fault, the models against flat timing (within 3 ps), the drop fed at the
strap ends (0.27% VDD and 0.27% VSS, bar 0.5%) and the stage checksums with their
fault.

Worst slack by mode and corner, from the sign-off command:

.. list-table::
   :header-rows: 1

   * - Check
     - Slow
     - Typical
     - Fast
   * - setup, func
     - +0.612, ``u_product.first`` to ``u_bridge.acc_saturated``
     - +4.847, the same path
     - +5.791, ``smp_data[15]`` to ``u_capture.beat[15]``
   * - hold, func
     - +0.147, ``u_product.acc_wdata[13]`` to the ACC macro's ``A_DIN[13]``
     - +0.082, the same path
     - +0.050, the same path
   * - setup, shift
     - +20.929, ``reg_addr[3]`` to ``u_regs.reg_rdata[6]``
     - +23.537, the same path
     - +24.941, the same path
   * - hold, shift
     - +0.147, as in func
     - +0.082
     - +0.050

The clocks check held the port registers to their mean: ``clk`` 0.102 ns (at
most 0.5) and ``ctl_clk`` 0.479 ns (at most 0.75) at slow in func, 0.319 ns (at
most 1.2) on ``clk`` in shift. Static drop with the grid fed over all straps:
0.072% VDD and 0.080% VSS. Power over the workload at typical, SRAMs included:
45.94 mW (46.38 mW in the first run).

Not measured here: no ATPG was run, density, metal fill and the SRAM interiors
are not checked, and the kit's extra DRC rules are not run (the command leaves
them out above 10,000 cells), as in release 1.2. The timing models were not
compared arc by arc with release 1.2's or the first run's, since neither build
was kept.
