set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set work $::env(IDLE_POWER_WORK)
set macros {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

# typical corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}

# design and parasitics
if {$::env(IDLE_POWER_DATABASE) ne ""} {
  read_db $::env(IDLE_POWER_DATABASE)
  read_sdc $::env(IDLE_POWER_SDC)
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set estimate 1
  set source "database $::env(IDLE_POWER_DATABASE), parasitics estimated from placement"
} else {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
  }
  read_verilog $::env(IDLE_POWER_NETLIST)
  link_design tamegan_acq
  read_sdc $::env(IDLE_POWER_SDC)
  read_spef $::env(IDLE_POWER_SPEF)
  set estimate 0
  set source "netlist $::env(IDLE_POWER_NETLIST), parasitics from $::env(IDLE_POWER_SPEF)"
}
set block [ord::get_db_block]
set clock_period [get_property [get_clocks clk] period]

# the trace holds the netlist's nets, but OpenSTA takes activity only on cell
# pins, so each window is written again as pins. verilator counts T0 from time 0
# and takes every net as 0 until the window opens: the time before the window
# comes off T0, and a net that is 1 at the opening keeps one change too many.
proc load_window {window saif_file start_ns end_ns} {
  global block work clock_period
  set start [expr {$start_ns * 1000}]
  set end [expr {$end_ns * 1000}]
  set escape_brackets [list "\[" "\\\[" "\]" "\\\]"]
  set plain_brackets [list "\\\[" "\[" "\\\]" "\]"]

  set activity [dict create]
  set scope {}
  set duration 0
  set timescale ""
  set stream [open $saif_file]
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\((SAIFILE|NET)$} $line]} {
      lappend scope {}
    } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
      lappend scope $name
    } elseif {$line eq ")"} {
      set scope [lrange $scope 0 end-1]
    } elseif {[regexp {^\(DURATION (\d+)\)$} $line -> value]} {
      set duration $value
    } elseif {[regexp {^\(TIMESCALE (\S+)\)$} $line -> value]} {
      set timescale $value
    } elseif {[join $scope /] eq "/idle_power_tb/u_bench/dut/"} {
      if {![regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$} $line -> net t0 t1 tc]} {
        error "$saif_file: unread line '$line'"
      }
      # bus bits come as name\[3\], escaped names as u_x.name[3]
      if {[string first "\\\[" $net] >= 0} {
        set net [string map $plain_brackets $net]
      } else {
        set net [string map $escape_brackets $net]
      }
      dict set activity $net [list [expr {$t0 - $start}] $t1 $tc]
    }
  }
  close $stream

  if {$timescale ne "1ps"} {
    error "$saif_file: timescale $timescale, expected 1ps"
  }
  if {$duration != $end} {
    error "$saif_file: ends at $duration ps, expected the window end $end ps"
  }
  set clock_changes [lindex [dict get $activity clk] 2]
  set expected [expr {2.0 * ($end_ns - $start_ns) / $clock_period}]
  if {abs($clock_changes - $expected) > 2} {
    error "$saif_file: clk changes $clock_changes times, expected $expected"
  }

  # pins of every cell and port
  set pin_file $work/$window.pins.saif
  set out [open $pin_file w]
  puts $out "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )\n(TIMESCALE 1ps)"
  puts $out "(DURATION [expr {$end - $start}])\n(INSTANCE tamegan_acq\n(NET"
  set untraced {}
  foreach bterm [$block getBTerms] {
    set net [[$bterm getNet] getName]
    if {[dict exists $activity $net]} {
      lassign [dict get $activity $net] t0 t1 tc
      puts $out "([string map $escape_brackets [$bterm getName]] (T0 $t0) (T1 $t1) (TC $tc))"
    }
  }
  puts $out ")"
  set pins 0
  set floating 0
  foreach inst [$block getInsts] {
    set lines {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" && [$iterm isInputSignal]} {
        lappend lines "([string map $escape_brackets [[$iterm getMTerm] getName]] (T0 [expr {$end - $start}]) (T1 0) (TC 0))"
        incr floating
        continue
      }
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {![dict exists $activity [$net getName]]} {
        lappend untraced [$net getName]
        continue
      }
      lassign [dict get $activity [$net getName]] t0 t1 tc
      lappend lines "([string map $escape_brackets [[$iterm getMTerm] getName]] (T0 $t0) (T1 $t1) (TC $tc))"
    }
    if {[llength $lines]} {
      puts $out "(INSTANCE [$inst getName]\n(NET\n[join $lines \n]\n)\n)"
      incr pins [llength $lines]
    }
  }
  puts $out ")\n)"
  close $out
  set untraced [lsort -unique $untraced]
  if {[llength $untraced]} {
    error "$saif_file: [llength $untraced] nets are not in the trace, for example [lrange $untraced 0 4]"
  }

  if {$floating} {
    puts "$window: $floating cell inputs have no net and are taken as static"
  }
  read_saif -scope tamegan_acq $pin_file
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {saif\s+(\d+)} $annotation -> annotated] || $annotated < $pins} {
    error "$pin_file: $pins pins written, but OpenSTA annotated only [expr {[info exists annotated] ? $annotated : 0}]"
  }
  return $activity
}

