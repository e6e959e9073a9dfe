set corner $::env(POWER_GROUPS_CORNER)
set work $::env(POWER_GROUPS_WORK)

# summary of the three sessions, run in tclsh
if {$corner eq "summary"} {
  set tolerance 1e-4
  set check_tolerance_mw 0.001
  set failed 0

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
  set dummies [dict create]
  set structure {}
  set number {[-+]?[0-9]+\.[0-9]+(?:e[-+][0-9]+)?}
  foreach line [read_results $work/typical.txt] {
    if {[regexp "^power (full|idle) (\\w+) (\\d+) ($number) ($number) ($number) ($number)$" $line -> window key count internal switching leakage total]} {
      dict set power $window $key [list $internal $switching $leakage $total]
      dict set counts $key $count
    } elseif {[regexp "^opensta (full|idle) ($number) ($number) ($number) ($number)$" $line -> window sequential combinational clock macro]} {
      dict set opensta $window [list $sequential $combinational $clock $macro]
    } elseif {[regexp "^propagated (full|idle) ($number) ($number) ($number) ($number)$" $line -> window sequential combinational clock macro]} {
      dict set propagated $window [list $sequential $combinational $clock $macro]
    } elseif {[regexp {^dummy_cells (\w+) (\d+)$} $line -> key count]} {
      dict set dummies $key $count
    } elseif {[regexp {^(gated_chain_cells \d+|chain_cells \w+ \w+ \d+|chain_ends \w+ \S+ \S+|delay_cells \w+ \d+)$} $line]} {
      lappend structure $line
    } else {
      error "$work/typical.txt: unread line '$line'"
    }
  }
  set timing {}
  foreach side {slow fast} {
    foreach line [read_results $work/$side.txt] {
      if {![regexp "^(gated_chain_cells \\d+|dummy_cells \\w+ \\d+|chain_cells \\w+ \\w+ \\d+|chain_ends \\w+ \\S+ \\S+|delay_cells \\w+ \\d+|chain_delay $side \\w+ (max|min) $number|insertion $side \\w+ \\d+ $number $number $number|reference $side \\S+ \\w+|slack $side \\w+ \\w+ (none|$number $number \\S+ \\S+))$" $line]} {
        error "$work/$side.txt: unread line '$line'"
      }
      lappend timing $line
    }
    set found [lmap line $timing {expr {[string match "* $side *" $line] ? [lindex $line 0] : [continue]}}]
    foreach {kind expected} {chain_delay 4 slack 17} {
      if {[llength [lsearch -all -exact $found $kind]] != $expected} {
        error "$work/$side.txt: [llength [lsearch -all -exact $found $kind]] $kind lines, expected $expected"
      }
    }
  }

  set rows {
    a chain_clk "clk, chain ahead of the ungated register tree"
    a chain_ctl_clk "ctl_clk, chain ahead of the ungated register tree"
    b tree_clk_regs "clk, ungated register tree below the chain"
    b delay_clk "clk, delay buffers on the branches to the gates"
    b tree_clk_ahead "clk, other buffers ahead of the gates"
    c tree_clk_gated "clk, trees below the gates"
    d tree_ctl_clk_regs "ctl_clk, ungated register tree below the chain"
    d tree_ctl_clk_ahead "ctl_clk, branch to the gate"
    d tree_ctl_clk_gated "ctl_clk, tree below the gate"
    e gate_clk "clk, clock gates"
    e gate_ctl_clk "ctl_clk, clock gate"
    - diode_clk "clk, antenna diodes on clock nets"
    - diode_ctl_clk "ctl_clk, antenna diodes on clock nets"
    f flop_clk_ungated "clk, ungated flip-flop clock pins"
    f flop_clk_gated "clk, gated flip-flop clock pins"
    f flop_ctl_clk_ungated "ctl_clk, ungated flip-flop clock pins"
    f flop_ctl_clk_gated "ctl_clk, gated flip-flop clock pins"
    g flop_rest "flip-flops, data pins, outputs and leakage"
    g other "other cells"
  }
  set known [concat [lmap {letter key title} $rows {set key}] sram]
  foreach window {full idle} {
    foreach key [dict keys [dict get $power $window]] {
      if {$key ni $known} {
        error "group $key of the $window window has no row"
      }
    }
  }

  puts [format "%-3s %-50s %6s %6s  %9s %9s  %9s %9s" "" group cells dummy "full mW" "share" "idle mW" "share"]
  set sums {full 0.0 idle 0.0}
  set check(full) $::env(POWER_GROUPS_CHECK_FULL_MW)
  set check(idle) $::env(POWER_GROUPS_CHECK_IDLE_MW)
  foreach window {full idle} {
    lassign [dict get $opensta $window] sequential combinational clock
    set cells($window) [expr {($sequential + $combinational + $clock) * 1e3}]
  }
  foreach {letter key title} $rows {
    set figures {}
    foreach window {full idle} {
      set total 0.0
      if {[dict exists $power $window $key]} {
        set total [expr {[lindex [dict get $power $window $key] 3] * 1e3}]
      }
      dict set sums $window [expr {[dict get $sums $window] + $total}]
      lappend figures $total [expr {100.0 * $total / $cells($window)}]
    }
    set count [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
    set dummy [expr {[dict exists $dummies $key] ? [dict get $dummies $key] : 0}]
    puts [format "%-3s %-50s %6d %6d  %9.4f %8.2f%%  %9.4f %8.2f%%" $letter $title $count $dummy {*}$figures]
  }
  puts [format "%-3s %-64s  %9.4f %9s  %9.4f" "" "sum of the groups" [dict get $sums full] "" [dict get $sums idle]]
  puts [format "%-3s %-64s  %9.4f %9s  %9.4f" "" "OpenSTA, sequential + combinational + clock" $cells(full) "" $cells(idle)]
  puts [format "%-3s %-64s  %9.3f %9s  %9.3f" "" "idle power check, standard cells" $check(full) "" $check(idle)]
  puts [format "%-3s %-50s %6d %6s  %9.4f %9s  %9.4f" "" "SRAM macros, apart" [dict get $counts sram] "" \
    [expr {[lindex [dict get $power full sram] 3] * 1e3}] "" [expr {[lindex [dict get $power idle sram] 3] * 1e3}]]
  foreach window {full idle} {
    lassign [dict get $propagated $window] sequential combinational clock
    puts [format "%s: with propagated clock slews %.4f mW, clock network %.4f mW (not the check's basis)" \
      $window [expr {($sequential + $combinational + $clock) * 1e3}] [expr {$clock * 1e3}]]
  }
  puts [format "ratio of idle to full load %.4f" [expr {[dict get $sums idle] / [dict get $sums full]}]]
  puts ""
  puts [join $structure \n]
  foreach line $timing {
    if {![string match "*_cells*" $line] && ![string match "chain_ends*" $line]} {
      puts $line
    }
  }
  puts ""

  foreach window {full idle} {
    set sum [dict get $sums $window]
    if {abs($sum - $cells($window)) > $tolerance * $cells($window)} {
      puts [format "%s: groups add up to %.6f mW, OpenSTA's total is %.6f mW" $window $sum $cells($window)]
      set failed 1
    }
    if {abs($sum - $check($window)) > $check_tolerance_mw} {
      puts [format "%s: groups add up to %.4f mW, the idle power check reported %.3f mW" $window $sum $check($window)]
      set failed 1
    }
  }
  if {$failed} {
    puts "power groups: FAIL"
    exit 1
  }
  puts "power groups: PASS, groups add up to the totals within [expr {$tolerance * 100}]% of OpenSTA's and $check_tolerance_mw mW of the check's"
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

# The balancing chain of a tree is the run of single-load buffers from its
# root net up to the first buffer that fans out. A run that ends at a gate or
# a sink is the whole branch to it, not a chain.
proc chain_from {iterm} {
  set run {}
  set inst [$iterm getInst]
  while {[is_buffer $inst]} {
    set loads [loads_of [output_net $inst]]
    if {[llength $loads] != 1} {
      return $run
    }
    lappend run $inst
    set inst [[lindex $loads 0] getInst]
  }
  return {}
}

# Every cell on a clock net gets a group, and every sink is kept by kind.
# Part is regs below a chain, ahead between the root and the gates, or gated.
# The tree builder names its latency buffers delaybuf_*, and those ahead of
# the gates get a group of their own.
proc classify {net clock part} {
  global group sinks dummies
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set name [$inst getName]
    set pin $name/[[$iterm getMTerm] getName]
    if {[is_gate $inst]} {
      set group($name) gate_$clock
      dict lappend sinks gate_$clock $pin
      classify [output_net $inst] $clock gated
    } elseif {[is_buffer $inst]} {
      if {[info exists group($name)]} {
        continue
      }
      if {![llength [loads_of [output_net $inst]]]} {
        dict incr dummies tree_${clock}_$part
      }
      if {[string match delaybuf_* $name]} {
        if {$part ne "ahead"} {
          error "delay buffer $name in the $part part of the $clock tree"
        }
        set group($name) delay_$clock
      } else {
        set group($name) tree_${clock}_$part
      }
      classify [output_net $inst] $clock $part
    } elseif {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      set group($name) diode_$clock
    } elseif {[[$inst getMaster] isBlock]} {
      dict lappend sinks sram_$clock $pin
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm Q] ne "NULL"} {
      set kind [expr {$part eq "gated" ? "gated" : "ungated"}]
      set group($name) flop_${clock}_$kind
      dict lappend sinks flop_${clock}_$kind $pin
      if {$part eq "ahead"} {
        error "flip-flop $name hangs on the $clock tree ahead of the gates"
      }
    } else {
      error "unexpected load $pin on clock net [$net getName]"
    }
  }
}

