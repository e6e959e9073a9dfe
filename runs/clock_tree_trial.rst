First runs of the release 2.0 clock tree
========================================

The new tree was first built on a placement of the head's sources without
spare cells, with the outline held at release 1.2's. Synthesis came from CI's
run of 9360bd7 (the same RTL), and the floorplan and placement were run again
with the fixed outline (placed setup +1.596 ns at slow, estimated parasitics,
ideal clocks). The clock tree stage was then run on one scan-stitched database
five times while ``flow/cts.tcl`` was written, in the build folder of the
working tree, outside make. The last of them used the ``flow/cts.tcl`` of
a6a7198. All figures are after the tree with parasitics estimated from
placement. Nothing here was routed.

Attempts
--------

1. Taps, spines and local buffers of ``sg13g2_buf_8``. The tree builder skipped
   the three local trees (``CTS-0105: Net "clknet_local_bridge" already has clock
   buffer clk_local_bridge. Skipping...``), because it takes a net that one of
   its own buffer types drives as built. The local buffers are now
   ``sg13g2_buf_2``, which is outside its list.
2. With that, every tree was built, but the tree builder moved each gate that
   drives a listed net back to the middle of its sinks (``u_unit0_gate`` from
   the sequencer tap at (1771, 1013) to (511, 424)), so the always-on wire ran to
   the gates again. Repair then put ``sg13g2_buf_16`` repeaters on two tap nets.
   The SRAM clock pins, taken off the tree as in release 1.2 and put back on their
   gate's net, had slews up to 2.19 ns (``u_capture.u_snap0.u_macro/A_CLK``,
   limit 0.60), and before repair hold was -1.835 ns at slow. The gates are now
   held FIRM at their taps while the tree builder runs, the SRAM pins stay
   connected, and each gate's trunk gets repeaters.
3. The tree builder leaves a net with one sink alone (``CTS-0041: Net "acc_clk"
   has 1 sinks. Skipping...``), so the first try at SRAM trunks built only those
   of single-port SRAMs, before the tree. That run was stopped in hold repair
   (``u_replica.u_code.u_macro/A_ADDR[4]`` at -1.107 ns), because the trunks of
   the held gates were still bare. Every trunk is now repeated after the tree.
4. The tree of a6a7198 without the second local stage of ``ctl_clk``: setup
   +1.370 ns at slow, hold -0.397 ns before repair and +0.150 after (487 hold
   buffers), no electrical violation, worst register clock pin slew 0.132 ns at
   slow.
5. The tree of a6a7198: as run 4, with the ``ctl_clk`` local tree in two stages.

Run 5
-----

.. code-block:: text

   cts    func_slow  setup worst    1.370 ns  total      0.000 ns
   cts    func_slow  hold  worst    0.150 ns  total      0.000 ns
   cts    func_fast  hold  worst    0.100 ns  total      0.000 ns
   [INFO RSZ-0032] Inserted 471 hold buffers.
   u_bridge.acc_saturated$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   12.69   11.32    1.37 (MET)

The worst setup endpoint is the one that release 1.2 named, setup into
``u_bridge.acc_saturated``, at +1.37 ns, so the clipping flag needs no
register stage. The trunks (``flow/cts.tcl`` log):

.. code-block:: text

   u_unit0.clk trunk 960 um, 3 repeaters
   product_clk trunk 1197 um, 3 repeaters
   bank0b_clk trunk 1139 um, 3 repeaters
   snap0_clk trunk 1385 um, 4 repeaters
   file_clk trunk 264 um, 1 repeaters

Insertion at slow (``scripts/clock_insertion.tcl``, late rising arrival at the
clock pin, one corner a session; cells counted from the port):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Min (ns)
     - Mean (ns)
     - Max (ns)
     - Cells
   * - ``clk``, all flip-flops
     - 4,100
     - 1.523
     - 2.249
     - 2.853
     - 10 to 16
   * - ``clk``, ungated
     - 166
     - 1.523
     - 1.581
     - 1.845
     - 10 to 11
   * - ``clk``, behind ``u_wipeoff_gate`` (nearest)
     - 375
     - 1.835
     - 1.887
     - 2.029
     - 11
   * - ``clk``, behind ``u_unit0_gate`` (farthest)
     - 518
     - 2.662
     - 2.773
     - 2.853
     - 15 to 16
   * - ``clk``, SRAM clock pins
     - 12
     - 1.148
     - 1.720
     - 2.198
     - 6 to 11
   * - ``ctl_clk``, ungated
     - 70
     - 1.224
     - 1.233
     - 1.250
     - 9
   * - ``ctl_clk``, behind ``u_file_gate``
     - 585
     - 1.483
     - 1.629
     - 1.662
     - 10 to 11

At fast the same groups give 0.699 to 1.401 ns on ``clk`` and 0.543 to 0.755 ns on
``ctl_clk``. The second local stage of run 5 moved the ungated ``ctl_clk``
flip-flops from 1.127 to 1.233 ns at slow, 0.40 ns below the mean of the gated
ones (0.50 in run 4). Against the mean of all ``ctl_clk`` flip-flops (1.587 ns)
they are 0.35 ns early, inside the 0.75 ns that the clocks check allows port
registers. The 166 ungated ``clk`` flip-flops are up to 1.19 ns earlier than unit
0, and hold repair covers the paths from them into the gated units.

The far-sink rule of release 1.2 (a buffer beside every register clock pin more
than 150 um from its driver) still fired on 31 flip-flops, most of them the
scattered flip-flops of ``u_bridge`` and ``u_sequencer`` on the local trees.

Not measured here: power (no activity on this database), routed timing and
congestion, and the tree with spare cells in place. Those are in the release
run.
