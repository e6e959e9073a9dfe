set corner $::env(POWER_GROUPS_CORNER)
set work $::env(POWER_GROUPS_WORK)
set clocks {clk ctl_clk}

# summary of the three sessions, run in tclsh
if {$corner eq "summary"} {
  set tolerance 1e-4
  set check_tolerance_mw 0.001
  set failed 0

  # groups of both trees, in table order
  set rows {}
  foreach clock $clocks {
    lappend rows \
      a chain_$clock "$clock, root chain" \
      b trunk_$clock "$clock, trunk to gates and ungated flip-flops" \
      b regs_$clock "$clock, ungated register trees" \
      b branch_$clock "$clock, branches to the gates" \
      b delay_$clock "$clock, delay buffers outside the chain" \
      c gated_$clock "$clock, trees below the gates" \
      d gate_$clock "$clock, clock gates" \
      - diode_$clock "$clock, antenna diodes on clock nets" \
      e flop_${clock}_ungated "$clock, ungated flip-flop clock pins" \
      e flop_${clock}_gated "$clock, gated flip-flop clock pins"
  }
  lappend rows \
    f flop_rest "flip-flops, data pins, outputs and leakage" \
    f other "other cells"

  proc read_results {file} {
    if {![file exists $file]} {
      error "missing results $file"
    }
    set stream [open $file]
    set lines [split [string trimright [read $stream] \n] \n]
    close $stream
    return $lines
  }

  # every line of the power session must be read
  set power [dict create]
  set counts [dict create]
  set opensta [dict create]
  set propagated [dict create]
  set structure {}
  set chains [dict create]
  set always_on [dict create]
  set number {[-+]?[0-9]+\.[0-9]+(?:e[-+][0-9]+)?}
  set structure_line {^(always_on \w+ \d+ \d+|delay_cells \w+ \d+|dummy_cells \w+ \d+|chain \w+ \d+ \d+ \S+ \S+|chain_master \w+ \d+ \w+ \d+)$}
  foreach line [read_results $work/typical.txt] {
    if {[regexp "^power (full|idle) (\\w+) (\\d+) ($number) ($number) ($number) ($number)$" $line -> window key count internal switching leakage total]} {
      dict set power $window $key [list $internal $switching $leakage $total]
      dict set counts $key $count
    } elseif {[regexp "^opensta (full|idle) ($number) ($number) ($number) ($number)$" $line -> window sequential combinational clock macro]} {
      dict set opensta $window [list $sequential $combinational $clock $macro]
    } elseif {[regexp "^propagated (full|idle) ($number) ($number) ($number) ($number)$" $line -> window sequential combinational clock macro]} {
      dict set propagated $window [list $sequential $combinational $clock $macro]
    } elseif {[regexp $structure_line $line]} {
      lappend structure $line
      if {[regexp {^chain (\w+) (\d+) (\d+)} $line -> clock index length]} {
        dict set chains "$clock $index" $length
      } elseif {[regexp {^always_on (\w+) (\d+) (\d+)$} $line -> clock buffers large]} {
        dict set always_on $clock [list $buffers $large]
      }
    } else {
      error "$work/typical.txt: unread line '$line'"
    }
  }
  foreach clock $clocks {
    if {![dict exists $always_on $clock]} {
      error "$work/typical.txt: no always_on line for $clock"
    }
  }
  set timing {}
  set chain_slow [dict create]
  foreach side {slow fast} {
    set side_lines {}
    foreach line [read_results $work/$side.txt] {
      if {[regexp $structure_line $line]} {
        continue
      }
      if {![regexp "^(chain_delay $side \\w+ \\d+ (max|min) $number|insertion $side \\w+ \\d+ $number $number $number|reference $side \\S+ \\w+|slack $side \\w+ \\w+ (none|$number $number \\S+ \\S+))$" $line]} {
        error "$work/$side.txt: unread line '$line'"
      }
      lappend side_lines $line
      if {$side eq "slow" && [regexp "^chain_delay slow (\\w+) (\\d+) max ($number)$" $line -> clock index delay]} {
        dict set chain_slow "$clock $index" $delay
      }
    }
    set found [lmap line $side_lines {lindex $line 0}]
    foreach {kind expected} [list chain_delay [expr {2 * [dict size $chains]}] slack 17] {
      if {[llength [lsearch -all -exact $found $kind]] != $expected} {
        error "$work/$side.txt: [llength [lsearch -all -exact $found $kind]] $kind lines, expected $expected"
      }
    }
    lappend timing {*}$side_lines
  }

  set known [concat [lmap {letter key title} $rows {set key}] sram]
  foreach window {full idle} {
    foreach key [dict keys [dict get $power $window]] {
      if {$key ni $known} {
        error "group $key of the $window window has no row"
      }
    }
  }

  # this build's figures, in mW
  set check(full) $::env(POWER_GROUPS_CHECK_FULL_MW)
  set check(idle) $::env(POWER_GROUPS_CHECK_IDLE_MW)
  set sums {full 0.0 idle 0.0}
  set this [dict create]
  foreach window {full idle} {
    lassign [dict get $opensta $window] sequential combinational clock
    set opensta_mw($window) [expr {($sequential + $combinational + $clock) * 1e3}]
  }
  foreach {letter key title} $rows {
    set figures {}
    foreach window {full idle} {
      set total 0.0
      if {[dict exists $power $window $key]} {
        set total [expr {[lindex [dict get $power $window $key] 3] * 1e3}]
      }
      dict set sums $window [expr {[dict get $sums $window] + $total}]
      lappend figures $total
    }
    dict set this $key [list [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}] {*}$figures]
  }
  set sram [list [dict get $counts sram] [expr {[lindex [dict get $power full sram] 3] * 1e3}] \
    [expr {[lindex [dict get $power idle sram] 3] * 1e3}]]

  set definitions {
    chain "run of single-load buffers from the clock port up to the first buffer that fans out"
    trunk "always-on buffer outside the chain whose cone holds clock gates and ungated flip-flops"
    regs "always-on buffer outside the chain whose cone holds ungated flip-flops or SRAM clock pins only"
    branch "always-on buffer outside the chain whose cone holds clock gates only"
    delay "tree builder's delay buffer (delaybuf_*) on an always-on net outside the chain"
    gated "buffer below a clock gate"
    dummy "buffer without a load, counted with the buffer or gate that drives it"
  }

  # root chains: cells, and the longest run's late delay at slow
  proc chain_line {clock runs cells delay} {
    if {$runs == 0} {
      return "$clock root chain: none"
    }
    set noun [expr {$cells == 1 ? "cell" : "cells"}]
    if {$runs == 1} {
      return [format "%s root chain: %d %s, %.3f ns slow" $clock $cells $noun $delay]
    }
    return [format "%s root chain: %d runs, %d %s, longest %.3f ns slow" $clock $runs $cells $noun $delay]
  }
  foreach clock $clocks {
    set runs 0
    set chain_cells 0
    set longest 0.0
    dict for {key length} $chains {
      if {[lindex $key 0] eq $clock} {
        incr runs
        incr chain_cells $length
        set longest [expr {max($longest, [dict get $chain_slow $key])}]
      }
    }
    set root_chain($clock) [list $runs $chain_cells $longest]
  }

  # record of this build, for a later build to compare with
  set record [open $work/record.txt w]
  set label [expr {[info exists ::env(POWER_GROUPS_LABEL)] ? $::env(POWER_GROUPS_LABEL) : "this build"}]
  puts $record "generated by scripts/power_groups.sh (summary of scripts/power_groups.tcl) from $label"
  dict for {kind text} $definitions {
    puts $record "definition $kind $text"
  }
  foreach {letter key title} $rows {
    puts $record [format "group %s %d %.6f %.6f" $key {*}[dict get $this $key]]
  }
  puts $record [format "sram %d %.6f %.6f" {*}$sram]
  puts $record [format "total groups %.6f %.6f" [dict get $sums full] [dict get $sums idle]]
  puts $record [format "total opensta %.6f %.6f" $opensta_mw(full) $opensta_mw(idle)]
  puts $record [format "total check %.3f %.3f" $check(full) $check(idle)]
  foreach clock $clocks {
    puts $record [format "root_chain %s %d %d %.4f" $clock {*}$root_chain($clock)]
    puts $record "always_on $clock [dict get $always_on $clock]"
  }
  close $record

  # the record of the earlier release, which must be read in full
  set baseline_file $::env(POWER_GROUPS_BASELINE)
  set baseline [dict create]
  set baseline_error ""
  if {![file exists $baseline_file]} {
    set baseline_error "missing record $baseline_file"
  } else {
    set lines [read_results $baseline_file]
    if {![regexp {^generated by .* from (.+)$} [lindex $lines 0] -> baseline_label]} {
      set baseline_error "$baseline_file: first line '[lindex $lines 0]' does not say what generated it"
    }
    foreach line [lrange $lines 1 end] {
      if {[regexp "^group (\\w+) (\\d+) ($number) ($number)$" $line -> key count full idle] && $key in $known} {
        dict set baseline group $key [list $count $full $idle]
      } elseif {[regexp "^sram (\\d+) ($number) ($number)$" $line -> count full idle]} {
        dict set baseline sram [list $count $full $idle]
      } elseif {[regexp "^total (groups|opensta|check) ($number) ($number)$" $line -> kind full idle]} {
        dict set baseline total $kind [list $full $idle]
      } elseif {[regexp "^root_chain (\\w+) (\\d+) (\\d+) ($number)$" $line -> clock runs cells delay] && $clock in $clocks} {
        dict set baseline root_chain $clock [list $runs $cells $delay]
      } elseif {[regexp {^always_on (\w+) (\d+) (\d+)$} $line -> clock buffers large] && $clock in $clocks} {
        dict set baseline always_on $clock [list $buffers $large]
      } elseif {[regexp {^definition \w+ .+$} $line]} {
      } elseif {$baseline_error eq ""} {
        set baseline_error "$baseline_file: unread line '$line'"
      }
    }
    foreach entry [concat [lmap {letter key title} $rows {list group $key}] {sram {total groups} {total check}} \
        [lmap clock $clocks {list root_chain $clock}] [lmap clock $clocks {list always_on $clock}]] {
      if {$baseline_error eq "" && ![dict exists $baseline {*}$entry]} {
        set baseline_error "$baseline_file: no line for $entry"
      }
    }
  }
  if {$baseline_error ne ""} {
    set baseline_label "no record"
  }

  # both builds side by side
  proc columns {figures} {
    if {![llength $figures]} {
      return [format "%6s %9s %9s" - - -]
    }
    return [format "%6d %9.4f %9.4f" {*}$figures]
  }
  proc totals {figures} {
    if {![llength $figures]} {
      return [format "%6s %9s %9s" "" - -]
    }
    return [format "%6s %9.4f %9.4f" "" {*}$figures]
  }
  proc baseline_entry {args} {
    global baseline
    return [expr {[dict exists $baseline {*}$args] ? [dict get $baseline {*}$args] : {}}]
  }
  puts "left columns: $baseline_label"
  puts "right columns: $label"
  puts [format "%-2s %-48s  %6s %9s %9s  %6s %9s %9s %7s" "" group cells "full mW" "idle mW" cells "full mW" "idle mW" "share"]
  foreach {letter key title} $rows {
    set figures [dict get $this $key]
    set share [expr {100.0 * [lindex $figures 2] / $opensta_mw(idle)}]
    puts [format "%-2s %-48s  %s  %s %6.2f%%" $letter $title [columns [baseline_entry group $key]] [columns $figures] $share]
  }
  puts [format "%-2s %-48s  %s  %s" "" "sum of the groups" [totals [baseline_entry total groups]] \
    [totals [list [dict get $sums full] [dict get $sums idle]]]]
  puts [format "%-2s %-48s  %s  %s" "" "OpenSTA, sequential + combinational + clock" [totals [baseline_entry total opensta]] \
    [totals [list $opensta_mw(full) $opensta_mw(idle)]]]
  puts [format "%-2s %-48s  %s  %s" "" "idle power check, standard cells" [totals [baseline_entry total check]] \
    [totals [list $check(full) $check(idle)]]]
  puts [format "%-2s %-48s  %s  %s" "" "SRAM macros, apart" [columns [baseline_entry sram]] [columns $sram]]
  foreach window {full idle} {
    lassign [dict get $propagated $window] sequential combinational clock
    puts [format "%s: with propagated clock slews %.4f mW, clock network %.4f mW (not the check's basis)" \
      $window [expr {($sequential + $combinational + $clock) * 1e3}] [expr {$clock * 1e3}]]
  }
  puts [format "ratio of idle to full load %.4f" [expr {[dict get $sums idle] / [dict get $sums full]}]]
  puts ""
  foreach clock $clocks {
    lassign [dict get $always_on $clock] buffers large
    puts [chain_line $clock {*}$root_chain($clock)]
    puts "$clock always-on sg13g2_buf_16: $large of $buffers always-on buffers"
  }
  if {$baseline_error eq ""} {
    foreach clock $clocks {
      lassign [dict get $baseline always_on $clock] buffers large
      puts "$baseline_label: [chain_line $clock {*}[dict get $baseline root_chain $clock]]"
      puts "$baseline_label: $clock always-on sg13g2_buf_16: $large of $buffers always-on buffers"
    }
  }
  puts ""
  puts [join $structure \n]
  puts [join $timing \n]
  puts ""

  foreach window {full idle} {
    set sum [dict get $sums $window]
    if {abs($sum - $opensta_mw($window)) > $tolerance * $opensta_mw($window)} {
      puts [format "%s: groups add up to %.6f mW, OpenSTA's total is %.6f mW" $window $sum $opensta_mw($window)]
      set failed 1
    }
    if {abs($sum - $check($window)) > $check_tolerance_mw} {
      puts [format "%s: groups add up to %.4f mW, the idle power check reported %.3f mW" $window $sum $check($window)]
      set failed 1
    }
  }
  if {$baseline_error ne ""} {
    puts $baseline_error
    set failed 1
  }
  if {$failed} {
    puts "power groups: FAIL"
    exit 1
  }
  puts "power groups: PASS, groups add up to the totals within [expr {$tolerance * 100}]% of OpenSTA's and $check_tolerance_mw mW of the check's, beside $baseline_label"
  exit 0
}

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

