set root [file normalize [file dirname [info script]]/..]
source $root/flow/backend.tcl

set passed 0
set failed 0

proc item {name body} {
  if {[catch {uplevel 1 $body} detail]} {
    puts "FAIL $name: $detail"
    incr ::failed
  } else {
    puts "PASS $name: $detail"
    incr ::passed
  }
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  if {$::failed || !$::passed} {
    puts "check spares: FAIL"
    exit 1
  }
  puts "check spares: PASS"
  exit 0
}

if {[catch {read_db $::env(CHECK_DATABASE)} message]} {
  puts "FAIL database: cannot read [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "CHECK_DATABASE, which is not set"}] ($message)"
  incr failed
  finish
}
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::units)}]
}

proc short_list {names} {
  set text [join [lrange $names 0 2] ", "]
  if {[llength $names] > 3} {
    append text " and [expr {[llength $names] - 3}] more"
  }
  return $text
}

# expected group
# The members follow the spare settings as the floorplan builds them: tie
# cells enough for the fanout limit, then the mix, each type counted from 0.
set inputs 0
foreach cell $spare_cells {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    puts "FAIL settings: no spare cell $cell in the library"
    incr failed
    finish
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
}
set tie_count [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set expected [dict create]
set counts [dict create]
foreach cell [concat [lrepeat $tie_count $spare_tie] $spare_cells] {
  set type [regsub {_[0-9]+$} [regsub {^sg13g2_} $cell {}] {}]
  dict incr counts $type
  dict set expected ${type}_[expr {[dict get $counts $type] - 1}] $cell
}
set tie_type [regsub {^sg13g2_} $spare_tie {}]
set tie_net_type [string map {tielo low tiehi high} $tie_type]

# spares by group
set spares {}
set badly_named {}
set groups [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  lappend spares $inst
  if {![regexp {^spare_(g[0-9]{3})_([a-z0-9]+_[0-9]+)$} $name -> group member]} {
    lappend badly_named $name
    continue
  }
  dict set groups $group $member $inst
}

item "groups" {
  if {[dict size $groups] == 0} {
    error "no spare groups in the database"
  }
  set wrong {}
  dict for {group members} $groups {
    set missing [lmap member [dict keys $expected] {expr {[dict exists $members $member] ? [continue] : $member}}]
    set extra [lmap member [dict keys $members] {expr {[dict exists $expected $member] ? [continue] : $member}}]
    set cells [lmap member [dict keys $members] {
      expr {[dict exists $expected $member] && [[[dict get $members $member] getMaster] getName] ne [dict get $expected $member] ? $member : [continue]}
    }]
    if {[llength $missing] || [llength $extra] || [llength $cells]} {
      lappend wrong "$group lacks {$missing}, has extra {$extra}, wrong cell for {$cells}"
    }
  }
  if {[llength $wrong]} {
    error "[llength $wrong] of [dict size $groups] groups differ from the settings: [short_list $wrong]"
  }
  set numbers [lsort -integer [lmap group [dict keys $groups] {scan $group g%d}]]
  if {[lindex $numbers 0] != 0 || [lindex $numbers end] != [llength $numbers] - 1} {
    error "groups numbered [lindex $numbers 0] to [lindex $numbers end], [llength $numbers] present"
  }
  format "%d groups of %d cells (%d %s), %d spares" [dict size $groups] [dict size $expected] $tie_count $spare_tie \
    [llength $spares]
}

item "names" {
  if {[llength $badly_named]} {
    error "[llength $badly_named] spares not named spare_GROUP_TYPE_INDEX: [short_list $badly_named]"
  }
  set wrong {}
  dict for {group members} $groups {
    dict for {member inst} $members {
      set type [regsub {_[0-9]+$} $member {}]
      set cell_type [regsub {_[0-9]+$} [regsub {^sg13g2_} [[$inst getMaster] getName] {}] {}]
      if {$type ne $cell_type} {
        lappend wrong "[$inst getName] is a [[$inst getMaster] getName]"
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[string match spare_* $name] && ![regexp {^spare_g[0-9]{3}_[a-z0-9]+_[0-9]+$} $name]} {
      lappend wrong "net $name"
    }
    if {[string match spare_* $name] && [$block findInst $name] ne "NULL"} {
      lappend wrong "net $name has the name of an instance"
    }
  }
  if {[llength $wrong]} {
    error [short_list $wrong]
  }
  format "%d spares and their tie nets, each name once" [llength $spares]
}

item "tie-offs" {
  set wrong {}
  set tie_nets 0
  set tied 0
  dict for {group members} $groups {
    dict for {member inst} $members {
      set is_tie [expr {[[$inst getMaster] getName] eq $spare_tie}]
      foreach iterm [$inst getITerms] {
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        if {$is_tie && [$iterm isOutputSignal]} {
          if {$net eq "NULL"} {
            lappend wrong "$pin drives no net"
            continue
          }
          incr tie_nets
          if {![regexp "^spare_${group}_${tie_net_type}_\[0-9\]+\$" [$net getName]]} {
            lappend wrong "$pin drives [$net getName]"
          }
          set loads [loads_of $net]
          if {[llength $loads] > $spare_tie_fanout} {
            lappend wrong "[$net getName] has [llength $loads] loads, limit $spare_tie_fanout"
          }
          if {[llength [$net getBTerms]]} {
            lappend wrong "[$net getName] reaches a port"
          }
          foreach load $loads {
            if {![string match spare_${group}_* [[$load getInst] getName]]} {
              lappend wrong "[$net getName] reaches [[$load getInst] getName]/[[$load getMTerm] getName]"
            }
          }
        } elseif {!$is_tie && [$iterm isInputSignal]} {
          set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
          if {$driver eq "NULL"} {
            lappend wrong "$pin is not driven"
          } elseif {[[[$driver getInst] getMaster] getName] ne $spare_tie
                    || ![string match spare_${group}_* [[$driver getInst] getName]]} {
            lappend wrong "$pin is on [$net getName], which no tie cell of $group drives"
          } else {
            incr tied
          }
        }
      }
    }
  }
  if {[llength $wrong]} {
    error [short_list $wrong]
  }
  format "%d inputs on %d tie nets of their own group, at most %d loads a tie" $tied $tie_nets $spare_tie_fanout
}

item "open outputs" {
  set wrong {}
  set open 0
  foreach inst $spares {
    if {[[$inst getMaster] getName] eq $spare_tie} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        set loads [concat [lmap load [loads_of $net] {format %s/%s [[$load getInst] getName] [[$load getMTerm] getName]}] \
          [lmap bterm [$net getBTerms] {$bterm getName}]]
        if {[llength $loads]} {
          lappend wrong "[$inst getName]/[[$iterm getMTerm] getName] drives [join $loads { }]"
          continue
        }
      }
      incr open
    }
  }
  if {[llength $wrong]} {
    error [short_list $wrong]
  }
  format "%d spare outputs with no load" $open
}

