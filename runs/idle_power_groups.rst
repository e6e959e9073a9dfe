Idle power by group, release 1.2
================================

Release 1.2's final database (ECO 1 on release 1.1, commit c690892, run G)
has two clock trees. The ``clk`` tree feeds 166 ungated flip-flops and 16
clock gates, which carry 3,934 flip-flops and the clock pins of the eight
SRAMs. The ``ctl_clk`` tree feeds 70 ungated flip-flops and one gate with 585
flip-flops behind it. The idle power check gave 34.223 mW at full load and
2.762 mW idle for the standard cells (ratio 0.0807), with 2.009 mW of the
idle figure in the clock network. This run splits both figures by group and
finds what the chains of ``sg13g2_buf_16`` at the root of each tree line up.

What was run
------------

.. code-block:: text

   NETLIST=build/eco1/backend/views/tamegan_acq.v PARASITICS=build/eco1/backend/6_final \
   FUNC_SDC=build/eco1/source/flow/constraints/func.sdc ACTIVITY=build/checks_own/eco1/idle_power \
   POWER_GROUPS_WORK=<scratch folder> scripts/power_groups.sh

The build folder is run G's. The activity is that of the ECO's own idle power
check in that run (``eco1-idle-power``), which was not simulated again. Its two
windows are complete: each pin file lasts exactly its window (721,250 ns of
back-to-back passes and 396,714 ns of idle), both gate-level runs reached the
end of their windows, and OpenSTA annotated all 143,689 pin activities of each
file, as in the check. The netlist, parasitics and constraints are older than
that activity.

``scripts/power_groups.sh`` runs ``scripts/power_groups.tcl`` in three OpenROAD
sessions at once (4 threads in all, 12 min). The typical session loads the
design exactly as ``scripts/idle_power.tcl`` does (netlist, nominal SPEF, kit
Liberty at 1.20 V and 25 C, clocks as the constraints leave them) and takes
``sta::instance_power`` of every cell in each window. The slow and fast
sessions load the flow's Liberty with the max and min SPEF and propagated
clocks, as the views are timed. A last step in ``tclsh`` reads every result
line, prints the tables below, and fails unless the groups add up to
OpenSTA's standard-cell total within 0.01% and to the check's printed figure
within 0.001 mW.

.. code-block:: text

       sum of the groups                                                   34.2231               2.7624
       OpenSTA, sequential + combinational + clock                         34.2229               2.7624
       idle power check, standard cells                                     34.223                2.762
       SRAM macros, apart                                      8           13.4583               0.0062
   power groups: PASS, groups add up to the totals within 0.01% of OpenSTA's and 0.001 mW of the check's

Groups
------

Every cell on a clock net is found by a walk from the ``clk`` and ``ctl_clk``
ports through buffers, inverters and gates. The chain of a tree is the run of
single-load buffers from the port up to the first buffer that fans out. Each
port has exactly one such run, on the branch to its ungated register tree. No
gated tree has one, since each fans out at its first buffer or has none. The tree
builder's own delay buffers (named ``delaybuf_*``) that lie between the root
and the gates make a group of their own, and none lies elsewhere. Dummy loads
(325, with no load of their own) are counted with the tree that drives them.

The clock pin's share of a flip-flop is its internal power with every other
pin (D, SCD, SCE, RESET_B, Q) held still at its own duty. That leaves the
Liberty's internal power of the CLK pin. The rest of the flip-flop's power,
including its leakage, is in group g. The switching power of the net that
drives CLK (wire and pin capacitance) is counted at its driver, in groups b
to d. OpenSTA in this build has no per-pin power report.