# corner
# The typical corner is loaded as the idle power check loads it (kit Liberty,
# nominal parasitics, clocks as the constraints leave them), so that its totals
# are the check's. The slow and fast corners are loaded as the flow times them.
switch $corner {
  typical {
    set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    set macro_corner typ_1p20V_25C
  }
  slow {
    set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    set macro_corner slow_1p08V_125C
  }
  fast {
    set cell_lib $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    set macro_corner fast_1p32V_m55C
  }
  default {
    error "unknown corner $corner"
  }
}
read_liberty $cell_lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
}

# design and parasitics
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_verilog $::env(POWER_GROUPS_NETLIST)
link_design tamegan_acq
if {$corner ne "typical"} {
  set ::clock_tree_built 1
}
read_sdc $::env(POWER_GROUPS_SDC)
read_spef $::env(POWER_GROUPS_SPEF)
set block [ord::get_db_block]
set results [open $work/$corner.txt w]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc loads_of {net} {
  if {$net eq ""} {
    return {}
  }
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  return [expr {[$inst findITerm GCLK] ne "NULL"}]
}

# The root chain of a tree is the run of single-load buffers from the port
# up to the first buffer that fans out. A run that ends at a gate or a sink
# is the whole branch to it, not a chain, and so is a run of the flow's own
# spine repeaters (clk_spine_*, ctl_clk_spine_*), which are trunk.
proc chain_from {iterm} {
  set run {}
  set inst [$iterm getInst]
  while {[is_buffer $inst]} {
    if {[regexp {^(ctl_)?clk_spine_} [$inst getName]]} {
      return {}
    }
    set loads [loads_of [output_net $inst]]
    if {[llength $loads] != 1} {
      return $run
    }
    lappend run $inst
    set inst [[lindex $loads 0] getInst]
  }
  return {}
}

