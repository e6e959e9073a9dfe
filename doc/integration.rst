Tamegan-ACQ integration notes
=============================

Tamegan-ACQ is a hard block that is placed once on the receiver chip. It is built
flat on IHP SG13G2, with its own clock trees, power grid and scan chains, and is
handed over as the views below. The ports and registers are specified in the
Tamegan-ACQ interface manual, and the function and floorplan in the Tamegan-ACQ
specification. The figures in these notes come from the release run of release
2.1 (run record of release 2.1), unless they name an earlier release.

The block is not signed off. Release 2.1's release run of the sign-off command
failed on one item, the mutant score of the testbench over all modules (23 of 30
caught against a bar of 26), which is listed with its reasons in
``signoff/pending``. All other checks of the command, and the project's own
checks of the views, scan, four-state behaviour, idle power and drop, passed.
Releases 1.1, 1.2 and 2.0 failed the same item. The testbench has since gained
sweeps of commands refused at the end of a run and of a capture, and the
sign-off command's function checks on the current sources, whose RTL is release
2.1's, catch 24 of 30 (``make function`` at commit 48e70fc), still under the
bar. The views are unchanged.

Release 2.1
-----------

Release 2.1 is a new base build, from synthesis to GDS, of release 2.0's sources
with one change of function. At the end of a capture or a run the core now
clears ``CAPTURE_BUSY`` or ``PASS_BUSY`` four ``clk`` cycles after it sets
``SNAPSHOT_VALID`` or ``DONE``, so that no ``STATUS`` read shows a busy bit
cleared before the result bit of the same end (Tamegan-ACQ interface manual,
section STATUS). In release 2.0 both bits changed at one core edge and crossed
to ``ctl_clk`` on synchronizers of their own, so a read could show a finished run
as aborted, or a finished capture as lost, for one ``ctl_clk`` cycle. Firmware
that polls ``STATUS`` until the busy bit falls and then reads the result bit
needs no change. Firmware woken by ``irq_done`` can find ``PASS_BUSY`` still set
for a few cycles. The change adds eight flip-flops to the bridge, and release
2.0's spare groups hold no flip-flops, so it is a new base build and not a
metal-only change.

The constraints, the budgets, the outline, the pins, the supply pins, the macro
places and the grid of spare groups are release 2.0's, and so is the flow but
for one step of the routed repair, which sizes up the drivers of an SRAM input
that the routed extraction reads over its slew limit. Release 2.1 is
built by ``make signoff RELEASE=1`` in a checkout of its commit, and its views
have the names below. Every view is new, since the cells were placed and routed
again.

.. list-table:: What changed for the chip against release 1.2
   :header-rows: 1

   * - Item
     - Release 2.1
   * - outline, pins, supply pins, macro places
     - unchanged: the LEF's size and every pin's layer and shapes equal release
       1.2's record, and so do the die, the block pins and the eight macro places
       of the database (``make compare-outline`` and
       ``compare-outline-placed``)
   * - starting utilization
     - 52.03% (synthesized cells, 527,383 um2, and macros over the core), as
       release 1.1 counts it; the 810 spare cells (8,524 um2) come on top
   * - spare cells
     - 81 groups of 8 gates and 2 tie cells on a grid of at most 210 um, every
       placed logic cell within 150 um of a group (the farthest of 44,342 at
       140.9 um); listed in
       ``tamegan_acq_spares.txt`` (name, cell, lower-left x and y in um,
       orientation), inputs tied low, outputs open, FIXED and dont_touch; no
       flip-flops, so a metal-only change cannot add a register
   * - clock trees
     - a spine of ``sg13g2_buf_8`` from each clock pin to regional taps, the
       clock gates at the taps, local trees built by position for the 244
       ungated flip-flops (48 buffers), and no root chain of
       ``sg13g2_buf_16``; insertion in the table below
   * - timing models
     - the same pins and arcs; the constraint arcs of the ``clk`` inputs and
       the clock-to-output arcs of ``scan_out`` moved with the new tree (see
       below); the area is the die area, 5,277,262.2 um2
   * - scan chains
     - 7 chains on ``clk`` and one on ``ctl_clk``, with the flip-flops that ECO 1
       and the ``STATUS`` ordering added; the order is in
       ``tamegan_acq_scan_chains.txt``
   * - ``STATUS``
     - the busy bits fall four ``clk`` cycles after the result bit of the same
       end (above)
   * - power
     - standard cells 33.21 mW at full load and 1.355 mW idle at the typical
       corner (release 1.2: 34.22 and 2.762 mW; release 2.0: 33.05 and 1.341
       mW), ratio 4.1%, within the release's goals of 34.22 and 1.4 mW; the SRAMs
       draw 13.46 mW at full load, apart

