source [file dirname [info script]]/../flow/backend.tcl

set ::clock_tree_built 1
set step $::env(BACKEND_STEP)
set start_build $::env(ECO1_START_BUILD)

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

# Placement statuses are kept by name, so that every cell of the session can
# be locked while new cells are legalized or diodes inserted, and given its
# own status back before the database is written.
proc lock_cells {} {
  set ::statuses [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::statuses [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation]]
    $inst setPlacementStatus LOCKED
  }
}

proc unlock_cells {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::statuses [$inst getName]]} {
      lassign [dict get $::statuses [$inst getName]] status location
      $inst setPlacementStatus $status
      if {[$inst getLocation] ne $location} {
        incr moved
      }
    }
  }
  puts "locked cells moved: $moved"
  if {$moved} {
    error "$moved locked cells moved"
  }
}

# netlist and cell places of the start database, for the patch
if {$step eq "netlist"} {
  read_db $start_build/6_final.odb
  write_verilog $backend_build/start.v
  set block [ord::get_db_block]
  set stream [open $backend_build/start_cells.txt w]
  puts $stream "units [$block getDbUnitsPerMicron]"
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    puts $stream "[$inst getName] [[$inst getMaster] getName] $x $y"
  }
  close $stream
  exit
}

# timing and electrical misses of the start database
if {$step eq "start"} {
  load_design $start_build/6_final.odb
  read_parasitics $start_build/6_final
  report_slack start
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/start_electrical.rpt
  exit
}

# netlist edits, placement of the new cells and incremental global routing
# The incremental global route starts ahead of the edits, so that it sees
# every net whose pins change.
if {$step eq "place"} {
  load_design $start_build/6_final.odb
  set block [ord::get_db_block]

  set before [dict create]
  foreach net [$block getNets] {
    dict set before [$net getName] [net_pins $net]
  }

  remove_fillers
  lock_cells
  global_route -start_incremental
  source $backend_build/patch.tcl
  detailed_placement
  unlock_cells
  check_placement -verbose

  # wires of every net whose pins changed
  set touched {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}
        || [dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend touched $name
  }
  global_route -end_incremental -congestion_report_file $reports/congestion_eco1.rpt

  set summary [open $reports/place.rpt w]
  puts $summary "nets routed again [llength $touched]"
  foreach name [lsort $touched] {
    puts $summary "  $name"
  }
  close $summary
  puts "nets routed again: [llength $touched]"
  write_db $backend_build/place.odb
  exit
}

# detailed routing, with antenna repair and routing again while any remain
if {$step eq "route"} {
  load_design $backend_build/place.odb
  lock_cells
  set arguments [list -output_drc $reports/route_drc.rpt -output_maze $backend_build/maze.log \
    -drc_report_iter_step 5 -verbose 1]
  detailed_route {*}$arguments
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp
    detailed_route {*}$arguments
  }
  unlock_cells
  check_placement -verbose
  write_db $backend_build/route.odb
  report_routing route
  exit
}

# routed parasitics from a session of their own, since extraction drops the
# router's patches from the database in memory
if {$step eq "extract"} {
  read_db $backend_build/route.odb
  write_parasitics $backend_build/route
  exit
}

# Routed timing and electrical checks. The ECO met both with no repair, so a
# miss stops the flow here with its list rather than being repaired blindly.
if {$step eq "repair"} {
  load_design $backend_build/route.odb
  read_parasitics $backend_build/route
  report_slack route
  set block [ord::get_db_block]
  set new_cells [dict create]
  set stream [open $backend_build/start_cells.txt]
  gets $stream
  set start_names [dict create]
  while {[gets $stream line] >= 0} {
    dict set start_names [lindex $line 0] 1
  }
  close $stream
  foreach inst [$block getInsts] {
    if {![dict exists $start_names [$inst getName]]} {
      dict set new_cells [$inst getName] $inst
    }
  }

  set misses {}
  foreach scene [sta::scenes] {
    foreach {path_delay check} {max setup min hold} {
      foreach path [find_timing_paths -path_delay $path_delay -scenes $scene -slack_max 0 -group_path_count 1000 \
        -endpoint_path_count 1] {
        set through_new 0
        foreach point [get_property $path points] {
          set inst [file dirname [get_full_name [get_property $point pin]]]
          if {[dict exists $new_cells $inst]} {
            set through_new 1
          }
        }
        lappend misses [list $scene $check [get_full_name [get_property $path endpoint]] [get_property $path slack] \
          [expr {$through_new ? "new" : "old"}]]
      }
    }
  }

  # electrical misses that the start database already had are left to its own record
  proc violators {text} {
    set pins [dict create]
    foreach line [split $text "\n"] {
      if {[string match "*(VIOLATED)" $line]} {
        dict set pins [lindex $line 0] [lindex $line end-1]
      }
    }
    return $pins
  }
  set stream [open $reports/start_electrical.rpt]
  set known [violators [read $stream]]
  close $stream
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  dict for {pin value} [violators [utl::redirectStringEnd]] {
    if {![dict exists $known $pin]} {
      set inst [file dirname $pin]
      lappend misses [list electrical $pin $value [expr {[dict exists $new_cells $inst] ? "new" : "old"}]]
    }
  }
  set summary [open $reports/repair.rpt w]
  puts $summary "routed misses [llength $misses]"
  foreach miss $misses {
    puts $summary "  $miss"
  }
  close $summary
  if {[llength $misses]} {
    error "routed misses: $misses"
  }
  puts "no routed miss, so nothing is repaired"
  file copy -force $backend_build/route.odb $backend_build/route_eco.odb
  exit
}

# fill, final database and parasitics
if {$step eq "finish"} {
  load_design $backend_build/route_eco.odb
  set block [ord::get_db_block]
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  global_connect

  set floating 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr floating
      }
    }
  }
  if {$floating} {
    error "$floating supply pins are on no net"
  }

  write_db $backend_build/6_final.odb
  write_def $backend_build/6_final.def
  write_parasitics $backend_build/6_final

  # routed timing
  read_parasitics $backend_build/6_final
  report_slack final
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    set path_delay [expr {[string match *slow $scene] ? "max" : "min"}]
    report_checks -path_delay $path_delay -scenes $scene -group_path_count 10 -endpoint_path_count 1 \
      -fields {slew cap fanout} -format full_clock_expanded > $reports/final_${scene}.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
  report_clock_slews final

  # the chains are those of the start database, and the views hand them over
  file copy -force $start_build/reports/scan_chains.txt $reports/scan_chains.txt
  file copy -force $start_build/reports/scan_chains.rpt $reports/scan_chains.rpt

  # timing before and after
  proc slack_lines {stage} {
    set lines [dict create]
    set input [open $::reports/${stage}_slack.rpt]
    while {[gets $input line] >= 0} {
      lassign $line name scene check - worst - - total
      dict set lines "$scene $check" [list $worst $total]
    }
    close $input
    return $lines
  }
  set before [slack_lines start]
  set after [slack_lines final]
  set table [open $reports/eco1.rpt w]
  puts $table [format "%-10s %-5s %12s %12s %14s %14s" scene check "worst before" "worst after" "total before" "total after"]
  dict for {key values} $before {
    lassign $key scene check
    puts $table [format "%-10s %-5s %12.3f %12.3f %14.3f %14.3f" $scene $check [lindex $values 0] \
      [lindex [dict get $after $key] 0] [lindex $values 1] [lindex [dict get $after $key] 1]]
  }
  close $table
  exit
}

error "unknown step $step"
