Local trees by position, a trial for the idle goal
==================================================

Release 2.0's idle standard-cell power is 1.800 mW against its goal of 1.4 mW
(run record of release 2.0). Its ungated register trees draw 0.917 mW, because
the tree builder gives the 236 scattered ungated flip-flops H-trees of up to
four levels (93 buffers and 13 far-sink buffers toggle while idle). This trial
builds those three local trees without the tree builder: the flip-flops of a
local net are split in half along the longer side of their box until each part
holds at most eight, with an ``sg13g2_buf_4`` at the middle of each part, and the
parts are grouped the same way under ``sg13g2_buf_8`` until the local buffer (now
``sg13g2_buf_8``) drives at most eight. The tree builder still builds the gated
trees. Everything else is release 2.0's flow.

What was run
------------

The clock tree stage with the change below, outside make, on the scan-stitched
database of release 2.0's release build (build R2), then the idle power check
on the resulting database with parasitics estimated from placement
(``DATABASE=cts.odb scripts/idle_power.sh``). The same check on release 2.0's
own tree database gives the comparison under the same estimate. Nothing was
routed.

.. list-table::
   :header-rows: 1

   * - Figure, after the tree, estimated parasitics
     - Release 2.0 tree
     - Local trees by position
   * - always-on clock buffers that toggle while idle
     - 120
     - 68
   * - buffers in the three local trees
     - 93 (tree builder)
     - 47
   * - far-sink buffers added
     - 20
     - 14
   * - idle standard-cell power, typical
     - 1.554 mW
     - 1.127 mW
   * - clock network while idle
     - 0.804 mW
     - 0.377 mW
   * - full-load standard-cell power, typical
     - 31.158 mW
     - 30.732 mW
   * - setup, slow
     - +0.962 ns
     - +0.766 ns
   * - hold after repair, fast
     - +0.100 ns
     - +0.100 ns
   * - worst register clock pin slew, slow
     - 0.144 ns
     - 0.193 ns (a bridge leaf, ``clknet_local_bridge_leafnet15034``)

The estimate reads 0.246 mW below the extracted figure of release 2.0 (1.554
against 1.800 mW), so the same change on a routed database would give about 1.37
mW if the difference carries over, just inside the goal. The wider leaves raise
the worst clock slew. Its typical-corner figure, which the clocks check bars at
150 ps, was not measured here, and neither were routed timing, the insertion by
tap and the ``ctl_clk`` port spread.

The change to ``flow/cts.tcl`` of release 2.0:

