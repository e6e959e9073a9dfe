source [file dirname [info script]]/backend.tcl

load_design $::env(BACKEND_PLACED)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# scan flops
set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL" && [$master findMTerm CLK] ne "NULL"} {
    lappend flops $inst
  } elseif {[string match sg13g2_df* [$master getName]] || [string match sg13g2_dl* [$master getName]]} {
    lappend plain $inst
  }
}
if {[llength $plain]} {
  error "[llength $plain] registers without scan, for example [[lindex $plain 0] getName]"
}
if {[llength $flops] < $scan_chains} {
  error "only [llength $flops] scan flops"
}

foreach inst $flops {
  set domain($inst) [clock_root [pin_net $inst CLK]]
  if {$domain($inst) eq ""} {
    error "[$inst getName] has a clock from no clock port"
  }
  set location($inst) [$inst getLocation]
}
set domains [lsort -unique [lmap inst $flops {set domain($inst)}]]
if {[lsort $domains] ne {clk ctl_clk}} {
  error "scan flops are clocked from {$domains}"
}

# Each synchronizer's first stage travels with its second stage, so no
# chain ends on it and its output feeds nothing but the next flop.
set follower [dict create]
foreach inst $flops {
  if {![regexp {\.stage1(\$|$)} [$inst getName]]} {
    continue
  }
  set next [lmap iterm [loads_of [pin_net $inst Q]] {
    expr {[[$iterm getMTerm] getName] eq "D" && [lsearch -exact $flops [$iterm getInst]] >= 0 ? [$iterm getInst] : [continue]}
  }]
  if {[llength $next] != 1} {
    error "synchronizer stage [$inst getName] feeds [llength $next] flops"
  }
  dict set follower $inst [lindex $next 0]
}
if {[dict size $follower] == 0} {
  error "no synchronizer first stage found"
}
set second_stages [dict values $follower]

# Units are single flops, or a first stage with its second stage.
foreach name $domains {
  set members($name) {}
}
foreach inst $flops {
  if {[lsearch -exact $second_stages $inst] >= 0} {
    continue
  }
  set unit [list $inst]
  if {[dict exists $follower $inst]} {
    lappend unit [dict get $follower $inst]
  }
  lappend members($domain($inst)) $unit
}

proc by_x {units} {
  return [lsort -integer -command {apply {{a b} {
    expr {[lindex $::location([lindex $a 0]) 0] - [lindex $::location([lindex $b 0]) 0]}
  }}} $units]
}

# Snake through a strip: up the west half and down the east half, in bands
# across the strip, so that a chain starts and ends near the south edge.
proc strip_order {units} {
  set band [expr {40.0 * $::units}]
  set sorted [by_x $units]
  set half [expr {[llength $sorted] / 2}]
  set order {}
  foreach side {west east} part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    set bands [dict create]
    foreach unit $part {
      lassign $::location([lindex $unit 0]) x y
      dict lappend bands [expr {int($y / $band)}] $unit
    }
    set rows [lsort -integer [dict keys $bands]]
    if {$side eq "east"} {
      set rows [lreverse $rows]
    }
    set eastward 1
    foreach row $rows {
      set line [by_x [dict get $bands $row]]
      if {!$eastward} {
        set line [lreverse $line]
      }
      lappend order {*}$line
      set eastward [expr {!$eastward}]
    }
  }
  return [concat {*}$order]
}

# chain partition
# Each domain's units are dealt west to east over the chains of that domain,
# so every chain has one clock and needs no lockup latch.
foreach name $domains {
  set domain_chains($name) {}
}
for {set c 0} {$c < $scan_chains} {incr c} {
  set name [lindex $scan_chain_clocks $c]
  if {![info exists domain_chains($name)]} {
    error "chain $c is given to $name, which clocks no scan flop"
  }
  lappend domain_chains($name) $c
}
foreach name $domains {
  set count [llength $domain_chains($name)]
  if {$count == 0} {
    error "no chain is given to the $name flops"
  }
  set queue [by_x $members($name)]
  set total [llength [concat {*}$queue]]
  set next 0
  set taken 0
  foreach c $domain_chains($name) k [lsearch -all $domain_chains($name) *] {
    set boundary [expr {round(double($total) * ($k + 1) / $count)}]
    set part {}
    while {$next < [llength $queue] && $taken < $boundary} {
      set unit [lindex $queue $next]
      lappend part $unit
      incr taken [llength $unit]
      incr next
    }
    set chain($c) [strip_order $part]
  }
}
set lengths [lmap c [lsort -integer [array names chain]] {llength $chain($c)}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > $scan_chain_spread * $shortest} {
  error "chain lengths $shortest to $longest spread more than $scan_chain_spread"
}

