Spare flip-flop trial
=====================

The spare groups may hold flip-flops only if scan flip-flops with a tied D,
hung on a gated tree and stitched into the chains, pass scan stitching and the
sign-off command's constrained, equiv, structure and clocks checks. This trial
ran that case on a placed database with spares, from a copy of the working tree
of a6a7198 (the committed flow, spare cells included).

What was run
------------

A script of the trial (not committed) added one ``sg13g2_sdfrbpq_1`` to each of
the 81 spare groups of the placed database, named
``spare_gNNN_sdfrbpq_0`` and locked beside its group (at most 20.5 um from the
group's first inverter). D went to a new ``sg13g2_tielo`` of the group, since
both tie nets of a group already carry eight loads, and RESET_B to a new
``sg13g2_tiehi``. SCD, SCE and Q were left open for the scan stage. CLK went to
the gated net whose flip-flops' centroid is nearest: ``u_unit0.clk`` 16,
``u_unit1.clk`` 14, ``record_clk`` 12, ``product_clk`` 10, ``file_clk`` 8 (on
``ctl_clk``), ``capture_clk`` 7, ``u_wipeoff.clk`` 5, ``replica_clk`` 5,
``peak_clk`` 4. The backend stages then ran with make: scan, the clock tree, and
routing (no routed repair, fill or GDS). The routed database was given to the
sign-off command as the final one:

.. code-block:: text

   signoff run signoff/tamegan_acq.toml --only constrained,equiv,structure,clocks -j 4 -v

Results
-------

Scan stitching put every spare flip-flop on a chain (17, 10, 10, 6, 6, 6 and 18 on
chains 0 to 6, and 8 on chain 7), and the project's scan check passed on the scan
and the routed databases:

.. code-block:: text

   PASS every scan flop on a chain: 4836 scan flops, each on one chain
   PASS chain balance: lengths 596 596 596 597 596 596 596 663, longest 1.112 times the shortest (at most 1.15)
   PASS chain ends: every chain ends on a flop with a reset, none on a synchronizer's first stage
   5 passed, 0 failed

The clock tree stage passed (setup +0.862 ns, hold +0.155 ns at slow, +0.100 ns at
fast, estimated parasitics). The spares widen the tree: ``clk`` insertion 1.495 to
3.055 ns at slow (spread 1.560 ns, against 1.253 ns in the release build), and 29
of the 48 far-sink buffers went to spare flip-flops, the farthest 760 um from its
driver. Routing ended with no router or antenna violation. The sign-off command
gave ``SIGNOFF PARTIAL ... 4 passed``:

.. code-block:: text

   PASS structure 6 of 6
   PASS equiv 6 of 6       registers: 4763 of 4763, clocks: 4755 of 4755, resets: 4755 of 4755
                           note: compared only with scan_en = 0, scan_mode = 0
   PASS constrained 19 of 19
   PASS clocks 16 of 16    tree/func: 4848 clock pins; slew/func/typ_1p20V_25C: 108.14 ps (at most 150)
   port_skew/shift/slow_1p08V_125C/clk: 0.34895 ns (at most 1.2), spare_g003_sdfrbpq_0/CLK at 2.446, mean 2.097

The trial passes on the four checks that the plan names. Three points limit what
it shows:

- Equivalence counts no spare flip-flop, because with ``scan_en`` at 0 its Q
  drives only the next flop's SCD and nothing observes it. The check would not
  catch a wrong connection to a spare flip-flop.
- A spare flip-flop cannot be dont_touch before the scan stage, which refuses to
  stitch it (ODB-0369), so it must be marked after scan.
- The project's spare check fails on them as it stands (extra cells in every
  group, Q on a scan net, CLK on a clock net), since it is written for groups of
  combinational cells.

Not run: slack, electrical and the layout and deck checks, routed repair, fill,
GDS, the idle power check, a scan flush simulation and the bench. One figure of
the timing tables, not of a check: worst functional setup at slow -0.049 ns on the
routed database before routed repair, on a crossing path
(``u_regs.access_mem_addr[12]`` to ``u_bridge.core_rdata[8]``) that involves no
spare.

Release 2.0 holds no spare flip-flops. Its stage inputs were fixed for the
release run (a6a7198) before the trial ended, so a metal-only change of release
2.0 cannot add a register. A later base can add them, with the spare check
extended to the flip-flop, its tie cells, its scan and clock nets, and with
dont_touch set after the scan stage.