Clock insertion at each clock pin, late rising arrival at the register and SRAM
clock pins with the constraints' 5% derate and driving cell, on the final
database with extracted parasitics (``make clock-insertion``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Slow, earliest to latest
     - Fast, earliest to latest
   * - ``clk``
     - 4,108 flip-flops
     - 1.158 to 2.531 ns (skew 1.373)
     - 0.470 to 1.077 ns (skew 0.607)
   * - ``clk``
     - 12 SRAM clock pins
     - 1.127 to 1.817 ns
     - 0.471 to 0.796 ns
   * - ``ctl_clk``
     - 655 flip-flops
     - 0.997 to 1.498 ns (skew 0.501)
     - 0.414 to 0.623 ns (skew 0.209)

By tap and gate at slow (fast): the 174 ungated ``clk`` flip-flops 1.158 to
1.369 ns (0.470 to 0.552), behind the bridge tap 1.158 to 2.489 ns (0.470 to
1.035) and behind the sequencer tap 1.167 to 2.531 ns (0.483 to 1.077), ungated
included; behind ``u_unit0_gate``, the farthest, 2.345 to 2.531 ns (1.003 to
1.077); the 70 ungated ``ctl_clk`` flip-flops 0.997 to 1.040 ns (0.414 to 0.432)
and the 585 behind ``u_file_gate`` 1.324 to 1.498 ns (0.555 to 0.623). The
clocks check holds the port registers within 0.248 ns of their mean on ``clk``
and 0.401 ns on ``ctl_clk`` at slow (bars 0.5 and 0.75 ns). The skew inside the
block is timed with the rest of the paths, and the timing models hold the
insertion in their arcs.

The models keep release 1.2's pins and arcs. They were compared with release
1.2's arc by arc only in release 2.0's first release run, whose ungated
flip-flops were clocked 0.16 to 0.39 ns later than in release 2.0's release run;
release 2.0's and 2.1's models were not compared with release 1.2's. In that
comparison the largest changes at slow were on the inputs captured in ``clk``:
the setup time of ``smp_data`` rose by up to 1.67 ns (to at most 0.19 ns) and
its hold time fell by the same amount, the setup times of ``rst_n``,
``ctl_rst_n`` and ``scan_in`` rose by 1.34, 1.63 and up to 1.44 ns, and
``smp_valid`` moved by 0.52 ns. The clock-to-output times of ``scan_out`` fell by
up to 0.78 ns. On ``ctl_clk`` the setup and hold times of ``reg_addr`` and
``reg_wdata`` moved by up to 0.95 ns. At fast the same arcs moved by at most
0.74 ns. The table in section Views gives release 2.1's port figures, and every
input keeps its budget of the specification.

Release 2.0
-----------

Release 2.0 was the first base build of the sources that carry ECO 1's function,
with the spare cells and the clock trees that release 2.1 keeps. Its release run
(run record of release 2.0 with local trees by position, commit 3bb026e on a
build of 93d2ea6) read 1.341 mW idle and 33.05 mW at full load, within the
release's goals of 1.4 and 34.22 mW. Its first release run (e00aaf9) had the
tree builder's trees under the ungated flip-flops and missed the idle goal
(1.800 mW). Release 2.1 supersedes both, and their views are not the release's.

Release 1.2: ECO 1
------------------

Release 1.2 is ECO 1 on the release 1.1 database: two core-held sticky bits in
``STATUS`` that show when the coherent accumulator or the inverse transform
clips. The change was made on the routed layout of release 1.1, which the build
rebuilds exactly. No start cell was moved or removed; 30 cells were added and 182
nets routed again (run record of ECO 1 on the release 1.1 database). In a
checkout of release 1.2's commit (c690892), ``make signoff RELEASE=1`` builds
release 1.1's database, applies the ECO and writes release 1.2's views into
``build/eco1/backend/views/``, with the same names and writers as the views
below, and the patched RTL, specification and interface manual into
``build/eco1/source/``. The sources of later commits carry ECO 1's function
themselves, and a base build from them places the new flip-flops and gates with
the rest of the logic and stitches them into the scan chains. The figures of
this section are release 1.2's and release 1.1's, from the runs that it names.

.. list-table:: ``STATUS`` bits added by ECO 1
   :header-rows: 1

   * - Bit
     - Name
     - Access
     - Set when
     - Cleared by
   * - 8
     - ``ACC_SATURATED``
     - W1C
     - a write of the coherent accumulator is clipped to 24 bits on I or Q
     - a write of 1, a legal start, a core reset
   * - 9
     - ``INVERSE_CLIPPED``
     - W1C
     - the inverse transform clips a value to 12 bits, at the scaling of its
       input or in one of its butterfly stages
     - a write of 1, a legal start, a core reset

Both bits are held in the core on the ungated ``clk`` and reach ``STATUS``
through synchronizers of their own, like bits 0 to 4, 6 and 7. A control reset
leaves them set, a clip in the cycle in which a write of 1 clears a bit leaves
it set, and neither reaches ``irq_done``. Firmware reads them after ``DONE``:
they cover every pass since the last legal start. A clip in the forward
transforms sets no bit. Bits 10 to 31 still read 0.

What changed in the views:

.. list-table::
   :header-rows: 1

   * - View
     - Change in release 1.2
   * - layout
     - 30 added cells (7 flip-flops and 23 gates) between the product unit in the
       south channel and the bridge and register file in the north-east, 2
       antenna diodes, fill placed again around them, and 182 nets routed again; the same outline, pins, power grid and SRAM places
   * - abstract
     - unchanged: the LEF of release 1.2 equals release 1.1's byte for byte
   * - timing models
     - the same pins and arcs. The largest changes are the setup times of
       ``reg_req`` to ``ctl_clk`` (rising data 1.188 to 1.349 ns and falling data
       1.388 to 1.754 ns at slow, 0.392 to 0.432 and 0.458 to 0.563 ns at fast),
       still far inside the 12.5 ns input budget; the path was not traced
       further than to the 34 existing nets that now also drive new gates.
       Every other value moved by at most 44 ps slow and 19 ps fast. The models stay
       within 2 ps of flat timing at the ports (the comparison of models and
       flat timing on the ECO database, run E)
   * - final netlist
     - 30 more cells. Every release 1.1 instance keeps its name and its
       connections, except the D inputs of ``u_regs.reg_rdata[8]`` and ``[9]``,
       which now take the OR of their old input and the read of the new bit; 34
       existing nets also drive new gates
   * - constraints
     - the new bits' flip-flops join the bounded crossings of the status levels
       (``set_max_delay`` and ``set_false_path -hold`` from the bridge to the
       first synchronizer stages) in both modes. The port budgets are unchanged,
       but their reference pins were picked again on the new tree:
       ``u_regs.carrier_step[19]`` for ``ctl_clk`` (1.297 ns against 1.296 ns
       for the pin of release 1.1, slow corner) and ``u_replica.chip[5]`` for
       ``clk`` (2.563 ns against 2.569 ns)
   * - parasitics
     - the added cells and rerouted nets
   * - scan chain order
     - unchanged

The seven new flip-flops (``u_bridge.acc_saturated``,
``u_bridge.inverse_clipped``, ``u_unit0.lower_clip_6`` on ``clk``, and the two
two-flop synchronizers in ``u_regs`` on ``ctl_clk``) are plain flip-flops on no
scan chain, so the chains keep their lengths and order. In shift mode they take
their functional inputs at each clock edge and are neither loaded nor observed
by scan, so faults on the 30 added cells are not covered by scan patterns. With
``scan_mode`` at 1 they take the reset ports directly, as the other flip-flops
do.

Release 1.2's figures where they differ from release 1.1's, from the sign-off
of the ECO configuration and the project's checks on the ECO database (run record
of ECO 1 on the release 1.1 database, run E):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.1
   * - worst setup, slow corner
     - +0.445 ns, ``u_product.acc_value[2]`` to ``u_bridge.acc_saturated``
     - +1.328 ns
   * - worst hold, fast corner
     - +0.053 ns
     - +0.049 ns
   * - standard-cell power, full load and idle (typical corner)
     - 34.22 mW and 2.76 mW, ratio 8.1%
     - 34.18 mW and 2.74 mW, ratio 8.0%
   * - flip-flops clocked in the idle window
     - 236 (the two sticky bits and their four synchronizer flip-flops added)
     - 230
   * - placed cells
     - 44,633
     - 44,601
   * - clock insertion, ``clk``, slow corner, earliest and latest sink
     - 1.297 and 2.945 ns
     - 1.296 and 2.946 ns
   * - models against flat timing at the ports
     - within 2 ps
     - within 3 ps