Power is in mW at the typical corner. The share is of the standard-cell total
of its window.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Dummy loads
     - Full load
     - Share
     - Idle
     - Share
   * - a. ``clk`` chain ahead of the ungated register tree
     - 20
     - 0
     - 0.3064
     - 0.90%
     - 0.3064
     - 11.09%
   * - a. ``ctl_clk`` chain ahead of the ungated register tree
     - 8
     - 0
     - 0.0584
     - 0.17%
     - 0.0584
     - 2.11%
   * - b. ``clk`` ungated register tree below the chain
     - 72
     - 4
     - 0.9385
     - 2.74%
     - 0.9385
     - 33.97%
   * - b. ``clk`` delay buffers on the branches to the gates
     - 15
     - 0
     - 0.2559
     - 0.75%
     - 0.2559
     - 9.26%
   * - b. ``clk`` other buffers ahead of the gates
     - 11
     - 0
     - 0.2187
     - 0.64%
     - 0.2187
     - 7.92%
   * - c. ``clk`` trees below the 16 gates
     - 1,166
     - 278
     - 11.0766
     - 32.37%
     - 0.0008
     - 0.03%
   * - d. ``ctl_clk`` ungated register tree below the chain
     - 31
     - 2
     - 0.1957
     - 0.57%
     - 0.1957
     - 7.08%
   * - d. ``ctl_clk`` branch to the gate
     - 2
     - 0
     - 0.0132
     - 0.04%
     - 0.0132
     - 0.48%
   * - d. ``ctl_clk`` tree below the gate
     - 155
     - 41
     - 0.0001
     - 0.00%
     - 0.0001
     - 0.00%
   * - e. clock gates, ``clk``
     - 16
     -
     - 0.0744
     - 0.22%
     - 0.0208
     - 0.75%
   * - e. clock gate, ``ctl_clk``
     - 1
     -
     - 0.0006
     - 0.00%
     - 0.0006
     - 0.02%
   * - antenna diode on a ``clk`` tree net
     - 1
     -
     - 0.0000
     - 0.00%
     - 0.0000
     - 0.00%
   * - f. clock pins, ``clk`` ungated flip-flops
     - 166
     -
     - 0.5860
     - 1.71%
     - 0.6208
     - 22.47%
   * - f. clock pins, ``clk`` gated flip-flops
     - 3,934
     -
     - 13.0526
     - 38.14%
     - 0.0000
     - 0.00%
   * - f. clock pins, ``ctl_clk`` ungated flip-flops
     - 70
     -
     - 0.1242
     - 0.36%
     - 0.1242
     - 4.50%
   * - f. clock pins, ``ctl_clk`` gated flip-flops
     - 585
     -
     - 0.0000
     - 0.00%
     - 0.0000
     - 0.00%
   * - g. flip-flops, data pins, outputs and leakage
     - (the 4,755 above)
     -
     - 2.8371
     - 8.29%
     - 0.0035
     - 0.13%
   * - g. other cells
     - 38,380
     -
     - 4.4847
     - 13.10%
     - 0.0048
     - 0.18%
   * - sum, standard cells
     -
     -
     - 34.2231
     -
     - 2.7624
     -
   * - SRAM macros, apart
     - 8
     -
     - 13.4583
     -
     - 0.0062
     -

Groups a to e add up to 2.0091 mW idle and 13.1385 mW at full load, which is
OpenSTA's clock group in both windows. While the block idles, the two chains,
the delay buffers ahead of the gates and the ungated register trees draw
1.755 mW, 63.5% of the idle figure, and the clock pins of the 236 ungated
flip-flops another 0.745 mW (27.0%). The ``ctl_clk`` gate stayed shut in both
windows, since the workload makes no register access in them.

Balancing chains
----------------

Both chains are ``sg13g2_buf_16`` only. The ``clk`` chain is ``delaybuf_15_clk``
to ``delaybuf_33_clk`` (19 delay buffers) and the register tree's root buffer
``clkbuf_regs_0_clk``, 20 cells. The ``ctl_clk`` chain is ``delaybuf_0_ctl_clk``
to ``delaybuf_6_ctl_clk`` and ``clkbuf_regs_1_ctl_clk``, 8 cells. The ECO's
final slow report (``final_func_slow.rpt``) shows the ``clk`` chain on a reset
path, each cell about 0.10 ns:

.. code-block:: text

     2    0.15    0.25    0.18    0.18 ^ clk (in)
     1    0.02    0.04    0.20    0.38 ^ delaybuf_15_clk/X (sg13g2_buf_16)
     1    0.02    0.03    0.11    0.49 ^ delaybuf_16_clk/X (sg13g2_buf_16)
     ...
     1    0.02    0.03    0.10    2.25 ^ delaybuf_33_clk/X (sg13g2_buf_16)
     1    0.02    0.03    0.10    2.35 ^ clkbuf_regs_0_clk/X (sg13g2_buf_16)
     2    0.03    0.03    0.10    2.46 ^ clkbuf_0_clk_regs/X (sg13g2_buf_16)

The chain delay runs from the first cell's input to the input of the buffer
that it feeds, with the 5% derate (late and early arrival of the rising edge):

.. list-table::
   :header-rows: 1

   * - Chain
     - Slow, late
     - Slow, early
     - Fast, late
     - Fast, early
   * - ``clk``, 20 cells
     - 2.175 ns
     - 1.968 ns
     - 0.961 ns
     - 0.869 ns
   * - ``ctl_clk``, 8 cells
     - 0.934 ns
     - 0.845 ns
     - 0.404 ns
     - 0.366 ns

Insertion delay of each kind of sink, late at slow and early at fast, in ns
(least, mean, most):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Slow
     - Fast
   * - ``clk`` ungated flip-flops (behind the chain)
     - 166
     - 3.212, 3.224, 3.381
     - 1.256, 1.261, 1.323
   * - ``clk`` gate clock pins
     - 16
     - 1.393, 1.694, 2.065
     - 0.550, 0.657, 0.802
   * - ``clk`` gated flip-flops
     - 3,934
     - 2.563, 2.949, 3.170
     - 0.982, 1.131, 1.219
   * - SRAM clock pins
     - 12
     - 1.631, 1.977, 2.328
     - 0.633, 0.757, 0.892
   * - ``ctl_clk`` ungated flip-flops (behind the chain)
     - 70
     - 1.575, 1.583, 1.605
     - 0.605, 0.608, 0.619
   * - ``ctl_clk`` gate clock pin
     - 1
     - 0.489
     - 0.185
   * - ``ctl_clk`` gated flip-flops
     - 585
     - 1.589, 1.612, 1.646
     - 0.603, 0.611, 0.623
   * - port reference, sample port (``u_replica.fraction_ahead[0]``, gated)
     - 1
     - 2.761
     - 1.058
   * - port reference, register port (``u_regs.acc_shift[0]``, gated)
     - 1
     - 1.604
     - 0.609