item "fixed" {
  set loose [lmap inst $spares {expr {[$inst getPlacementStatus] in {LOCKED FIRM} ? [continue] : "[$inst getName] [$inst getPlacementStatus]"}}]
  if {[llength $loose]} {
    error "[llength $loose] spares not fixed: [short_list $loose]"
  }
  set open [lmap inst $spares {expr {[$inst isDoNotTouch] ? [continue] : [$inst getName]}}]
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]] && ![$net isDoNotTouch]} {
      lappend open [$net getName]
    }
  }
  if {[llength $open]} {
    error "[llength $open] spares or tie nets without dont_touch: [short_list $open]"
  }
  format "%d spares fixed, spares and tie nets dont_touch" [llength $spares]
}

item "supplies" {
  set floating {}
  foreach inst $spares {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $floating]} {
    error "[llength $floating] supply pins on no supply net: [short_list $floating]"
  }
  format "every spare on VDD and VSS"
}

# legal positions
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set halos {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $units)}]
    lappend halos [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

item "legal positions" {
  set wrong {}
  foreach inst $spares {
    set box [$inst getBBox]
    set name [$inst getName]
    set on_row 0
    if {[dict exists $rows [$box yMin]]} {
      foreach row [dict get $rows [$box yMin]] {
        lassign $row x0 x1 orient site
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$inst getOrient] eq $orient && ([$box xMin] - $x0) % $site == 0} {
          set on_row 1
        }
      }
    }
    if {!$on_row} {
      lappend wrong "$name at ([microns [$box xMin]], [microns [$box yMin]]) [$inst getOrient] is on no row site"
    }
    foreach halo $halos {
      lassign $halo macro hx0 hy0 hx1 hy1
      if {[$box xMin] < $hx1 && [$box xMax] > $hx0 && [$box yMin] < $hy1 && [$box yMax] > $hy0} {
        lappend wrong "$name is in the halo of $macro"
      }
    }
  }

  # neighbours in each row
  set by_row [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  dict for {y cells} $by_row {
    set previous {}
    foreach cell [lsort -integer -index 0 $cells] {
      if {[llength $previous] && [lindex $cell 0] < [lindex $previous 1]
          && ([string match spare_* [lindex $cell 2]] || [string match spare_* [lindex $previous 2]])} {
        lappend wrong "[lindex $previous 2] overlaps [lindex $cell 2]"
      }
      if {![llength $previous] || [lindex $cell 1] > [lindex $previous 1]} {
        set previous $cell
      }
    }
  }
  if {[llength $wrong]} {
    error [short_list $wrong]
  }
  format "every spare on a row site, outside the %.0f um macro halos and clear of other cells" $macro_halo
}