Clock slew, the other insertion figures, the drop (0.10% and 0.07% over all
straps, 0.31% and 0.27% at the strap ends), DRC and LVS are as in release 1.1.

The timing models of both releases state the area that ``write_timing_model``
gives, not the die area: 4,541,134.5 um2 in release 1.1 and 4,540,334.5 um2 in
release 1.2, in both corners. The tool adds the Liberty area of every instance,
fillers included, into a single-precision sum. The exact sum is 4,541,533.65 um2
in both releases, because the 30 added cells and 2 diodes took 551.58 um2 of
filler space. ECO 1 placed the fillers again, and they now lie in the database in
the opposite row order, so the rounding of the sum differs (-399.15 um2 in
release 1.1, -1,199.15 um2 in release 1.2). The correct figure for both releases
is the die area, 5,277,262.2 um2, which the views script of later commits
writes. Chip integration should take the outline from the LEF in either case.

Views
-----

``make views`` writes the hand-off views into ``build/backend/views/`` from the
final database. None of them is committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written by
   * - layout
     - ``tamegan_acq.gds``
     - KLayout, from the final DEF and the kit's cell and SRAM layouts
   * - abstract
     - ``tamegan_acq.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - timing, slow corner (1.08 V, 125 C)
     - ``tamegan_acq_slow.lib``
     - ``write_timing_model``, slow libraries and maximum RC alone
   * - timing, fast corner (1.32 V, -40 C)
     - ``tamegan_acq_fast.lib``
     - ``write_timing_model``, fast libraries and minimum RC alone
   * - final netlist
     - ``tamegan_acq.v``
     - ``write_verilog``, filler cells left out
   * - constraints, functional mode
     - ``tamegan_acq_func.sdc``
     - ``write_sdc`` after reading ``flow/constraints/func.sdc`` on the final database
   * - constraints, shift mode
     - ``tamegan_acq_shift.sdc``
     - ``write_sdc`` after reading ``flow/constraints/shift.sdc`` on the final database
   * - parasitics
     - ``tamegan_acq.max.spef``, ``tamegan_acq.min.spef``
     - OpenRCX with the kit's rules, which are nominal only, and the capacitance
       scaled by 1.12 and 0.88 (resistance unscaled)
   * - scan chain order
     - ``tamegan_acq_scan_chains.txt``
     - the scan stage, one line for each flip-flop: chain, instance, clock