# kinds of sink below an always-on buffer, through buffers only: gate for a
# clock gate, flop for an ungated flip-flop or SRAM clock pin
proc cone {inst} {
  global cones
  set name [$inst getName]
  if {[info exists cones($name)]} {
    return $cones($name)
  }
  set kinds {}
  foreach iterm [loads_of [output_net $inst]] {
    set load [$iterm getInst]
    if {[is_gate $load]} {
      lappend kinds gate
    } elseif {[is_buffer $load]} {
      lappend kinds {*}[cone $load]
    } elseif {[[$load getMaster] isBlock] || [[$iterm getMTerm] getName] eq "CLK"} {
      lappend kinds flop
    }
  }
  set cones($name) [lsort -unique $kinds]
  return $cones($name)
}

proc always_on_group {inst clock driver} {
  set kinds [cone $inst]
  if {[string match delaybuf_* [$inst getName]]} {
    return delay_$clock
  } elseif {"gate" in $kinds && "flop" in $kinds} {
    return trunk_$clock
  } elseif {"gate" in $kinds} {
    return branch_$clock
  } elseif {"flop" in $kinds} {
    return regs_$clock
  }
  return $driver
}

# Every cell on a clock net gets a group by what it drives, and every sink
# is kept by kind. An always-on buffer outside the chain is trunk when its
# cone holds both gates and ungated flip-flops, regs when it holds only
# flip-flops and branch when it holds only gates. The tree builder's delay
# buffers (delaybuf_*) on always-on nets get a group of their own. A dummy
# load, with no load of its own, goes with the buffer or gate that drives it.
proc classify {net clock gate driver} {
  global group sinks dummies visited
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set name [$inst getName]
    set pin $name/[[$iterm getMTerm] getName]
    if {[is_gate $inst]} {
      set group($name) gate_$clock
      dict lappend sinks gate_$clock $pin
      classify [output_net $inst] $clock $name gated_$clock
    } elseif {[is_buffer $inst]} {
      if {[info exists visited($name)]} {
        continue
      }
      set visited($name) 1
      # chain cells have their group already
      if {![info exists group($name)]} {
        set group($name) [expr {$gate ne "" ? "gated_$clock" : [always_on_group $inst $clock $driver]}]
      }
      if {![llength [loads_of [output_net $inst]]]} {
        dict incr dummies $group($name)
      }
      classify [output_net $inst] $clock $gate $group($name)
    } elseif {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      set group($name) diode_$clock
    } elseif {[[$inst getMaster] isBlock]} {
      dict lappend sinks sram_$clock $pin
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm Q] ne "NULL"} {
      set kind [expr {$gate eq "" ? "ungated" : "gated"}]
      set group($name) flop_${clock}_$kind
      dict lappend sinks flop_${clock}_$kind $pin
    } else {
      error "unexpected load $pin on clock net [$net getName]"
    }
  }
}

