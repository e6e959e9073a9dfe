ECO 1 on the release 1.1 database
=================================

ECO 1 adds ``STATUS`` bits 8 (``ACC_SATURATED``) and 9 (``INVERSE_CLIPPED``) to
the routed layout of release 1.1. Three runs are recorded here:

- Run E: ``make eco1`` in a clean checkout of ddcb922 on the release 1.1
  database of build B (run record of the repeatable base build). The start check
  wrote that database's stage checksums and found them equal to
  ``runs/release_checksums.txt`` at every stage, and no release stage reran.
- Run E, sign-off: ``signoff run signoff/tamegan_acq_eco1.toml -j 8 --record`` on
  run E's database, from a clean checkout of 3ca8cd2, which adds the ECO's goals
  and its pending row to ddcb922 and changes none of the ECO's inputs. It wrote
  the ECO's rows of ``runs/signoff.csv``. Its gate simulation was run again alone
  (below), and the project's own checks ran on the same database from a clean
  checkout of 0ea14f4.
- Run F: ``make eco1`` in a clean checkout of 3ca8cd2 with an empty build folder,
  on the release 1.1 database of build C, to see whether the ECO repeats.

.. image:: eco1.png

The 30 added cells are marked with squares of 30 um (``eco/eco1_picture.py``).
As in the trial on the release 1.0 database (run record of the ECO 1 trial), they
run from the product unit in the south channel to the bridge and the register
file in the north-east.

Patch
-----

``eco/eco1_patch.py`` compares the synthesis of the patched RTL with the
release's synthesis and with the netlist of the start database
(``build/eco1/backend/reports/patch.rpt``):

.. code-block:: text

   new registers: 7
     u_bridge.acc_saturated$_DFFE_PN0P_ sg13g2_dfrbpq_1
     u_bridge.inverse_clipped$_DFFE_PN0P_ sg13g2_dfrbpq_1
     u_regs.u_acc_saturated_sync.q$_DFF_PN0_ sg13g2_dfrbpq_1
     u_regs.u_acc_saturated_sync.stage1$_DFF_PN0_ sg13g2_dfrbpq_1
     u_regs.u_inverse_clipped_sync.q$_DFF_PN0_ sg13g2_dfrbpq_1
     u_regs.u_inverse_clipped_sync.stage1$_DFF_PN0_ sg13g2_dfrbpq_1
     u_unit0.lower_clip_6$_DFF_P_ sg13g2_dfrbpq_1
   registers with a new next state: 2
     u_regs.reg_rdata\[8\]$_DFFE_PN0P_/D
     u_regs.reg_rdata\[9\]$_DFFE_PN0P_/D
   patch attempt 1: 34 stops proved, 0 refuted, 0 without a net that has room
   cells added: 30
     sg13g2_a21o_1 2, sg13g2_a21oi_1 1, sg13g2_and4_1 2, sg13g2_dfrbpq_1 7,
     sg13g2_inv_1 6, sg13g2_nand2_1 2, sg13g2_nand3_1 3, sg13g2_nand4_1 1,
     sg13g2_nor2_1 2, sg13g2_o21ai_1 3, sg13g2_tiehi 1
   cells removed: 0
   nets added: 30, database nets tapped: 34

The new registers' fan-in cones are copied from the patched synthesis only up to
nets that a Yosys proof shows equal to an existing net of the start database (34
stops), so the patch is 30 cells rather than the roughly 1,000 of the full cones,
most of which are the accumulator's adders that exist already. The D inputs of
``reg_rdata[8]`` and ``[9]`` become the OR of their old input and the read of the
new bit under the existing ``STATUS`` decode. None of the new flip-flops is on a
scan chain.

Place and route
---------------

Every start cell was locked. The 30 cells were placed by detailed placement
into free sites, the 64 nets whose pins changed (the 30 new nets, the 34 tapped
nets, among them the four clock leaf nets that gained a flip-flop) had their
wires removed, and global routing ran incrementally, then detailed routing,
antenna repair and fill (``build/eco1/backend/reports/place.rpt``):

.. code-block:: text

   nets routed again 64
   router violations 0
   antenna violations 0
   routed misses 0

Antenna repair found 2 violations after the first detailed route and inserted
2 diodes (``sg13g2_antennanp``, ``ANTENNA_174`` and ``ANTENNA_175``): one on the
clock leaf net ``clknet_leaf_23_u_unit0.clk``, which gained
``u_unit0.lower_clip_6``, and one on ``net11094``, a tapped net that now also
drives ``eco1_cell_35``. The second detailed route left none
(``build/eco1/backend/logs/eco1_route.log``). Fill was placed again around the new
cells (40 fewer ``sg13g2_fill_8``, 7 more of the smaller fill cells). The repair
step found no timing or electrical miss on the routed extraction and inserted
nothing. [frozen] in the sign-off run counts what changed against the
release's final database:

.. list-table::
   :header-rows: 1

   * - [frozen] figure (run E, sign-off)
     - Value
     - Goal
   * - cells added
     - 30
     - at most 60
   * - cells removed
     - 0
     - at most 0
   * - cells resized
     - 0
     -
   * - cells moved
     - 0
     - at most 0
   * - nets rerouted
     - 182
     - at most 376

The cells added are the 30 of the patch; the command counts neither the two
diodes nor fill among them. All seven [frozen] items pass (ports, pins, pin order, outline, placement, clock
tree, and no unused exception); the clock tree's exception covers the seven new
flip-flops, each a new sink on a leaf net of the existing tree.

Goals
-----

The goals are each twice an estimate made before run E. Cells added: the netlist
patch that ``eco1_patch.py`` computes from the two syntheses adds 30 cells, so at
most 60, which leaves room for repair buffers. Cells removed: the patch removes
none, and the repair inserts only, so 0. Nets rerouted: the 64 nets whose pins
change are cleared by the script, and the detailed router also moves
neighbours' wires where the new ones pass. The trial on the release 1.0 database
rerouted 188 nets for the same patch, so the estimate is 188 and the goal 376.
The synthesis of the patched RTL alone gives no usable count: ABC maps the whole
design again, and its cell count (43,509) is 141 below the release's (43,650)
although seven flip-flops and their logic were added.

Timing
------

Worst slack in ns, from the sign-off command: before, release 1.1's release run
(run record of release 1.1); after, run E's sign-off. Setup is met by the same
margin or less where the new logic lies, hold is unchanged or better. Total
negative slack is 0 in every scene before and after.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func
     - slow (1.08 V, 125 C)
     - 1.328
     - 0.445
     - 0.146
     - 0.158
   * - func
     - typical (1.20 V, 25 C)
     - 5.450
     - 4.925
     - 0.087
     - 0.094
   * - func
     - fast (1.32 V, -40 C)
     - 5.878
     - 5.877
     - 0.049
     - 0.053
   * - shift
     - slow
     - 21.118
     - 21.092
     - 0.146
     - 0.158
   * - shift
     - typical
     - 23.613
     - 23.598
     - 0.087
     - 0.094
   * - shift
     - fast
     - 24.957
     - 24.949
     - 0.049
     - 0.053

The new worst setup path at the slow corner runs from
``u_product.acc_value[2]`` in the south channel to ``u_bridge.acc_saturated`` in
the north-east: the accumulator's overflow compare in three of the new gates.
``eco1_cell_33`` (``sg13g2_o21ai_1``) drives 114.6 fF across the die with a
slew of 1.73 ns; the path still meets setup by 0.445 ns, and the electrical check
passes. Clock slew (93.8 ps at ``u_replica.load_pending``), skew and insertion
are as in release 1.1 within 5 ps.

Sign-off of the ECO configuration
---------------------------------

Run E's sign-off, 8 threads, in the order printed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    6 of 6 items passed, 30 s
   PASS  crossings    6 of 6 items passed, 191 s
   PASS  placement    3 of 3 items passed, 227 s
   PASS  antenna      1 of 1 items passed, 296 s
   PASS  parasitics   3 of 3 items passed, 307 s
   PASS  electrical   19 of 19 items passed, 309 s
   PASS  slack        39 of 39 items passed, 320 s
   PASS  corners      12 of 12 items passed, 324 s
   PASS  frozen       7 of 7 items passed, 359 s
   PASS  bench        16 of 16 items passed, 426 s
   PASS  grid         7 of 7 items passed, 633 s
   PASS  clocks       16 of 16 items passed, 1012 s
   PASS  constrained  19 of 19 items passed, 1012 s
   PASS  sdc          21 of 21 items passed, 1013 s
   PASS  exceptions   3 of 3 items passed, 1013 s
   FAIL  gatesim      23 of 24 items passed, 1293 s
   PASS  power        4 of 4 items passed, 1524 s
   PASS  coverage     3 of 3 items passed, 1706 s
   PASS  macros       15 of 15 items passed, 1708 s
   PASS  routing      6 of 6 items passed, 1726 s
   PASS  ir           2 of 2 items passed, 1817 s
   PASS  equiv        6 of 6 items passed, 1918 s
   PASS  lvs          12 of 12 items passed, 2234 s
   PASS  rtl          7 of 7 items passed, 2390 s
   OPEN  mutants      1 of 2 items passed, 2540 s
   PASS  drc          3 of 3 items passed, 4859 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL tamegan_acq_eco1 (not signed off): 28 passed; failed: gatesim; open: mutants