Each view is written in an OpenROAD session of its own. A timing model is written
with one corner loaded, because with several corners loaded the fast model takes
the slow clock-to-output times and hides hold misses at the chip level. The models
are written from the functional constraints without the input driving cell and
the output load, because ``write_timing_model`` would add the driver's delay to
every arc and keep the 20 fF budget load in the clock-to-output tables, where the
chip's own load would then be counted on top of it. ``VDD`` and ``VSS`` are
written as supply pins (pg_pin) of the model. The model's cell area is the die
area, 5,277,262.2 um2. ``write_timing_model`` states the sum of every instance's
cell area, fillers included, added in single precision, which is neither the
outline nor a stable cell area, so the views script replaces it.

The models have these limits, which the chip-level timing run must allow for:

- They describe the functional mode only. ``scan_en`` and ``scan_mode`` have no
  arcs, and the scan ports carry only the functional bound of one core period.
  Shift mode is timed flat, with the netlist, the SPEF and the shift SDC.
- The clock insertion is held in ``min_clock_tree_path`` and
  ``max_clock_tree_path`` arcs, which OpenSTA applies only to a propagated clock.
  With an ideal clock at the block's pins the models lose the insertion.
- Setup, hold and clock insertion are single values, taken with an ideal
  transition at the block's pins. With a transition of 0.1 ns at every input,
  clock pins included (``COMPARE_INPUT_TRANSITION=0.1`` for
  ``make compare-views``, run once on release 1.1's database), the flat block
  differed from the models by up to 19 ps either way in setup and hold, and was
  later by up to 57 ps in clock insertion and 59 ps in clock-to-output. A chip
  that drives the clock pins with a slow edge must allow that much in its hold
  and output budgets, or time the block flat.
- They carry no on-chip variation. The chip applies its own derates.
- ``rst_n`` and ``ctl_rst_n`` have setup arcs and no hold arcs. Both are
  released through reset synchronizers and need no timing relation to a clock.

The fast model and the fast corner take the kit's fast SRAM views, which are
characterized at 1.32 V and -55 C, since the kit has no SRAM view at -40 C. The
standard cells are at -40 C.

The block's constraints source a helper of the sign-off tool that places each port
budget against the mean clock arrival at the port registers. The two SDC views are
those constraints as read on the final database, so each budget is written with
``-reference_pin`` on the clock pin of the register nearest that mean. They need no
other file and can be read with the netlist and the SPEF for flat timing.
OpenSTA's ``check_setup`` reports 10 unconstrained endpoints in the functional
SDC and 2 in the shift SDC. The two in both are the first stages of the
synchronizers that take the other domain's reset (``u_bridge.u_ctl_alive_sync``
and ``u_regs.u_core_alive_sync``), and the other eight are the scan inputs of the
first flip-flop of each chain. Each is timed by a set_max_delay from its port,
which ``check_setup`` does not count, and ``make check-views`` accepts them for
that reason only.