The ``clk`` chain lines the ungated flip-flops (sequencer, bridge and core
reset) up with the latest flip-flops behind the gates. Without it they would
see their clock about 1.05 ns after the edge at slow and 0.39 ns at fast, some
1.9 ns and 0.74 ns ahead of the gated mean. The SRAM clock pins sit earlier on
purpose (each SRAM hangs right on its gate's output, which leaves its read
paths more of the period), and no path joins an ungated flip-flop and an SRAM
at either corner, so the chain does not serve the SRAMs. The ``ctl_clk`` chain
lines the 70 ungated flip-flops of the register port up with the 585 behind
the file gate. Both port references are gated flip-flops, so neither chain
moves a port budget, and the sample port reaches no ungated flip-flop.

The worst path between kinds of sink was found with ``sta::find_timing_paths``,
setup at slow and hold at fast. The estimate without the chain moves every
sink behind it earlier by the chain's delay (late for a launch, early for a
capture), with all else unchanged. Slack is in ns.

.. list-table::
   :header-rows: 1

   * - From, to
     - Setup at slow
     - Without the chain
     - Hold at fast
     - Without the chain
   * - ``clk`` ungated to gated flip-flops
     - 4.640
     - 6.816
     - 0.392
     - **-0.477**
   * - ``clk`` gated to ungated flip-flops
     - 0.551
     - **-1.417**
     - 0.077
     - 1.038
   * - ``clk`` ungated flip-flops to gate enables
     - 4.446
     - 6.622
     - 0.952
     - 0.083
   * - ``clk`` ungated to ungated, gated to gated
     - 5.127, 4.907
     - unchanged
     - 0.168, 0.128
     - unchanged
   * - ``clk`` ungated flip-flops and SRAMs, either way
     - no path
     -
     - no path
     -
   * - ``ctl_clk`` ungated to gated flip-flops
     - 21.881
     - 22.815
     - 0.444
     - 0.079
   * - ``ctl_clk`` gated to ungated flip-flops
     - 21.946
     - 21.101
     - 0.496
     - 0.900
   * - ``ctl_clk`` ungated flip-flops to the gate enable
     - 21.909
     - 22.843
     - 0.685
     - 0.319
   * - register port inputs to ``ctl_clk`` ungated flip-flops
     - 9.534
     - 8.689
     - 0.177
     - 0.582
   * - ``ctl_clk`` ungated flip-flops to register port outputs
     - 11.371
     - 12.305
     - 0.203
     - **-0.163**
   * - sample port to ``clk`` gated flip-flops
     - 5.468
     - unchanged
     - 0.058
     - unchanged

Without the ``clk`` chain, setup would fail from the product unit into the
bridge (``u_product.first`` to ``u_bridge.acc_saturated``, -1.42 ns) and hold
from the bridge into the butterfly units (``u_bridge.win_unit1_req`` to
``u_unit1.port_valid_0``, -0.48 ns), and hold at the gate enables would keep
only 83 ps. Without the ``ctl_clk`` chain, hold would fail at the ``reg_ack``
output (-0.16 ns), against the output budget that refers to a gated flip-flop.

What was not measured
---------------------

The slacks without a chain are estimates and were not timed on a changed
netlist. They take out the whole run, root buffer included, which a tree
without the chain still needs (about 0.10 ns at slow), and they keep the
wire from the port and the rest of the tree as they are. Only the worst path
of each pair is given, which is enough here because every path of a pair moves
by the same amount.

The power figures are on the check's basis, with ideal clocks, so every clock
pin is taken at a zero slew. With the tree's own slews the same activity gives
33.949 mW at full load and 2.744 mW idle, with 13.045 mW and 1.998 mW in the
clock network. Glitches are not counted, since the gate-level runs have no
delays. SRAM power comes from the kit's typical Liberty and is an estimate.

The constraints pick their port reference registers in each session. Here they
picked ``u_regs.acc_shift[0]`` and ``u_replica.fraction_ahead[0]``, while the
release's constraint view names ``u_regs.carrier_step[19]`` and
``u_replica.chip[5]``. All four are gated flip-flops near their tree's mean,
so nothing above depends on the choice.

The script was seen to fail on bad inputs in a scratch folder. With
``idle.pins.saif`` missing from the activity folder it stopped at once:

.. code-block:: text

   missing <scratch>/bad_activity/idle.pins.saif
   power groups: FAIL

A summary against an idle figure of 2.800 mW failed the sum check (``idle:
groups add up to 2.7624 mW, the idle power check reported 2.800 mW``), and a
slow result file with one path line removed failed as ``16 slack lines,
expected 17``. No database, netlist or layout was changed.