The gate simulation failure is not the design's: ``synth/test=noise,seed=3``
stopped at 363 ns because ``build/eco1/source/tests/cases/noise/config.hex``
could not be opened. At that moment the project's own checks, started from a
fresh checkout on the same build folder, were rebuilding the patched copy, whose
make rule then went by file dates, and removed the folder for about five
seconds. The rule now goes by content (``build/eco1/stamps/source``), so a
fresh checkout leaves a built copy alone. Run again alone on the same database
(``signoff run signoff/tamegan_acq_eco1.toml -j 4 --only gatesim``), with the
copy left in place:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 452 s
   SIGNOFF PARTIAL tamegan_acq_eco1 (not signed off): 1 passed

With it, every check of the ECO configuration passes except the mutant score,
which is open with release 1.1's figure.

DRC ran the kit's 862 rules with none violated (the SRAM interiors are the kit's
and not checked; density not checked); it took 81 minutes because the machine was
loaded by other builds at the time. LVS compared 191,727 instances, 45,047 nets
and 119 ports: 0 opens, 0 shorts, 0 port faults. Static IR drop 0.10% on VDD
(1.24 mV) and 0.07% on VSS. Power 47.11 mW in the workload window (release 1.1:
47.07 mW). Coverage 99.87% of lines and 99.46% of branches of the patched RTL.
The mutant score is 24 of 30 over all modules, with the same six surviving
mutations as release 1.1 (pending row ``tamegan_acq_eco1:mutants:all``), and 15 of
20 in the control draw. equiv proved the final netlist equal to the synthesis of
the patched RTL, register by register.

Project checks on the ECO database
----------------------------------

The eight own checks of ``make signoff`` for the ECO, run on run E's database:

.. code-block:: text

   PASS eco1-check-scan (139 s)     4748 scan flops on 8 chains, lengths 585 586 585 585 585 586 585 651,
                                    one clock a chain, no chain ends on a synchronizer's first stage
   PASS eco1-scan-shift (62 s)      flush through all 8 chains of the final netlist
   PASS eco1-xcheck (34 s)          8 four-state checks on the patched RTL and 8 on the final netlist
   PASS eco1-idle-power (373 s)     full load 34.223 mW, idle 2.762 mW, ratio 0.0807 (at most 0.15);
                                    segment_cycles 7794 on the RTL and the final netlist
   PASS eco1-check-views (19 s)     the views read back in fresh sessions
   PASS eco1-compare-views (30 s)   models within 2 ps of flat timing at the ports, both corners
   PASS eco1-edge-drop (157 s)      fed at the strap ends: 3.70 mV (0.31%) VDD, 3.26 mV (0.27%) VSS
   PASS eco1-checksums (24 s)

The idle window now has 236 never-gated flip-flops (release 1.1: 230): the two
sticky bits in the bridge and the four synchronizer flip-flops in the register
file.

Repeat
------

Run F, on build C's release database and from an empty ECO folder, gave the
same files as run E at every stage, byte for byte: the patched synthesis, the
patch script, and the placed, routed and final databases as DEF and as database
files, and the GDS with its dates cleared. The ECO of the release run of release 1.2 (run G, run record of release
1.2), on a fourth build of the release database, gave the same files again.
These are recorded in ``runs/eco1_checksums.txt``, which ``make signoff`` compares with each new ECO
build (``make eco1-check-checksums``). Final DEF
``5c109ec80d04892e3ce1655c7bc55afe1248fad446ceadc93b58c0b92ab2149e``, final
database ``9b1b11c6a9c2615eb4b9fe1a7e7d24e51d22a44d1ef85aeba46a4849bd3c4e91``,
GDS ``8834117e059d4c5609766f96fd6846aced3f46432269b57ad27ff4f2a7164f45``.

Run F's stages on 4 threads (``build/eco1/backend/logs/times.txt``): start 113 s,
place 96 s, route 1,800 s, extract 25 s, repair 129 s, finish 165 s, GDS and views
145 s, about 42 minutes in all, 30 of them in detailed routing, which reruns the
router's passes over the whole die for a change of 64 nets.