# scan enable, behind the port buffer
set enable_net [[$block findBTerm scan_en] getNet]
while {[llength [loads_of $enable_net]] == 1} {
  set load [lindex [loads_of $enable_net] 0]
  set master [[$load getInst] getMaster]
  if {![string match sg13g2_buf_* [$master getName]]} {
    break
  }
  set enable_net [[[$load getInst] findITerm X] getNet]
}
puts "scan enable net [$enable_net getName]"

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc output_net {inst} {
  set net [pin_net $inst Q]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    connect $inst Q $net
  }
  return $net
}

proc has_reset {inst} {
  set net [pin_net $inst RESET_B]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return [expr {[llength [$net getBTerms]] > 0}]
  }
  return [expr {![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

proc place_by_port {inst port} {
  set pin_box [[$::block findBTerm $port] getBBox]
  $inst setLocation [$pin_box xMin] [[$::block getCoreArea] yMin]
  $inst setPlacementStatus PLACED
}

set lib_buffer [[ord::get_db] findMaster sg13g2_buf_4]

# stitching
set report [open $reports/scan_chains.rpt w]
set listing [open $reports/scan_chains.txt w]
set tie_cells {}
for {set c 0} {$c < $scan_chains} {incr c} {
  set order $chain($c)
  set clock [lindex $scan_chain_clocks $c]

  # A chain ends on a flop with a reset, so that scan_out is known once the
  # block leaves reset. The nearest such flop moves to the end, synchronizer
  # stages aside.
  for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
    set inst [lindex $order $i]
    if {[has_reset $inst] && ![dict exists $follower $inst] && [lsearch -exact $second_stages $inst] < 0} {
      set order [concat [lreplace $order $i $i] [list $inst]]
      break
    }
  }
  if {![has_reset [lindex $order end]]} {
    error "chain $c has no flop with a reset to end on"
  }

  set port_net [[$block findBTerm "scan_in\[$c\]"] getNet]
  set first [lindex $order 0]
  set buffer [odb::dbInst_create $block $lib_buffer "scan_in_${c}_buffer"]
  set in_net [odb::dbNet_create $block "scan_in_${c}_buffered"]
  place_by_port $buffer "scan_in\[$c\]"
  connect $buffer A $port_net
  connect $buffer X $in_net
  connect $first SCD $in_net

  set previous $first
  puts $listing "$c [$first getName] $domain($first)"
  foreach inst [lrange $order 1 end] {
    if {$domain($inst) ne $clock} {
      error "[$inst getName] on chain $c is clocked by $domain($inst), not $clock"
    }
    connect $inst SCD [output_net $previous]
    puts $listing "$c [$inst getName] $domain($inst)"
    set previous $inst
  }

  # scan_out was tied low, directly or behind a port buffer
  set out_net [[$block findBTerm "scan_out\[$c\]"] getNet]
  set driver [driver_of $out_net]
  if {$driver ne "NULL" && ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    lappend tie_cells [$driver getInst]
    $driver disconnect
    set driver NULL
  }
  if {$driver eq "NULL"} {
    set out_buffer [odb::dbInst_create $block $lib_buffer "scan_out_${c}_buffer"]
    place_by_port $out_buffer "scan_out\[$c\]"
    connect $out_buffer X $out_net
  } else {
    set out_buffer [$driver getInst]
    set old_net [pin_net $out_buffer A]
    if {$old_net ne "NULL" && [driver_of $old_net] ne "NULL"} {
      lappend tie_cells [[driver_of $old_net] getInst]
    }
  }
  connect $out_buffer A [output_net $previous]

  puts $report [format "chain %d length %d clock %s first %s last %s" \
    $c [llength $order] $clock [$first getName] [$previous getName]]
}
close $listing

# scan enable to every flop
foreach inst $flops {
  connect $inst SCE $enable_net
}

# Tie cells that held scan_out low are left without loads. They are removed
# in name order, because the order of removal decides which ids later cells
# take, and a list sorted by handle follows memory addresses that change
# from run to run.
set ties [dict create]
foreach tie $tie_cells {
  dict set ties [$tie getName] $tie
}
foreach tie [lmap name [lsort [dict keys $ties]] {dict get $ties $name}] {
  set output [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [loads_of $net]] == 0} {
    odb::dbInst_destroy $tie
    if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

puts $report "flops [llength $flops] clk [llength $members(clk)] units ctl_clk [llength $members(ctl_clk)] units synchronizer pairs [dict size $follower]"
close $report

# legalize and buffer
sta::set_cmd_scene func_slow
estimate_parasitics -placement
repair_scan_controls
detailed_placement
check_placement -verbose

write_db $backend_build/scan.odb

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/scan_electrical.rpt
report_slack scan