set sinks [dict create]
set dummies [dict create]
set chains [dict create]
foreach clock {clk ctl_clk} {
  set root [[$block findBTerm $clock] getNet]
  foreach iterm [loads_of $root] {
    set chain [chain_from $iterm]
    if {![llength $chain]} {
      continue
    }
    if {[dict exists $chains $clock]} {
      error "$clock has more than one chain at its root"
    }
    dict set chains $clock $chain
    foreach inst $chain {
      set group([$inst getName]) chain_$clock
    }
    classify [output_net [lindex $chain end]] $clock regs
  }
  if {![dict exists $chains $clock]} {
    error "$clock has no balancing chain at its root"
  }
  classify $root $clock ahead
}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]] && ![info exists group([$inst getName])]} {
    error "delay buffer [$inst getName] is on no clock tree"
  }
}

# a gated tree has a chain only where a run of single-load buffers leads from its gate
set gated_chains 0
foreach clock {clk ctl_clk} {
  foreach pin [dict get $sinks gate_$clock] {
    set gate [$block findInst [file dirname $pin]]
    foreach iterm [loads_of [output_net $gate]] {
      incr gated_chains [llength [chain_from $iterm]]
    }
  }
}
puts $results "gated_chain_cells $gated_chains"
dict for {key count} $dummies {
  puts $results "dummy_cells $key $count"
}

