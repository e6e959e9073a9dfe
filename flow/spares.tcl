set db [ord::get_db]
set site_step [expr {round($site_width * $units)}]
set row_pitch [expr {round($row_height * $units)}]

# group layout
# Enough tie cells come first to keep each tie net within the fanout limit,
# and every member goes into whichever of the two rows is shorter.
set spare_inputs 0
foreach cell $spare_cells {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "no spare cell $cell in the library"
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr spare_inputs
    }
  }
}
set tie_count [expr {($spare_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set row_widths {0 0}
set layout {}
foreach cell [concat [lrepeat $tie_count $spare_tie] $spare_cells] {
  set row [expr {[lindex $row_widths 1] < [lindex $row_widths 0]}]
  lappend layout [list $cell $row [lindex $row_widths $row]]
  lset row_widths $row [expr {[lindex $row_widths $row] + [[$db findMaster $cell] getWidth]}]
}
set group_width [tcl::mathfunc::max {*}$row_widths]

# free spots, two rows high
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set spots {}
foreach y [lsort -integer [dict keys $segments]] {
  set above [expr {$y + $row_pitch}]
  if {![dict exists $segments $above]} {
    continue
  }
  foreach lower [dict get $segments $y] {
    foreach upper [dict get $segments $above] {
      set west [expr {max([lindex $lower 0], [lindex $upper 0])}]
      set east [expr {min([lindex $lower 1], [lindex $upper 1])}]
      if {$east - $west >= $group_width} {
        lappend spots [list $y $west $east [list [lindex $lower 2] [lindex $upper 2]]]
      }
    }
  }
}

# grid
# Each grid cell that holds rows gets one group, at the free spot nearest its
# centre.
set core [$block getCoreArea]
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_pitch))}]
set grid_rows [expr {int(ceil(($core_y1 - $core_y0) / $spare_pitch))}]
set cell_x [expr {double([$core dx]) / $columns}]
set cell_y [expr {double([$core dy]) / $grid_rows}]
set groups {}
for {set j 0} {$j < $grid_rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set centre_x [expr {[$core xMin] + ($i + 0.5) * $cell_x}]
    set centre_y [expr {[$core yMin] + ($j + 0.5) * $cell_y}]
    set best {}
    set best_distance 0
    foreach spot $spots {
      lassign $spot y west east orients
      set group_y [expr {$y + $row_pitch}]
      if {abs($group_y - $centre_y) > $cell_y / 2} {
        continue
      }
      set x [expr {min(max($centre_x - $group_width / 2.0, $west), $east - $group_width)}]
      set x [expr {$west + int(round(($x - $west) / $site_step)) * $site_step}]
      if {$x + $group_width > $east} {
        incr x -$site_step
      }
      set group_x [expr {$x + $group_width / 2.0}]
      if {abs($group_x - $centre_x) > $cell_x / 2} {
        continue
      }
      set clear 1
      foreach group $groups {
        lassign $group other_x other_y
        if {abs($other_x - $x) < $group_width && abs($other_y - $y) < 2 * $row_pitch} {
          set clear 0
        }
      }
      set distance [expr {hypot($group_x - $centre_x, $group_y - $centre_y)}]
      if {$clear && ($best eq "" || $distance < $best_distance)} {
        set best [list $x $y $orients]
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      lappend groups $best
    }
  }
}

# cells and tie nets
# Spares are fixed before global placement, so every later stage places
# around them.
set kept {}
set index 0
foreach group $groups {
  lassign $group x y orients
  set name [format spare_g%03d $index]
  set counts [dict create]
  set ties {}
  set loads {}
  foreach member $layout {
    lassign $member cell row offset
    set type [regsub {_[0-9]+$} [regsub {^sg13g2_} $cell {}] {}]
    dict incr counts $type
    set inst [odb::dbInst_create $block [$db findMaster $cell] ${name}_${type}_[expr {[dict get $counts $type] - 1}]]
    $inst setOrient [lindex $orients $row]
    $inst setLocation [expr {$x + $offset}] [expr {$y + $row * $row_pitch}]
    $inst setPlacementStatus LOCKED
    lappend kept $inst
    foreach iterm [$inst getITerms] {
      if {$cell eq $spare_tie && [$iterm isOutputSignal]} {
        set net [odb::dbNet_create $block ${name}_[string map {tielo low tiehi high} $type]_[llength $ties]]
        $iterm connect $net
        lappend ties $net
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
  }
  set load 0
  foreach iterm $loads {
    $iterm connect [lindex $ties [expr {$load / $spare_tie_fanout}]]
    incr load
  }
  lappend kept {*}$ties
  incr index
}

# dont_touch also keeps global_connect off an instance, so the supplies are
# connected first
global_connect
foreach object $kept {
  $object setDoNotTouch 1
}

set group_area 0.0
foreach member $layout {
  set master [$db findMaster [lindex $member 0]]
  set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
set report [open $flow_build/reports/spares.rpt w]
puts $report [format "spare groups %d on a grid of %d x %d cells of %.2f x %.2f um, %d cells each (%d ties), %d cells, %.0f um2" \
  [llength $groups] $columns $grid_rows [expr {$cell_x / $units}] [expr {$cell_y / $units}] \
  [llength $layout] $tie_count [expr {[llength $groups] * [llength $layout]}] [expr {[llength $groups] * $group_area}]]
set index 0
foreach group $groups {
  lassign $group x y
  puts $report [format "spare_g%03d at (%.2f, %.2f)" $index [expr {double($x) / $units}] [expr {double($y) / $units}]]
  incr index
}
close $report
puts "spares: [llength $groups] groups, [expr {[llength $groups] * [llength $layout]}] cells"
