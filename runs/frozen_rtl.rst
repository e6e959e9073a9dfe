Frozen RTL from a clean checkout
================================

``make signoff THREADS=8`` was run on a fresh clone of commit 877da00, whose RTL is
the frozen RTL of commit fd13653. Synthesis and placement ran on 8 threads, the
back-end stages on 4, and the sign-off command on 8. The checkout reached the GDS
and the hand-off views in 70 minutes (routing 39 minutes, the repair on the routed
wires and fill 19 minutes), and the sign-off command took about 45 more.

.. image:: frozen_rtl.png

Results
-------

The database equals the synthesized netlist (``equiv``) and the RTL (``rtl``, with
one compare point of the peak tracker's threshold product resting on 20,000
random cycles), and every bench run passes on both netlists from random and
all-ones starts (``gatesim``). Routing, antennas, the kit's DRC deck, LVS, the grid, macros, placement,
crossings, electrical limits, parasitics, power and static IR drop pass.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 79 s
   PASS  crossings    6 of 6 items passed, 87 s
   PASS  electrical   19 of 19 items passed, 129 s
   PASS  gatesim      24 of 24 items passed, 777 s
   PASS  lvs          12 of 12 items passed, 1265 s
   PASS  rtl          7 of 7 items passed, 1416 s
   PASS  drc          3 of 3 items passed, 2902 s
   SIGNOFF FAIL tamegan_acq (not signed off): 23 passed; failed: structure, slack,
     clocks, sdc, record; open: mutants

Every functional path meets timing at every corner: setup +1.09 ns at the slow
corner, hold +0.049 ns at the fast corner, with 5% derate, the specification's
uncertainty, propagated clocks and extracted parasitics. The clk tree has an
insertion delay of 3.05 to 3.46 ns over 4,097 flip-flops, and the ctl_clk tree
1.53 to 1.72 ns over 651.

The project's own checks on the final netlist: the scan flush passes through all
eight chains (8 passed, 0 failed), the idle power ratio with the extracted nominal
parasitics is 0.0793 (full load 33.9 mW of standard cells over whole passes, idle
2.7 mW, SRAMs excluded and 13.5 mW at full load), and the four-state check fails on
``scan_out``.

What failed
-----------

The committed functional-mode constraints of that commit timed the scan ports
against both clocks, which the sign-off command read as 10 ns budgets at the 85 MHz
period and as crossings without a bound:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -12.549 ns (at least 0), scan_in[7] to
        u_regs.access_segments[4]$_DFFE_PP_/SCD; 9 of 9992 endpoints miss
   fail output_setup/func/slow_1p08V_125C: -12.734 ns (at least 0),
        u_unit1.product_q[23]$_DFF_P_/Q to scan_out[5]; 8 of 42 endpoints miss

In func mode the scan ports carry nothing, so they are now bounded like a crossing
(set_max_delay of one period with -ignore_clock_latency, no hold) and timed only in
the shift mode. The timing checks were run again on the same database with the new
constraints of commit bb8977b (``signoff run --only timing``), which left these misses, all on scan
paths:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -3.5038 ns (at least 0), scan_lockup_6/Q to
        u_regs.access_acc_shift[0]$_DFFE_PP_/SCD; 1 of 9992 endpoints miss
   fail hold/shift/slow_1p08V_125C: -1.413 ns (at least 0), scan_in[3] to
        u_unit1.bank_b_point[2]$_DFF_P_/SCD; 7 of 9978 endpoints miss
   fail output_hold/shift/slow_1p08V_125C: -0.55787 ns (at least 0),
        u_regs.access_acc_shift[1]$_DFFE_PP_/Q to scan_out[6]; 2 of 42 endpoints miss
   fail slew/func/typ_1p20V_25C: 162.83 ps (at most 150), u_replica.load_done$_DFF_PN0_/CLK

The lockup latch path and the latch itself go away when every chain stays in one
clock domain. The scan port holds need hold buffers on the scan inputs and
outputs in the shift mode, and ``scan_out`` needs chains that end on a flip-flop
with a reset. The clock pin slew needs a rebalanced leaf. The mutant score stands
as in the earlier runs. All are listed in ``signoff/pending``.