``make check-views`` reads all views back in a fresh OpenROAD session and fails on
any warning, on a pin that the LEF, the netlist and either model do not share, on
a model whose area is not the die area, and on an SDC that sources a file or
leaves an endpoint unconstrained.
``make check-views-fault`` damages a copy of the views and expects that check to
fail. ``make compare-views`` times the ports twice at each corner, flat on the
final database with its parasitics and through the timing model, with the same
clocks, zero port delays, input transition and load:

.. list-table::
   :header-rows: 1

   * - Quantity (ns)
     - Ports
     - Slow, flat
     - Slow, model
     - Slow, largest difference
     - Fast, flat
     - Fast, model
     - Fast, largest difference
   * - input setup
     - smp_data, smp_valid (clk)
     - -0.525
     - -0.525
     - +0.000
     - -0.231
     - -0.231
     - +0.000
   * - input hold
     - smp_data, smp_valid (clk)
     - 1.469
     - 1.469
     - +0.000
     - 0.663
     - 0.663
     - +0.000
   * - input setup
     - reg_req, reg_we, reg_addr, reg_wdata (ctl_clk)
     - 4.453
     - 4.453
     - +0.000
     - 1.600
     - 1.600
     - +0.000
   * - input hold
     - reg_req, reg_we, reg_addr, reg_wdata (ctl_clk)
     - 0.857
     - 0.857
     - +0.000
     - 0.359
     - 0.359
     - +0.000
   * - clock-to-output, maximum
     - reg_ack, reg_rdata, irq_done (ctl_clk)
     - 2.293
     - 2.291
     - -0.003
     - 0.939
     - 0.938
     - -0.003
   * - clock-to-output, minimum
     - reg_ack, reg_rdata, irq_done (ctl_clk)
     - 1.625
     - 1.624
     - -0.003
     - 0.659
     - 0.657
     - -0.003
   * - clock insertion, minimum
     - clk
     - 1.026
     - 1.026
     - +0.000
     - 0.432
     - 0.432
     - +0.000
   * - clock insertion, maximum
     - clk
     - 2.363
     - 2.363
     - +0.000
     - 1.010
     - 1.010
     - +0.000
   * - clock insertion, minimum
     - ctl_clk
     - 0.903
     - 0.903
     - +0.000
     - 0.378
     - 0.378
     - +0.000
   * - clock insertion, maximum
     - ctl_clk
     - 1.380
     - 1.380
     - +0.000
     - 0.578
     - 0.578
     - +0.000

