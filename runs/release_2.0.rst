Release 2.0
===========

Release 2.0 is the first base build of the sources with ECO 1's function, with
the outline held at release 1.2's, 810 spare cells and the new clock trees.
This is its first release run, which missed the idle goal. The second, with
local trees by position (``runs/release_2.0_local_trees.rst``), supersedes it.

What was run
------------

Two clean checkouts of a6a7198, each with an empty build folder and an empty
HOME, were built side by side from synthesis to the views: build R2 with
``make signoff RELEASE=1`` and build S2 with ``make final views``. Both took 2 h
48 min to the views (synthesis 1 min, floorplan and placement 3.5 min, scan 1.5
min, clock tree 5 min, routing 104 min, the routed repair stage 48 min, fill,
GDS and views 5 min).
The later commits change no stage input, so R2's checkout was moved to them for
the sign-off record (runs/signoff.csv, ``signoff run --record`` limited to lock,
design, bench, size, placement, routing, power, slack, constrained and
exceptions) and for the release run proper.

The first release run, at 8b344fa, failed the crossings check:

.. code-block:: text

   FAIL  crossings    5 of 6 items passed, 203 s
         fail unlisted/func: 2 crossings with no [[crossing]] entry: u_bridge.acc_saturated (clk) to
         u_regs.u_acc_saturated_sync.stage1 (ctl_clk), u_bridge.inverse_clipped (clk) to
         u_regs.u_inverse_clipped_sync.stage1 (ctl_clk)

ECO 1's own configuration listed both sticky bits among the synchronizer
crossings, and the merge of ECO 1 into the main sources had left them out of
``signoff/tamegan_acq.toml``. The crossings check had not run on the merged
sources before, since CI runs only the function and early checks. e00aaf9 adds
them, and that run was stopped. The release run is ``make signoff RELEASE=1`` at
e00aaf9 on build R2, in which no stage ran again.

Repeat
------

Builds R2 and S2 agree at every stage but one (``scripts/compare_checksums.sh``):

.. code-block:: text

   PASS synth  PASS floorplan  PASS placed  PASS scan  PASS cts  PASS global_route
   FAIL global_route_repaired: global_route_repaired def ef9a49e4... odb 4b9398b3..., recorded ... odb d8a2b10f...
   PASS antenna  PASS route  PASS route_eco  PASS final  PASS gds

The repaired global route's DEF is equal, and so is every later database and
the GDS. Its database files differ in size by 24 bytes from byte 22,531,967 on,
which was not traced further. Release 1.1 had the same kind of difference in its
antenna stage's database file. The checksums are in
``runs/release_2.0_checksums.txt``.

Clock tree
----------

After the tree (flow report, estimated parasitics): setup +0.962 ns at slow, hold
+0.100 ns at fast after 459 hold buffers, worst register clock slew 0.144 ns at
slow, no electrical violation, 20 far-sink buffers. At global route no layer
overflowed (Metal2 31.9%, Metal3 27.7%), setup read -1.183 ns before repair and
+0.461 ns after it, hold +0.088 ns. The trunks, from the tree stage's log:

.. code-block:: text

   u_unit0.clk trunk 859 um, 2 repeaters      product_clk trunk 991 um, 3 repeaters
   bank0b_clk trunk 1137 um, 3 repeaters      snap0_clk trunk 1371 um, 4 repeaters
   file_clk trunk 223 um, 1 repeaters