proc report_window {window} {
  global work
  sta::redirect_string_begin
  report_power
  set report [sta::redirect_string_end]
  set stream [open $work/$window.power.rpt w]
  puts $stream $report
  close $stream

  # totals of sequential, combinational, clock and macro groups, in watts
  set power [sta::design_power [sta::cmd_scene]]
  set cells [expr {[lindex $power 7] + [lindex $power 11] + [lindex $power 15]}]
  return [list $cells [lindex $power 19] [lindex $power 15]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc toggles {net} {
  global idle_activity
  return [expr {$net ne "" && [lindex [dict get $idle_activity [$net getName]] 2] >= 2}]
}

lassign $::env(IDLE_POWER_FULL) full_start full_end
lassign $::env(IDLE_POWER_IDLE) idle_start idle_end

# full load
load_window full $work/full.saif $full_start $full_end
lassign [report_window full] full_power full_macros full_clock

# idle
set idle_activity [load_window idle $work/idle.saif $idle_start $idle_end]
lassign [report_window idle] idle_power idle_macros idle_clock

# clock network from the two clock ports, through buffers, inverters and gates
set clock_buffers {}
set clock_gates {}
set flops {}
set queue {}
foreach port {clk ctl_clk} {
  lappend queue [list [[$block findBTerm $port] getNet] ""]
}
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net gate
  if {$net eq "" || [info exists visited($net)]} {
    continue
  }
  set visited($net) 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} {
      lappend clock_gates $inst
      lappend queue [list [output_net $inst] [$inst getName]]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      lappend clock_buffers $inst
      lappend queue [list [output_net $inst] $gate]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops [list $inst $gate]
    }
  }
}

# cells that still toggle while idle
set listing [open $work/idle_toggling.txt w]
set busy_buffers 0
foreach inst $clock_buffers {
  set clock_cell($inst) 1
  if {[toggles [output_net $inst]]} {
    incr busy_buffers
    puts $listing "clock buffer [$inst getName]"
  }
}
set open_gates {}
foreach inst $clock_gates {
  set clock_cell($inst) 1
  if {[toggles [output_net $inst]]} {
    lappend open_gates [$inst getName]
    puts $listing "clock gate [$inst getName]"
  }
}
set never_gated [dict create]
set behind_open [dict create]
foreach entry $flops {
  lassign $entry inst gate
  set clock_cell($inst) 1
  if {![toggles [[$inst findITerm CLK] getNet]]} {
    continue
  }
  if {$gate eq ""} {
    set unit [lindex [split [$inst getName] .] 0]
    dict incr never_gated [expr {$unit eq [$inst getName] ? "top" : $unit}]
    puts $listing "ungated flip-flop [$inst getName]"
  } else {
    dict incr behind_open $gate
    puts $listing "flip-flop behind $gate [$inst getName]"
  }
}
set other_cells 0
foreach inst [$block getInsts] {
  if {![info exists clock_cell($inst)] && ![[$inst getMaster] isBlock] && [toggles [output_net $inst]]} {
    incr other_cells
    puts $listing "other cell [$inst getName]"
  }
}
close $listing

puts ""
puts "idle window, cells whose clock or output still changes (at least twice), listed in $work/idle_toggling.txt"
puts "  clock buffers: $busy_buffers of [llength $clock_buffers]"
if {![llength $clock_buffers]} {
  puts "    no clock tree: the clock ports drive their loads directly, and those nets' switching power is not counted"
}
puts "  clock gates open: [llength $open_gates] of [llength $clock_gates]"
foreach gate [lsort $open_gates] {
  puts "    $gate"
}
set named {u_sequencer u_bridge u_regs u_core_reset u_ctl_reset}
puts "  never-gated flip-flops: [tcl::mathop::+ 0 {*}[dict values $never_gated]]"
foreach unit [lsort [dict keys $never_gated]] {
  set note [expr {$unit in $named ? "" : " (outside the set that the specification names)"}]
  puts "    $unit [dict get $never_gated $unit]$note"
}
puts "  flip-flops behind open gates: [tcl::mathop::+ 0 {*}[dict values $behind_open]]"
foreach gate [lsort [dict keys $behind_open]] {
  puts "    $gate [dict get $behind_open $gate]"
}
puts "  other cells: $other_cells"

# result
set idle_limit 0.15
set ratio [expr {$idle_power / $full_power}]
set basis [expr {$estimate ? " (estimate)" : ""}]
puts ""
puts "standard-cell power at the typical corner (1.20 V, 25 C), from the $source"
puts "SRAM macros are excluded: [format %.3f [expr {$full_macros * 1e3}]] mW at full load, [format %.3f [expr {$idle_macros * 1e3}]] mW idle"
puts "full load [format %.3f [expr {$full_power * 1e3}]] mW$basis, whole back-to-back passes from $full_start to $full_end ns"
puts "idle [format %.3f [expr {$idle_power * 1e3}]] mW$basis, clocks running without pass or capture from $idle_start to $idle_end ns"
puts "clock network (buffers, inverters and gates of the tree) [format %.3f [expr {$idle_clock * 1e3}]] mW idle, [format %.1f [expr {100.0 * $idle_clock / $idle_power}]]% of the idle figure; [format %.3f [expr {$full_clock * 1e3}]] mW at full load"
puts "idle_power_ratio [format %.4f $ratio]$basis"
set ratio_met [expr {$ratio <= $idle_limit}]
if {$ratio_met} {
  puts "idle ratio: PASS, [format %.4f $ratio] is within the specification's $idle_limit$basis"
} else {
  puts "idle ratio: FAIL, [format %.4f $ratio] is above the specification's $idle_limit$basis"
}

# release goal for the idle figure
set idle_goal_mw $::env(IDLE_POWER_GOAL_MW)
set idle_mw [expr {$idle_power * 1e3}]
set goal_met [expr {$idle_mw <= $idle_goal_mw}]
puts "idle goal: [expr {$goal_met ? "PASS" : "FAIL"}], [format %.3f $idle_mw] mW against the release's goal of $idle_goal_mw mW$basis"
if {$ratio_met && $goal_met} {
  puts "idle power: PASS"
} else {
  puts "idle power: FAIL"
  exit 1
}