The times are in ns, without derating or uncertainty. An input setup or hold
figure is the time that the data must arrive before or stay after the clock edge
at the block's clock pin, and is negative where the block's insertion delay
covers it. The difference is the largest of model minus flat over the ports of
the row, and the check fails above 10 ps. The table is the output of
``make compare-views`` in the release run.

Outline and pins
----------------

The block is a rectangle of 2814.72 x 1874.88 um with its origin at the lower
left corner. The abstract's obstructions cover the outline on Metal1 to
TopMetal1 from x = 0 to 2811.06 um, and on TopMetal2 from x = 3.66 to 2811.06 um,
which is the extent of the supply straps, so that the strap ends can be reached
from the west and east edges. No chip wiring may cross the block on these
layers. The clock pins are marked ``USE CLOCK``. The kit has no layer above
TopMetal2, so chip signals are routed around the block.

Signal pins are 0.2 um wide and 1.0 um deep, at the die edge. The pins of one edge
are spread evenly over the span given below, in the order listed.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Pins
     - Layer
     - Span of the pin centres
     - Pitch
   * - west
     - ``smp_valid``, ``smp_data[0]`` to ``smp_data[15]``, from south to north
     - 17
     - Metal3
     - y = 861.84 to 1213.80 um
     - 21.84 to 22.26 um
   * - north
     - ``clk``, ``rst_n``, ``ctl_clk``, ``ctl_rst_n``, ``reg_req``, ``reg_we``,
       ``reg_addr[0:9]``, ``reg_wdata[0:31]``, ``reg_ack``, ``reg_rdata[0:31]``,
       ``irq_done``, from west to east
     - 82
     - Metal2
     - x = 1671.36 to 2007.84 um
     - 3.84 to 4.32 um
   * - south
     - ``scan_mode``, ``scan_en``, ``scan_in[0:7]``, ``scan_out[0:7]``, from west
       to east
     - 18
     - Metal2
     - x = 807.36 to 1548.48 um
     - 43.20 to 43.68 um

The east edge has no pins. The sample pins face the front end, the north pins lie
over the gap between the second snapshot memory and the code memory, and the
scan pins lie under the accumulator memory.

Power
-----

``VDD`` and ``VSS`` are pins on TopMetal2. They are the block's horizontal
straps, 2.2 um wide and running the full width of the block, with the two nets
alternating every 37.8 um (a pitch of 75.6 um for each net), and the east-west
sides of the supply ring, 5 um wide, near the north and south edges. The chip
grid joins the straps from TopMetal2 at the block's east and west edges. The
block has 26 ``VDD`` and 27 ``VSS`` pin shapes. The SRAM supplies (``VDD!``,
``VDDARRAY!`` and ``VSS!``) are joined to ``VDD`` and ``VSS`` inside the block.