Insertion on the final database with extracted parasitics (``make
clock-insertion``), late rising arrival at the clock pin with the constraints'
derate and driving cell:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Slow (ns)
     - Fast (ns)
   * - ``clk`` flip-flops, all
     - 4,100
     - 1.401 to 2.509, mean 2.113
     - 0.589 to 1.071, mean 0.883
   * - ungated, at the bridge and sequencer taps
     - 166
     - 1.401 to 1.667
     - 0.589 to 0.694
   * - behind the bridge tap (capture, wipe-off, replica, record)
     - 2,172
     - 1.864 to 2.352
     - 0.758 to 0.967
   * - behind the sequencer tap (units, product, peak)
     - 1,762
     - 1.788 to 2.509
     - 0.750 to 1.071
   * - behind ``u_unit0_gate`` (farthest)
     - 518
     - 2.242 to 2.509
     - 0.955 to 1.071
   * - SRAM clock pins
     - 12
     - 1.050 to 1.844
     - 0.428 to 0.785
   * - ``ctl_clk`` flip-flops, ungated
     - 70
     - 1.179 to 1.212
     - 0.493 to 0.504
   * - ``ctl_clk`` flip-flops behind ``u_file_gate``
     - 585
     - 1.415 to 1.601
     - 0.595 to 0.669

The tap rows of the report give 1.435 to 2.352 ns behind the bridge tap and 1.401
to 2.509 ns behind the sequencer tap at slow, ungated flip-flops included.

Paths that depend on the tree
-----------------------------

From ``make named-paths`` (one mode and corner a session, extracted parasitics):

.. list-table::
   :header-rows: 1

   * - Path
     - Slow
     - Fast
   * - setup into ``u_bridge.acc_saturated`` (the worst setup endpoint)
     - +0.58
     - +7.27
   * - hold into the butterfly port valid flip-flops (``u_unit1.port_valid_1``)
     - +0.54
     - +0.19
   * - hold at ``reg_ack``
     - +0.37
     - +0.10
   * - clock gate enables, setup (``u_record_gate``)
     - +8.11
     - +10.16
   * - clock gate enables, hold (``u_unit1_gate``)
     - +1.34
     - +0.50
   * - reset removal from ``u_core_reset`` (``u_bridge.passes_done[0]``)
     - +1.17
     - +0.35
   * - shift hold from the ungated ``clk`` flip-flops (``u_sequencer.segment_cycles[1]/SCD``)
     - +0.37
     - +0.12

The worst setup is the path that release 1.2 named, from the product unit into
``u_bridge.acc_saturated`` (+0.576 ns, 1.03 ns less than after placement), so the
clipping flag got no register stage. The worst hold in function mode is +0.051
ns at fast, into the CODE and ACC macros' data inputs.

Power by clock-tree group
-------------------------

``make power-groups`` on the final netlist, from the idle power check's traces
of this run, beside release 1.2's record (mW, typical corner):

.. code-block:: text

      group                                          cells   full mW   idle mW   cells   full mW   idle mW
   a  clk, root chain                                   20    0.3064    0.3064       0    0.0000    0.0000
   b  clk, trunk to gates and ungated flip-flops         0    0.0000    0.0000       6    0.0876    0.0876
   b  clk, ungated register trees                       72    0.9385    0.9385      85    0.7756    0.7756
   b  clk, branches to the gates                        11    0.2187    0.2187       1    0.0084    0.0084
   b  clk, delay buffers outside the chain              15    0.2559    0.2559       0    0.0000    0.0000
   c  clk, trees below the gates                      1166   11.0766    0.0008    1189   11.3102    0.0008
   d  clk, clock gates                                  16    0.0744    0.0208      16    0.0619    0.0208
   e  clk, ungated flip-flop clock pins                166    0.5860    0.6208     166    0.5843    0.6191
   e  clk, gated flip-flop clock pins                 3934   13.0526    0.0000    3934   13.0518    0.0000
   a  ctl_clk, root chain                                8    0.0584    0.0584       0    0.0000    0.0000
   b  ctl_clk, trunk to gates and ungated flip-flops     0    0.0000    0.0000       3    0.0153    0.0153
   b  ctl_clk, ungated register trees                   31    0.1957    0.1957      37    0.1407    0.1407
   b  ctl_clk, branches to the gates                     2    0.0132    0.0132       0    0.0000    0.0000
   c  ctl_clk, trees below the gate                    155    0.0001    0.0001     175    0.0001    0.0001
   e  ctl_clk, ungated flip-flop clock pins             70    0.1242    0.1242      70    0.1226    0.1226
   f  flip-flops, data pins, outputs and leakage      4755    2.8371    0.0035    4755    2.8287    0.0035
   f  other cells                                    38380    4.4847    0.0048   39273    4.5038    0.0050
      sum of the groups                                      34.2231    2.7624           33.4917    1.8001
      idle power check, standard cells                       34.2230    2.7620           33.4920    1.8000
   clk root chain: none
   clk always-on sg13g2_buf_16: 0 of 92 always-on buffers
   ctl_clk root chain: none
   ctl_clk always-on sg13g2_buf_16: 0 of 40 always-on buffers