# scan and clock
item "off scan chains" {
  set wrong {}
  foreach inst $spares {
    foreach iterm [$inst getITerms] {
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[[$iterm getMTerm] getName] in {SCD SCE}} {
        lappend wrong "$pin is a scan pin"
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[[$other getMTerm] getName] in {SCD SCE}} {
          lappend wrong "$pin shares [$net getName] with [[$other getInst] getName]/[[$other getMTerm] getName]"
        }
      }
      foreach bterm [$net getBTerms] {
        if {[string match scan_* [$bterm getName]]} {
          lappend wrong "$pin is on the port [$bterm getName]"
        }
      }
    }
  }
  set listed "no chain listing given"
  if {[info exists ::env(CHECK_SCAN_LIST)]} {
    set listing [open $::env(CHECK_SCAN_LIST)]
    set links 0
    while {[gets $listing line] >= 0} {
      if {[llength $line] != 3} {
        close $listing
        error "unread line in $::env(CHECK_SCAN_LIST): $line"
      }
      incr links
      if {[string match spare_* [lindex $line 1]]} {
        lappend wrong "[lindex $line 1] is on chain [lindex $line 0]"
      }
    }
    close $listing
    if {$links == 0} {
      error "$::env(CHECK_SCAN_LIST) lists no chain"
    }
    set listed "none of $links chain links in [file tail $::env(CHECK_SCAN_LIST)]"
  }
  if {[llength $wrong]} {
    error [short_list $wrong]
  }
  format "no spare pin on a scan net, %s" $listed
}

item "off clock nets" {
  set wrong {}
  foreach inst $spares {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [clock_root $net] in {clk ctl_clk}} {
        lappend wrong "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName] of [clock_root $net]"
      }
    }
  }
  if {[llength $wrong]} {
    error [short_list $wrong]
  }
  format "no spare pin on a net of clk or ctl_clk"
}

# distance
# Each logic cell is measured from its centre to the centre of the nearest
# group, in a straight line.
item "distance" {
  set centres {}
  dict for {group members} $groups {
    set boxes [lmap inst [dict values $members] {$inst getBBox}]
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    lappend centres [list $group [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  }
  if {![llength $centres]} {
    error "no groups to measure from"
  }
  set cells 0
  set farthest {}
  set farthest_distance -1
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [$master getType] ne "CORE"
        || [regexp {fill|decap|tap|antenna} [$master getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    incr cells
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest {}
    set nearest_distance 0
    foreach centre $centres {
      lassign $centre group group_x group_y
      set distance [expr {hypot($x - $group_x, $y - $group_y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $group
        set nearest_distance $distance
      }
    }
    if {$nearest_distance > $farthest_distance} {
      set farthest [list [$inst getName] $x $y $nearest]
      set farthest_distance $nearest_distance
    }
  }
  if {$cells == 0} {
    error "no placed logic cell to measure"
  }
  lassign $farthest name x y group
  set detail [format "farthest of %d logic cells %s at (%.1f, %.1f) is %.1f um from %s, limit %.0f um; spares are %.1f%% of the logic cells" \
    $cells $name [microns $x] [microns $y] [microns $farthest_distance] $group $spare_distance \
    [expr {100.0 * [llength $spares] / $cells}]]
  if {[microns $farthest_distance] > $spare_distance} {
    error $detail
  }
  set detail
}

# spare list view
if {[info exists ::env(CHECK_SPARE_LIST)]} {
  item "spare list" {
    set listing [open $::env(CHECK_SPARE_LIST)]
    set listed [dict create]
    set wrong {}
    while {[gets $listing line] >= 0} {
      if {[llength $line] != 5 || ![string is double [lindex $line 2]] || ![string is double [lindex $line 3]]} {
        close $listing
        error "unread line: $line"
      }
      lassign $line name cell x y orient
      if {[dict exists $listed $name]} {
        lappend wrong "$name listed twice"
      }
      dict set listed $name [list $cell $x $y $orient]
    }
    close $listing
    foreach inst $spares {
      set name [$inst getName]
      set box [$inst getBBox]
      if {![dict exists $listed $name]} {
        lappend wrong "$name missing"
        continue
      }
      lassign [dict get $listed $name] cell x y orient
      if {$cell ne [[$inst getMaster] getName] || $orient ne [$inst getOrient]
          || round($x * $units) != [$box xMin] || round($y * $units) != [$box yMin]} {
        lappend wrong "$name listed as $cell at ($x, $y) $orient, placed as [[$inst getMaster] getName] at ([microns [$box xMin]], [microns [$box yMin]]) [$inst getOrient]"
      }
      dict unset listed $name
    }
    foreach name [dict keys $listed] {
      lappend wrong "$name listed but not in the database"
    }
    if {[llength $wrong]} {
      error [short_list $wrong]
    }
    format "%d lines of %s, each the cell and position of its spare" [llength $spares] [file tail $::env(CHECK_SPARE_LIST)]
  }
}

finish