The specification's static IR-drop limit of 3% per rail covers the chip grid and
the block together. The block is given 0.5% (6 mV at 1.20 V) of it, with ideal
supplies at all its TopMetal2 pins, and the chip grid must keep its own drop to
those pins within 2.5%. Fed only at the
west and east ends of its TopMetal2 straps, which is where a chip grid can join
them, the block drops 3.25 mV (0.271%) on ``VDD`` and 3.20 mV (0.267%) on
``VSS`` with the full-load activity of the workload at the typical corner
(``make edge-drop``, release run). Fed over all its straps, as the sign-off
command measures, it drops 0.075% and 0.074%. Both analyses take layer resistance
from the kit's technology LEF and treat the SRAMs' internal grids as ideal.

Layout checks
-------------

The GDS holds the block's cells and wiring, the kit's SRAM layouts and filler
cells. It has no metal fill. The release run of the sign-off command found no
violation of the kit's DRC deck and a clean LVS, with the SRAMs checked as black
boxes. At a release of over 10,000 cells the command leaves out the kit's extra
rules (release 1.1's closure run ran them, clean) and checks no density. Metal fill and the
density rules must therefore be covered at the chip level over the block's area.

Clocks and resets
-----------------

``clk`` (85 MHz) and ``ctl_clk`` (40 MHz) are asynchronous, and every path
between them is a synchronized or handshake-qualified crossing, so the chip needs
no relation between them. Each clock has its own tree inside the block. The chip
delivers each clock to its pin with the chip's insertion delay, and the block adds
the insertion below:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest sink
     - Latest sink
   * - ``clk``
     - slow
     - 1.026 ns
     - 2.363 ns
   * - ``clk``
     - fast
     - 0.432 ns
     - 1.010 ns
   * - ``ctl_clk``
     - slow
     - 0.903 ns
     - 1.380 ns
   * - ``ctl_clk``
     - fast
     - 0.378 ns
     - 0.578 ns

The figures are rising-edge arrivals from an ideal edge at the block's clock pin,
on the final database with extracted parasitics and without derating, from the
flat side of ``make compare-views`` in the release run. The insertion that
``make clock-insertion`` reports (section Release 2.1) is larger, 1.127 to
2.531 ns for ``clk`` at slow, because it adds the constraints' 5% derate and the
driving cell that they put on every input, clock pins included.

The earliest ``clk`` sinks are the SRAM clock pins, which are clocked ahead of the
flip-flops to leave their read paths more of the period. The timing models hold
the insertion in their arcs, so a chip-level timing run with the models needs no
latency on the block's clock pins.

Each reset must be held for at least four ``ctl_clk`` periods (100 ns) with both
clocks running. Resets assert asynchronously and are released through the block's
reset synchronizers, so they need no timing relation to either clock. The
Tamegan-ACQ interface manual, section Resets, gives what each reset does alone.

Timing budgets
--------------

The budgets are the time that the chip may use outside the block. An input budget
is the latest arrival after the clock edge, and an output budget is the time left
after the output changes. Each counts from the mean clock arrival at the block's
port registers. Inputs are timed as driven by ``sg13g2_buf_4``, and outputs with
a load of 20 fF. The minimum input and output delay is 0 on every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Functional mode
     - Shift mode
   * - ``smp_data``, ``smp_valid``
     - in 4.7 ns against ``clk``
     - in 4.7 ns against ``clk``
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in 12.5 ns against ``ctl_clk``
     - in 12.5 ns against ``ctl_clk``
   * - ``reg_ack``, ``reg_rdata``, ``irq_done``
     - out 12.5 ns against ``ctl_clk``
     - out 12.5 ns against ``ctl_clk``
   * - ``scan_in[0]`` to ``scan_in[6]``
     - one core period (11.764 ns), no hold
     - in 10 ns against ``clk``
   * - ``scan_out[0]`` to ``scan_out[6]``
     - one core period (11.764 ns), no hold
     - out 10 ns against ``clk``
   * - ``scan_in[7]``
     - one core period (11.764 ns), no hold
     - in 10 ns against ``ctl_clk``
   * - ``scan_out[7]``
     - one core period (11.764 ns), no hold
     - out 10 ns against ``ctl_clk``
   * - ``scan_en``, ``scan_mode``
     - held at 0
     - held at 1
   * - ``rst_n``, ``ctl_rst_n``
     - asynchronous
     - asynchronous

In shift mode both clocks are 25 MHz (40 ns). In functional mode the scan ports
carry nothing that the block uses, and the constraints bound them like a crossing,
with a maximum delay of one core period that ignores clock latency and no hold
check.

Test
----

.. list-table::
   :header-rows: 1

   * - Pin
     - Functional mode
     - Shift mode
   * - ``scan_mode``
     - 0
     - 1
   * - ``scan_en``
     - 0
     - 1
   * - ``clk``, ``ctl_clk``
     - 85 MHz and 40 MHz
     - the tester clock, 25 MHz, on both
   * - ``scan_in[7:0]``
     - tied to 0
     - chain inputs
   * - ``scan_out[7:0]``
     - left open
     - chain outputs

``scan_mode`` at 1 opens the clock gates and lets the flip-flops take the reset
ports directly, bypassing the reset synchronizers. Capture with ``scan_mode`` at 1
and ``scan_en`` at 0 is not one of the specification's modes, and the block's
constraints do not time it.

The chains run from ``scan_in[i]`` to ``scan_out[i]``, and each lies in one clock
domain, so the chains need no lockup latch and the tester may skew the two clock
ports, provided that the data of each chain follows that chain's clock.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Length
   * - 0 to 6
     - ``clk``
     - 586 or 587 (4,108 flip-flops)
   * - 7
     - ``ctl_clk``
     - 655

The lengths are those of the release run's scan report.

A pattern shifts in the length of the longest chain. The order of each chain,
from ``scan_in`` to ``scan_out``, is in the view ``tamegan_acq_scan_chains.txt``.

Idle power and workload
-----------------------

The block idles with both clocks running at its pins, no pass and the capture
off. The clock gates of the datapath units and the SRAMs are then closed, and only
the spines, the taps, the local trees of the ungated control registers, those
registers and the register port toggle. The block was not simulated with a stopped clock, so both clocks must
keep running while either reset is released.

The workload run of the testbench gives the figures below, at the typical corner
(1.20 V, 25 C) with the final netlist and its extracted parasitics. Full load is
the average over whole back-to-back passes, and idle is a window with both clocks
running, no pass and the capture off. Power is switching, internal and leakage
power from OpenSTA with the activity of a zero-delay gate-level simulation of
each window.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Specification
   * - cycles per segment (``SEGMENT_CYCLES``), RTL
     - 7,794
     - at most 7,900
   * - cycles per segment, final netlist
     - 7,794
     - at most 7,900
   * - standard-cell power, full load
     - 33.21 mW
     -
   * - standard-cell power, idle
     - 1.355 mW
     - release goal at most 1.4 mW
   * - idle over full load, standard cells
     - 4.1%
     - at most 15%
   * - clock network in the idle figure
     - 0.575 mW (42% of it, 63 of 1,422 clock buffers toggling)
     -
   * - SRAMs, full load
     - 13.46 mW
     -
   * - SRAMs, idle
     - 0.006 mW
     -

The clock network is the tree's buffers, inverters and gates. In the idle window
all 17 clock gates are closed, and 244 flip-flops stay clocked: the sequencer
(99), the bridge (73), the register port's ungated registers (68) and the two
reset synchronizers (4). All figures come from the idle power check of the release
run (``make idle-power-final``).