set sinks [dict create]
set dummies [dict create]
set chains [dict create]
foreach clock $clocks {
  set root [[$block findBTerm $clock] getNet]
  set index 0
  foreach iterm [loads_of $root] {
    set chain [chain_from $iterm]
    if {![llength $chain]} {
      continue
    }
    dict set chains "$clock $index" $chain
    foreach inst $chain {
      set group([$inst getName]) chain_$clock
    }
    incr index
  }
  classify $root $clock "" trunk_$clock
}

# delay buffers and sg13g2_buf_16 on the always-on part of each tree
set always_on_groups {chain trunk regs branch delay}
foreach clock $clocks {
  set buffers($clock) 0
  set large($clock) 0
  set delay_buffers($clock) 0
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists group($name)]} {
    if {[string match delaybuf_* $name]} {
      error "delay buffer $name is on no clock tree"
    }
    continue
  }
  if {![regexp {^([a-z]+)_(clk|ctl_clk)$} $group($name) -> kind clock]} {
    continue
  }
  incr delay_buffers($clock) [string match delaybuf_* $name]
  if {$kind in $always_on_groups} {
    incr buffers($clock)
    incr large($clock) [expr {[[$inst getMaster] getName] eq "sg13g2_buf_16"}]
  }
}
foreach clock $clocks {
  puts $results "always_on $clock $buffers($clock) $large($clock)"
  puts $results "delay_cells $clock $delay_buffers($clock)"
}
dict for {key count} $dummies {
  puts $results "dummy_cells $key $count"
}