Idle standard-cell power fell from 2.762 to 1.800 mW and full load from 34.22 to
33.49 mW. The chains, the delay buffers and the branches to the gates are gone
(0.84 mW at idle), and the spines and taps draw 0.10 mW. The ungated register
trees still draw 0.92 mW, against 0.40 mW in the estimate: the tree builder gives
the 67 bridge, 99 sequencer and 70 register port flip-flops, which lie scattered
over up to 500 um, H-trees of up to four levels (33, 31 and 29 buffers, with 13
far-sink buffers that toggle at idle), where the estimate assumed about 41 cells
in all. The idle goal of 1.4 mW and the plan's aim of 1.6 mW are missed
(``signoff/pending``).

Verdict
-------

``make signoff RELEASE=1`` at e00aaf9 on build R2, started 12:34 and ended
13:20, ran the sign-off command beside the checks that need only the final
database, then the rest:

.. code-block:: text

   SIGNOFF FAIL tamegan_acq (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed    all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)
   PASS  crossings    6 of 6 items passed
   PASS  clocks       16 of 16 items passed  slew/func/typ_1p20V_25C: 107.61 ps (at most 150)
   PASS  drc          3 of 3 items passed    ran 590 KLayout rules
   PASS  lvs          12 of 12 items passed  compared 192045 instances, 45858 nets and 119 ports
   PASS  record       21 of 21 items passed
   idle ratio: PASS, 0.0537 is within the specification's 0.15
   idle goal: FAIL, 1.800 mW against the release's goal of 1.4 mW
   checks: 16 passed, 2 failed

The mutant survivors are the same six as in releases 1.1 and 1.2 (3, 8, 17, 25,
27 and 28 in this draw), and the control draw passes (15 of 20). The project's
checks that passed: scan chains on the final database (chains of 586, 585, 586,
586, 586, 585, 586 and 655), scan flush, four-state check, the spare check and
its fault, outline and pins against release 1.2 and its fault, clock insertion,
the named paths, the idle goal's fault, the views read back and their fault, the
models against flat timing (within 4 ps), the drop fed at the strap ends (0.30%
VDD and 0.27% VSS), and the stage checksums with their fault.

Worst slack by mode and corner, from the sign-off command:

.. list-table::
   :header-rows: 1

   * - Check
     - Slow
     - Typical
     - Fast
   * - setup, func
     - +0.576, ``u_product.first`` to ``u_bridge.acc_saturated``
     - +4.863, the same path
     - +5.790, ``smp_data[15]`` to ``u_capture.beat[15]``
   * - hold, func
     - +0.162, ``u_replica.code_pin_data[44]`` to the CODE macro's ``A_DIN[44]``
     - +0.095, the same path
     - +0.057, the same path
   * - setup, shift
     - +20.985, ``reg_addr[3]`` to ``u_regs.reg_rdata[6]``
     - +23.589, the same path
     - +24.976, the same path
   * - hold, shift
     - +0.162, as in func
     - +0.095
     - +0.057

The clocks check held the port registers to their mean: ``clk`` 0.104 ns (at
most 0.5) and ``ctl_clk`` 0.341 ns (at most 0.75) at slow in func, 0.297 ns (at
most 1.2) on ``clk`` in shift.

Not measured here: the scan flush and the four-state check ran on the final
netlist, but no ATPG was run, and density, metal fill and the SRAM interiors are
not checked, as in release 1.2.
