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