# chain cells by master
dict for {key chain} $chains {
  set masters [dict create]
  foreach inst $chain {
    dict incr masters [[$inst getMaster] getName]
  }
  puts $results "chain $key [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
  dict for {master count} $masters {
    puts $results "chain_master $key $master $count"
  }
}

proc sta_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no pin $name"
  }
  return $pin
}

if {$corner eq "typical"} {
  set scene [sta::cmd_scene]
  set flop_pins {D SCD SCE RESET_B Q}

  proc add {key field value} {
    upvar sums sums
    if {![dict exists $sums $key,$field]} {
      dict set sums $key,$field 0.0
    }
    dict set sums $key,$field [expr {[dict get $sums $key,$field] + $value}]
  }

  proc window_power {window saif_file} {
    global block group results scene flop_pins
    set stream [open $saif_file]
    set entries 0
    while {[gets $stream line] >= 0} {
      if {[regexp {^\(\S+ \(T0 \d+\) \(T1 \d+\) \(TC \d+\)\)$} $line]} {
        incr entries
      }
    }
    close $stream
    sta::redirect_string_begin
    read_saif -scope tamegan_acq $saif_file
    report_activity_annotation
    set annotation [sta::redirect_string_end]
    if {![regexp {saif\s+(\d+)} $annotation -> annotated] || $annotated != $entries} {
      error "$saif_file: $entries pin lines, but OpenSTA annotated [expr {[info exists annotated] ? $annotated : 0}]"
    }
    puts "$window: $annotated pin activities from $saif_file"

    # every cell, by group
    set sums [dict create]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[[$inst getMaster] isBlock]} {
        set key sram
      } elseif {[info exists group($name)]} {
        set key $group($name)
      } else {
        set key other
      }
      set power [sta::instance_power [sta::find_instance $name] $scene]
      if {[string match flop_* $key]} {
        set flop_power($name) $power
      }
      dict incr sums $key,count
      foreach field {internal switching leakage total} value $power {
        add $key $field $value
      }
    }

    # The clock pin's share of a flop is its internal power with every other
    # pin held still at its own duty, which leaves the CLK pin's internal power.
    # The net that drives CLK is counted at its driver, a tree buffer or gate.
    # Duties are all read before the first change, since each change makes
    # OpenSTA propagate its activities again.
    set held {}
    foreach name [array names flop_power] {
      foreach pin $flop_pins {
        set sta_pin [sta::find_pin $name/$pin]
        if {$sta_pin ne "NULL" && $sta_pin ne ""} {
          lappend held $sta_pin [lindex [get_property $sta_pin activity] 1]
        }
      }
    }
    foreach {sta_pin duty} $held {
      sta::set_power_pin_activity $sta_pin 0.0 $duty
    }
    foreach name [array names flop_power] {
      set clock_internal [lindex [sta::instance_power [sta::find_instance $name] $scene] 0]
      set key $group($name)
      lassign $flop_power($name) internal switching leakage total
      add $key clock $clock_internal
      add flop_rest internal [expr {$internal - $clock_internal}]
      add flop_rest switching $switching
      add flop_rest leakage $leakage
      add flop_rest total [expr {$total - $clock_internal}]
      dict incr sums flop_rest,count
    }
    foreach {sta_pin duty} $held {
      sta::unset_power_pin_activity $sta_pin
    }

    set keys [lsort -unique [lmap entry [dict keys $sums] {lindex [split $entry ,] 0}]]
    foreach key $keys {
      if {[string match flop_*gated $key]} {
        set figures [list [dict get $sums $key,clock] 0.0 0.0 [dict get $sums $key,clock]]
      } else {
        set figures [lmap field {internal switching leakage total} {dict get $sums $key,$field}]
      }
      puts $results [format "power %s %s %d %.6e %.6e %.6e %.6e" $window $key [dict get $sums $key,count] {*}$figures]
    }

    # OpenSTA's own groups, from the same annotation
    read_saif -scope tamegan_acq $saif_file
    set design [sta::design_power $scene]
    puts $results [format "opensta %s %.6e %.6e %.6e %.6e" $window [lindex $design 7] [lindex $design 11] [lindex $design 15] [lindex $design 19]]
  }

  window_power full $::env(POWER_GROUPS_FULL_SAIF)
  window_power idle $::env(POWER_GROUPS_IDLE_SAIF)

  # The check takes the clocks as ideal, so every clock pin sees a zero slew.
  # The same windows with the tree's own slews, for comparison only.
  set_propagated_clock [all_clocks]
  foreach window {full idle} saif_file [list $::env(POWER_GROUPS_FULL_SAIF) $::env(POWER_GROUPS_IDLE_SAIF)] {
    read_saif -scope tamegan_acq $saif_file
    set design [sta::design_power $scene]
    puts $results [format "propagated %s %.6e %.6e %.6e %.6e" $window [lindex $design 7] [lindex $design 11] [lindex $design 15] [lindex $design 19]]
  }
} else {
  set side [expr {$corner eq "slow" ? "max" : "min"}]

  # chain delay, from the first buffer's input to the input of the buffer it feeds
  set chain_delay [dict create]
  dict for {key chain} $chains {
    set first [sta_pin [[lindex $chain 0] getName]/A]
    set next [[lindex [loads_of [output_net [lindex $chain end]]] 0] getInst]
    set last [sta_pin [$next getName]/A]
    foreach edge {max min} {
      set delay [expr {[get_property $last arrival_${edge}_rise] - [get_property $first arrival_${edge}_rise]}]
      dict set chain_delay $key $edge $delay
      puts $results [format "chain_delay %s %s %s %.4f" $corner $key $edge $delay]
    }
  }

  # sinks below each chain, through buffers and gates
  proc sink_pins {net} {
    set pins {}
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[is_gate $inst]} {
        lappend pins [$inst getName]/CLK {*}[sink_pins [output_net $inst]]
      } elseif {[is_buffer $inst]} {
        lappend pins {*}[sink_pins [output_net $inst]]
      } else {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
    return $pins
  }
  set behind [dict create]
  dict for {key chain} $chains {
    foreach pin [sink_pins [output_net [lindex $chain end]]] {
      set below($pin) 1
    }
    dict for {kind pins} $sinks {
      if {[llength $pins] && [llength [lmap pin $pins {expr {[info exists below($pin)] ? [continue] : $pin}}]] == 0} {
        dict set behind $kind $key
      }
    }
    array unset below
  }

  # port budgets refer to the register that the constraints picked for each clock
  set references [dict create]
  foreach entry [array names ::clock_arrival::chosen] {
    dict set references [lindex [split $entry ,] 0] [sta::get_full_name $::clock_arrival::chosen($entry)]
  }
  dict set sinks port_reference [dict values $references]

  # insertion delay of each kind of sink, late at slow and early at fast
  dict for {kind pins} $sinks {
    set times [lsort -real [lmap pin $pins {get_property [sta_pin $pin] arrival_${side}_rise}]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $results [format "insertion %s %s %d %.4f %.4f %.4f" $corner $kind [llength $times] [lindex $times 0] $mean [lindex $times end]]
  }
  set plain {"\\" ""}
  dict for {clock pin} $references {
    set kind ""
    dict for {name pins} $sinks {
      if {$name ne "port_reference" && [string map $plain $pin] in [lmap entry $pins {string map $plain $entry}]} {
        set kind $name
      }
    }
    if {$kind eq ""} {
      error "reference pin $pin of $clock is no sink of its tree"
    }
    puts $results "reference $corner $pin $kind"
    if {[dict exists $behind $kind]} {
      dict set behind port_$clock [dict get $behind $kind]
    }
  }

  # worst path between kinds of sink, setup at slow and hold at fast, and an
  # estimate of it without the chains: a sink behind a chain would see its
  # clock earlier by the chain's delay, late for a launch, early for a capture
  proc instances {kind} {
    global sinks
    return [get_cells [lsort -unique [lmap pin [dict get $sinks $kind] {file dirname $pin}]]]
  }
  proc shift {kind edge} {
    global behind chain_delay
    if {![dict exists $behind $kind]} {
      return 0.0
    }
    return [dict get $chain_delay [dict get $behind $kind] $edge]
  }
  set ports(input_sample) [get_ports {smp_data* smp_valid}]
  set ports(input_register) [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
  set ports(output_register) [get_ports {reg_ack reg_rdata* irq_done}]
  set port_clock {input_sample clk input_register ctl_clk output_register ctl_clk}
  set pairs {
    flop_clk_ungated flop_clk_gated
    flop_clk_gated flop_clk_ungated
    flop_clk_ungated sram_clk
    sram_clk flop_clk_ungated
    flop_clk_ungated gate_clk
    flop_clk_ungated flop_clk_ungated
    flop_clk_gated flop_clk_gated
    flop_ctl_clk_ungated flop_ctl_clk_gated
    flop_ctl_clk_gated flop_ctl_clk_ungated
    flop_ctl_clk_ungated gate_ctl_clk
    flop_ctl_clk_ungated flop_ctl_clk_ungated
    input_sample flop_clk_ungated
    input_sample flop_clk_gated
    input_register flop_ctl_clk_ungated
    input_register flop_ctl_clk_gated
    flop_ctl_clk_ungated output_register
    flop_ctl_clk_gated output_register
  }
  foreach {from to} $pairs {
    set ends {}
    set moved {}
    foreach {option kind} [list -from $from -to $to] {
      if {[info exists ports($kind)]} {
        lappend ends $option $ports($kind)
        lappend moved port_[dict get $port_clock $kind]
      } elseif {[dict exists $sinks $kind]} {
        lappend ends $option [instances $kind]
        lappend moved $kind
      }
    }
    if {[llength $ends] == 4} {
      set path_ends [sta::find_timing_paths {*}$ends -path_delay $side -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
    } else {
      set path_ends {}
    }
    if {![llength $path_ends]} {
      puts $results "slack $corner $from $to none"
      continue
    }
    set worst ""
    foreach path_end $path_ends {
      set slack [get_property $path_end slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
      }
    }
    lassign $moved launch capture
    set slack [lindex $worst 0]
    if {[dict exists $behind $launch] && [dict exists $behind $capture]
        && [dict get $behind $launch] eq [dict get $behind $capture]} {
      set estimate $slack
    } elseif {$side eq "max"} {
      set estimate [expr {$slack + [shift $launch max] - [shift $capture min]}]
    } else {
      set estimate [expr {$slack - [shift $launch min] + [shift $capture max]}]
    }
    puts $results [format "slack %s %s %s %.4f %.4f %s %s" $corner $from $to $slack $estimate {*}[lrange $worst 1 2]]
  }
}

close $results
puts "power groups $corner: done"