# chain cells by master, and how many of them the tree builder named as delay buffers
dict for {clock chain} $chains {
  set masters [dict create]
  set delay_buffers 0
  foreach inst $chain {
    dict incr masters [[$inst getMaster] getName]
    incr delay_buffers [string match delaybuf_* [$inst getName]]
  }
  dict for {master count} $masters {
    puts $results "chain_cells $clock $master $count"
  }
  puts $results "delay_cells $clock $delay_buffers"
  puts $results "chain_ends $clock [[lindex $chain 0] getName] [[lindex $chain end] getName]"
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
  dict for {clock chain} $chains {
    set first [sta_pin [[lindex $chain 0] getName]/A]
    set next [[lindex [loads_of [output_net [lindex $chain end]]] 0] getInst]
    set last [sta_pin [$next getName]/A]
    foreach edge {max min} {
      set delay [expr {[get_property $last arrival_${edge}_rise] - [get_property $first arrival_${edge}_rise]}]
      dict set chain_delay $clock $edge $delay
      puts $results [format "chain_delay %s %s %s %.4f" $corner $clock $edge $delay]
    }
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
  set behind [dict create flop_clk_ungated clk flop_ctl_clk_ungated ctl_clk]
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
      } else {
        lappend ends $option [instances $kind]
        lappend moved $kind
      }
    }
    set path_ends [sta::find_timing_paths {*}$ends -path_delay $side -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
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
