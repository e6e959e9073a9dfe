source [file dirname [info script]]/backend.tcl

load_design $backend_build/scan.odb

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc microns {point} {
  return [lmap value $point {expr {double($value) / $::units}}]
}

# insert_buffer numbers the names it is given, so the buffer and its net are
# renamed afterwards
proc clock_buffer {root kind loads location {cell ""}} {
  if {$cell eq ""} {
    set cell $::clock_spine_cell
  }
  set inst [$::block findInst [get_full_name [insert_buffer -buffer_cell $cell -load_pins $loads \
    -location $location -buffer_name ${root}_$kind -net_name ${root}net_$kind]]]
  $inst rename ${root}_$kind
  [[$inst findITerm X] getNet] rename ${root}net_$kind
  return ${root}_$kind
}

proc sta_pins {iterms} {
  return [lmap iterm $iterms {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
}

# regional taps
# A tap sits at the middle of its ungated flops. Each clock gate goes to the
# tap nearest to its loads, so the gated trunk runs from the tap to the unit
# and only the spine and the taps' local trees toggle while the gates are shut.
# regional taps
# Each clock has one always-on spine from its port to regional taps. A tap
# takes the ungated flops of the modules named here and the clock gates whose
# loads lie nearest to it.
set clock_taps {
  clk {bridge {u_bridge.* u_core_reset.*} sequencer {u_sequencer.*}}
  ctl_clk {port {u_regs.* u_ctl_reset.*}}
}
set clock_spine_cell sg13g2_buf_8
set clock_spine_step 400.0
set clock_tap_fanout 8

# Each tap's ungated flops hang on a local buffer and a tree of its own built
# by position below it (local trees, after the tree builder), since the tree
# builder gave these scattered flops H-trees of four levels, whose buffers
# toggle while the engine idles (run record of release 2.0).
set clock_local_cell sg13g2_buf_8
# A local tree's leaf part is split again while it spans more than this, in
# um of half-perimeter of its flops' box. Without the bound, a bridge leaf of
# eight flops had a clock slew of 0.281 ns at the slow corner after the tree;
# with 200 um the worst local leaf stays below the gated trees' worst (0.144 ns)
# for 53 local buffers in place of 37 (trials in the run record of release 2.0's
# local trees).
set clock_local_span 200.0

# The register port's flops on ctl_clk sit both behind the file gate and on
# the local tree, and the clocks check holds port registers to a narrow spread
# around their mean, so that local tree gets a second stage to match the gate
# and its trunk repeater.
set clock_local_stages {clk 1 ctl_clk 2}
set gated_nets {}
set local_nets {}
set gate_moves {}
set tap_buffers [dict create]
dict for {root regions} $clock_taps {
  set port_net [[$block findBTerm $root] getNet]
  set flops [dict create]
  set gates {}
  foreach load [loads_of $port_net] {
    set inst [$load getInst]
    set pin [[$load getMTerm] getName]
    if {$pin eq "CLK" && [$inst findITerm GCLK] ne "NULL"} {
      lappend gates $inst
      continue
    }
    if {$pin ne "CLK" || [$inst findITerm SCD] eq "NULL"} {
      error "$root drives [$inst getName]/$pin, which is neither a flop nor a clock gate"
    }
    set region ""
    dict for {name patterns} $regions {
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          set region $name
        }
      }
    }
    if {$region eq ""} {
      error "ungated flop [$inst getName] on $root belongs to no tap"
    }
    dict lappend flops $region $load
  }

  set places [dict create]
  dict for {region loads} $flops {
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [center [$load getBBox]] x y
      incr sum_x $x
      incr sum_y $y
    }
    dict set places $region [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
  }
  if {[lsort [dict keys $places]] ne [lsort [dict keys $regions]]} {
    error "$root has ungated flops at [dict keys $places], taps [dict keys $regions]"
  }

  set members [dict create]
  foreach gate $gates {
    set gated [pin_net $gate GCLK]
    set points [lmap load [loads_of $gated] {center [$load getBBox]}]
    if {![llength $points]} {
      error "clock gate [$gate getName] drives nothing"
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      lassign $point x y
      incr sum_x $x
      incr sum_y $y
    }
    set middle [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    set best ""
    dict for {region place} $places {
      if {$best eq "" || [distance $middle $place] < [distance $middle [dict get $places $best]]} {
        set best $region
      }
    }
    dict lappend members $best $gate
    lappend gated_nets [$gated getName]
  }

  # Each tap feeds its gates and one local buffer ahead of its ungated flops,
  # so a gated and an ungated flop near one tap are each a cell and a tree
  # below it. A tap buffer takes at most the fanout limit of 8.
  dict for {region place} $places {
    lassign [microns $place] x y
    set local [clock_buffer $root local_$region [sta_pins [dict get $flops $region]] [list $x $y] $clock_local_cell]
    for {set stage 1} {$stage < [dict get $clock_local_stages $root]} {incr stage} {
      set local [clock_buffer $root local_${region}_$stage [list [sta::find_pin $local/A]] [list $x $y] $clock_local_cell]
    }
    lappend local_nets ${root}net_local_$region
    set loads [list [$block findInst $local]]
    if {[dict exists $members $region]} {
      foreach gate [dict get $members $region] {
        lappend gate_moves $gate $place
        lappend loads $gate
      }
    }
    set index 0
    for {set first 0} {$first < [llength $loads]} {incr first $clock_tap_fanout} {
      set pins [lmap inst [lrange $loads $first [expr {$first + $clock_tap_fanout - 1}]] {
        sta::find_pin "[$inst getName]/[expr {[$inst findITerm GCLK] ne "NULL" ? "CLK" : "A"}]"
      }]
      set tap [clock_buffer $root tap_${region}_$index $pins [list $x $y]]
      dict lappend tap_buffers $root [list $tap $region $place]
      incr index
    }
    puts [format "%s tap %s at (%.1f, %.1f): %d ungated flops, gates %s" $root $region $x $y \
      [llength [dict get $flops $region]] [expr {[dict exists $members $region] ? [lmap gate [dict get $members $region] {$gate getName}] : "none"}]]
  }
}

# spines
# From a buffer at each clock port, a branch of repeaters every
# clock_spine_step um runs across and then down to each tap.
foreach root [dict keys $clock_taps] {
  set pin [center [[lindex [[$block findBTerm $root] getBPins] 0] getBBox]]
  lassign $pin pin_x pin_y
  set start [list $pin_x [expr {[[$block getCoreArea] yMax] - 10 * $units}]]
  set heads {}
  set by_region [dict create]
  foreach entry [dict get $tap_buffers $root] {
    lassign $entry tap region place
    dict lappend by_region $region $tap
    dict set tap_places $region $place
  }
  dict for {region taps} $by_region {
    set place [dict get $tap_places $region]
    set length [distance $start $place]
    set repeaters [expr {int(ceil($length / ($clock_spine_step * $units))) - 1}]
    set loads [lmap tap $taps {sta::find_pin $tap/A}]
    for {set index $repeaters} {$index >= 1} {incr index -1} {
      set along [expr {$length * $index / ($repeaters + 1.0)}]
      set across [expr {abs([lindex $place 0] - $pin_x)}]
      if {$along <= $across} {
        set x [expr {$pin_x + ([lindex $place 0] > $pin_x ? 1 : -1) * $along}]
        set y [lindex $start 1]
      } else {
        set x [lindex $place 0]
        set y [expr {[lindex $start 1] - ($along - $across)}]
      }
      lassign [microns [list $x $y]] x y
      set repeater [clock_buffer $root spine_${region}_$index $loads [list $x $y]]
      set loads [list [sta::find_pin $repeater/A]]
    }
    lappend heads {*}$loads
  }
  if {[llength $heads] > $clock_tap_fanout} {
    error "$root spine has [llength $heads] branches"
  }
  clock_buffer $root spine_root $heads [microns $start]
}
unset -nocomplain tap_places

foreach {gate place} $gate_moves {
  $gate setLocation {*}$place
  $gate setPlacementStatus PLACED
}
global_connect
detailed_placement
estimate_parasitics -placement
repair_scan_controls
detailed_placement

# The tree builder moves the driver of each net that it builds to the middle
# of its sinks, so the gates are held at their taps while it runs.
foreach {gate place} $gate_moves {
  $gate setPlacementStatus FIRM
}

# trees
# The tree builder builds the ungated local trees and the gated trunks and
# trees, and leaves the spines and taps as they are, so no branch is delayed
# to match another. Leaf clusters of 8 keep every clock net within the kit's
# fanout limit of 8.
puts "clock nets for the tree builder: [llength $gated_nets]"
clock_tree_synthesis -clk_nets $gated_nets -sink_clustering_enable -sink_clustering_size 8 \
  -distance_between_buffers 100 -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf $clock_spine_cell -repair_clock_nets

# gated trunks
# Each gate at a tap now drives one long net, to the root buffer of its tree
# or to a single-port SRAM's clock pin, which the tree builder leaves alone.
# The trunk gets a repeater beside the gate and one every clock_spine_step um,
# across and then up or down.
foreach {gate place} $gate_moves {
  $gate setPlacementStatus PLACED
  set gated [pin_net $gate GCLK]
  set loads [loads_of $gated]
  if {[llength $loads] != 1} {
    error "[$gated getName] has [llength $loads] loads after the tree, expected one"
  }
  lassign [center [[$gate findITerm GCLK] getBBox]] x0 y0
  set end [center [[lindex $loads 0] getBBox]]
  set length [distance [list $x0 $y0] $end]
  if {$length < 100 * $units} {
    continue
  }
  set across [expr {abs([lindex $end 0] - $x0)}]
  set points [list 0.0]
  for {set along [expr {$clock_spine_step * $units}]} {$along < $length - 100 * $units} \
    {set along [expr {$along + $clock_spine_step * $units}]} {
    lappend points $along
  }
  set pins [sta_pins $loads]
  set name [string map {_clk "" .clk ""} [$gated getName]]
  for {set index [expr {[llength $points] - 1}]} {$index >= 0} {incr index -1} {
    set along [lindex $points $index]
    if {$along <= $across} {
      set x [expr {$x0 + ([lindex $end 0] > $x0 ? 1 : -1) * $along}]
      set y $y0
    } else {
      set x [lindex $end 0]
      set y [expr {$y0 + ([lindex $end 1] > $y0 ? 1 : -1) * ($along - $across)}]
    }
    set repeater [clock_buffer [clock_root $gated] trunk_${name}_$index $pins [microns [list $x $y]]]
    set pins [list [sta::find_pin $repeater/A]]
  }
  puts [format "%s trunk %.0f um, %d repeaters" [$gated getName] [expr {$length / double($units)}] [llength $points]]
}
detailed_placement

# local trees by position
# The loads of each local net are cut along the longer side of their box
# until each part holds at most the fanout limit and spans at most
# clock_local_span; each part gets an sg13g2_buf_4 at its middle. The parts'
# buffers are grouped the same way under sg13g2_buf_8 until the local buffer
# drives at most the fanout limit. The tree builder is not run on these nets.
proc span_of {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [center [$iterm getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}] $xs $ys]
}
proc split_loads {loads limit span} {
  lassign [span_of $loads] wide_x wide_y xs ys
  set count [llength $loads]
  set parts [expr {($count + $limit - 1) / $limit}]
  if {$parts == 1} {
    if {$count == 1 || $wide_x + $wide_y <= $span * $::units} {
      return [list $loads]
    }
    set parts 2
  }
  set keyed {}
  foreach iterm $loads x $xs y $ys {
    lappend keyed [list [expr {$wide_x >= $wide_y ? $x : $y}] [$iterm getId] $iterm]
  }
  # by position, ties by pin id (lsort is stable)
  set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
  # The cut gives each side a share of the loads in proportion to the parts
  # that it takes, so the parts come out near the fanout limit.
  set cut [expr {int(round(double($count) * ($parts / 2) / $parts))}]
  return [concat [split_loads [lrange $order 0 [expr {$cut - 1}]] $limit $span] \
    [split_loads [lrange $order $cut end] $limit $span]]
}
proc middle_of {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [center [$iterm getBBox]] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {double($sum_x) / [llength $iterms] / $::units}] [expr {double($sum_y) / [llength $iterms] / $::units}]]
}
foreach netname $local_nets {
  set net [$block findNet $netname]
  set level 0
  set count 0
  set loads [loads_of $net]
  while {[llength $loads] > $clock_tap_fanout || ($level == 0 && [llength [split_loads $loads $clock_tap_fanout $clock_local_span]] > 1)} {
    set next {}
    set index 0
    foreach group [split_loads $loads $clock_tap_fanout [expr {$level == 0 ? $clock_local_span : 1e9}]] {
      set cell [expr {$level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
      set name [string map {net_local_ _local_} $netname]_${level}_$index
      set inst [$block findInst [get_full_name [insert_buffer -buffer_cell $cell -load_pins [sta_pins $group] \
        -location [middle_of $group] -buffer_name $name -net_name ${name}_net]]]
      $inst rename $name
      [[$inst findITerm X] getNet] rename [string map {_local_ net_local_} $name]
      lappend next [$inst findITerm A]
      incr index
      incr count
    }
    set loads $next
    incr level
  }
  puts "$netname: local tree of $count buffers in $level levels"
}
detailed_placement

# A branch point that falls inside a macro's halo is legalized to the
# halo's edge, and a register that the tree builder left on such a branch
# net can sit 300 um and more from its driver. In the frozen-RTL run one such
# flop had a clock slew of 163 ps at the typical corner, against 150. Every
# register clock pin more than 150 um from its driver gets a buffer of its
# own beside it.
set far {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set driver [driver_of [pin_net $inst CLK]]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [center [[$inst findITerm CLK] getBBox]] x y
  lassign [center [$driver getBBox]] driver_x driver_y
  set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  if {$distance > 150 * [$block getDbUnitsPerMicron]} {
    lappend far [list $inst $x $y $distance]
  }
}
set index 0
foreach sink $far {
  lassign $sink inst x y distance
  set units [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [sta::find_pin "[$inst getName]/CLK"] \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name clkbuf_far_$index -net_name clknet_far_$index
  puts [format "%s given a clock buffer, driver was %.1f um away" [$inst getName] [expr {$distance / double($units)}]]
  incr index
}
repair_clock_nets

# The gates now sit at the taps, away from the scan_mode buffers that
# placement gave them.
estimate_parasitics -placement
repair_scan_controls

# Port budgets now count from the tree, so the constraints are read again.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

detailed_placement
estimate_parasitics -placement
report_slack cts_built

# timing repair at both corners
repair_timing -setup -verbose
repair_timing -hold -hold_margin 0.1 -verbose
detailed_placement
check_placement -verbose

write_db $backend_build/cts.odb

# reports
estimate_parasitics -placement
report_slack cts
file delete $reports/cts_latency.rpt $reports/cts_skew.rpt $reports/cts_sram.rpt
foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_clock_latency -scenes $scene >> $reports/cts_latency.rpt
  report_clock_skew -scenes $scene >> $reports/cts_skew.rpt
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    report_checks -from [get_cells [$inst getName]] -path_delay max -scenes func_slow \
      -format full_clock_expanded >> $reports/cts_sram.rpt
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_clock_slews cts

# insertion delay and spread over each clock's flops, late arrival at the slow corner
foreach root {clk ctl_clk} {
  set arrivals($root) {}
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set root [clock_root [pin_net $inst CLK]]
  lappend arrivals($root) [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]
}
set summary [open $reports/cts_insertion.rpt w]
foreach root {clk ctl_clk} {
  set times [lsort -real $arrivals($root)]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $summary [format "%-8s flops %5d  insertion min %.3f mean %.3f max %.3f ns  spread %.3f ns" \
    $root [llength $times] [lindex $times 0] $mean [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
}
close $summary