.. code-block:: diff

   @@ -52,7 +52,7 @@
    
    # The tree builder takes a net that one of its own buffer types drives as
    # built, so the local buffer is a cell outside its list.
   -set clock_local_cell sg13g2_buf_2
   +set clock_local_cell sg13g2_buf_8
    
    # The register port's flops on ctl_clk sit both behind the file gate and on
    # the local tree, and the clocks check holds port registers to a narrow spread
   @@ -60,6 +60,7 @@
    # and its trunk repeater.
    set clock_local_stages {clk 1 ctl_clk 2}
    set gated_nets {}
   +set local_nets {}
    set gate_moves {}
    set tap_buffers [dict create]
    dict for {root regions} $clock_taps {
   @@ -139,7 +140,7 @@
        for {set stage 1} {$stage < [dict get $clock_local_stages $root]} {incr stage} {
          set local [clock_buffer $root local_${region}_$stage [list [sta::find_pin $local/A]] [list $x $y] $clock_local_cell]
        }
   -    lappend gated_nets ${root}net_local_$region
   +    lappend local_nets ${root}net_local_$region
        set loads [list [$block findInst $local]]
        if {[dict exists $members $region]} {
          foreach gate [dict get $members $region] {
   @@ -270,6 +271,56 @@
    }
    detailed_placement
    
   +# local trees by position
   +proc split_loads {loads limit} {
   +  if {[llength $loads] <= $limit} {
   +    return [list $loads]
   +  }
   +  set xs {}
   +  set ys {}
   +  foreach iterm $loads {
   +    lassign [center [$iterm getBBox]] x y
   +    lappend xs $x
   +    lappend ys $y
   +  }
   +  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
   +  set keyed {}
   +  foreach iterm $loads x $xs y $ys {
   +    lappend keyed [list [expr {$wide ? $x : $y}] $iterm]
   +  }
   +  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
   +  set half [expr {[llength $sorted] / 2}]
   +  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_loads [lrange $sorted $half end] $limit]]
   +}
   +proc middle_of {iterms} {
   +  set sx 0; set sy 0
   +  foreach iterm $iterms {
   +    lassign [center [$iterm getBBox]] x y
   +    incr sx $x; incr sy $y
   +  }
   +  return [list [expr {double($sx) / [llength $iterms] / $::units}] [expr {double($sy) / [llength $iterms] / $::units}]]
   +}
   +set leaf_count 0
   +foreach netname $local_nets {
   +  set net [$block findNet $netname]
   +  set level 0
   +  set loads [loads_of $net]
   +  while {[llength $loads] > $clock_tap_fanout} {
   +    set next {}
   +    foreach group [split_loads $loads $clock_tap_fanout] {
   +      set cell [expr {$level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
   +      set inst [get_full_name [insert_buffer -buffer_cell $cell -load_pins [sta_pins $group] -location [middle_of $group] \
   +        -buffer_name ${netname}_leaf -net_name ${netname}_leafnet]]
   +      lappend next [[$block findInst $inst] findITerm A]
   +      incr leaf_count
   +    }
   +    set loads $next
   +    incr level
   +  }
   +}
   +puts "local tree buffers by position: $leaf_count"
   +detailed_placement
   +
    # A branch point that falls inside a macro's halo is legalized to the
    # halo's edge, and a register that the tree builder left on such a branch
    # net can sit 300 um and more from its driver. In the frozen-RTL run one such

Second round: the span bound
----------------------------

The first trial's widest leaf reached 0.193 ns of clock slew at the slow corner.
Three variants were run on this round's build of dfa7683 to the scan stage,
whose scan database equals release 2.0's by checksum (database file
``992f047a...``, as in ``runs/release_2.0_checksums.txt``): the clock tree stage
of each, outside make, then the idle power check on its database with
parasitics estimated from placement (``DATABASE=cts.odb scripts/idle_power.sh``,
each simulating afresh), and the worst clock slew of the flip-flops on the local
nets at the slow corner from a session of its own (slow Liberty, estimated
parasitics, the functional constraints). Each cut of a part is along the longer
side of its flops' box. "Halving" cuts at the middle of the count, as in the
first trial; "by parts" gives each side a share of the flops in proportion to
the parts of at most eight that it needs, so the leaves come out near eight.
The span bound splits a leaf of at most eight flops again while its box's
half-perimeter exceeds the bound.

.. list-table::
   :header-rows: 1

   * - Figure, after the tree, estimated parasitics
     - Halving, span 150 um
     - By parts, no bound
     - By parts, span 200 um
   * - local tree buffers (sequencer + bridge + port)
     - 75 (30 + 27 + 18)
     - 37 (15 + 11 + 11)
     - 53 (17 + 23 + 13)
   * - clock buffers that toggle while idle
     - 89
     - 63
     - 67
   * - idle standard-cell power, typical
     - 1.214 mW
     - 1.119 mW
     - 1.133 mW
   * - clock network while idle
     - 0.463 mW
     - 0.369 mW
     - 0.383 mW
   * - full-load standard-cell power, typical
     - 30.818 mW
     - not read
     - not read
   * - setup, func slow
     - +0.593 ns
     - +0.889 ns
     - +0.591 ns
   * - hold after repair, func fast
     - +0.099 ns
     - +0.100 ns
     - +0.100 ns
   * - worst clock slew on a local net, slow
     - 0.100 ns
     - 0.281 ns (``u_bridge.access_gate[4]``, leaf ``clknet_local_bridge_0_0``)
     - 0.117 ns (``u_sequencer.pass_carrier[18]``)
   * - worst register clock slew, slow (all trees)
     - 0.144 ns (gated tree of unit 0)
     - 0.281 ns
     - 0.144 ns (gated tree of unit 0)

Without a bound, the bridge's scattered flops give a leaf of eight across the
die whose slew is far over anything else in the trees, and whose late arrival
is also what lifts that variant's setup (the capture of ``u_bridge.acc_saturated``
moves later): a delay that the clock tree should not give. Cutting by parts with
a bound of 200 um keeps the local slews under the gated trees' worst for 16
more buffers than no bound, which cost 0.014 mW under this estimate. That is the
tree of the second attempt at the idle goal (commit 93d2ea6, ``flow/cts.tcl``);
its routed figures are in its release run's record.

Insertion after the tree for the chosen variant, late arrival, estimated
parasitics (``scripts/clock_insertion.tcl`` on the tree database, one corner a
session):

.. code-block:: text

   slow  clk      flop gate ungated      166  min  1.155  mean  1.294  max  1.381  skew  0.226 ns  cells 6-7
   slow  clk      flop all              4100  min  1.155  mean  2.206  max  2.730  skew  1.575 ns  cells 6-15
   slow  ctl_clk  flop gate ungated       70  min  1.059  mean  1.101  max  1.126  skew  0.066 ns  cells 7-7
   slow  ctl_clk  flop gate u_file_gate  585  min  1.476  mean  1.631  max  1.659  skew  0.183 ns  cells 10-11
   fast  clk      flop gate ungated      166  min  0.519  mean  0.587  max  0.646  skew  0.127 ns  cells 6-7
   fast  clk      flop all              4100  min  0.519  mean  1.040  max  1.370  skew  0.851 ns  cells 6-15
   fast  ctl_clk  flop gate ungated       70  min  0.470  mean  0.490  max  0.509  skew  0.039 ns  cells 7-7
   fast  ctl_clk  flop gate u_file_gate  585  min  0.663  mean  0.730  max  0.753  skew  0.089 ns  cells 10-11

The ungated flip-flops of ``clk`` now arrive 0.6 to 1.3 ns before the gated ones
at the slow corner (one to two buffer levels less than the tree builder's
H-trees gave them). The paths from the gated trees into ungated flip-flops lose
that much setup: the worst, ``u_product.first`` to ``u_bridge.acc_saturated``,
reads +0.591 ns after the tree against +0.962 ns in release 2.0's first tree.
The paths the other way are hold paths, which the tree stage's hold repair
closes at their capture ends (+0.100 ns after it).

Not measured in this round: routed timing, routed power, the typical-corner
clock slew that the clocks check bars at 150 ps, and the port spread of the
register port, all of which the release run gives.
