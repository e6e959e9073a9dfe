set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set work $::env(EDGE_DROP_WORK)
set macros {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

# typical corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}

# design, parasitics and constraints
read_db $::env(EDGE_DROP_DATABASE)
read_spef $::env(EDGE_DROP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(EDGE_DROP_SDC)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# full-load activity
set saif $::env(EDGE_DROP_SAIF)
set stream [open $saif]
set depth 0
set pins 0
while {[gets $stream line] >= 0} {
  if {[string match "(INSTANCE *" $line]} {
    incr depth
  } elseif {$depth > 1 && [regexp {^\(\S+ \(T0 -?\d+\) \(T1 \d+\) \(TC \d+\)\)$} $line]} {
    incr pins
  }
}
close $stream
if {$pins == 0} {
  error "$saif holds no cell pins"
}
read_saif -scope tamegan_acq $saif
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
if {![regexp {saif\s+(\d+)} $annotation -> annotated] || $annotated < $pins} {
  error "$saif: $pins cell pins, but OpenSTA annotated only [expr {[info exists annotated] ? $annotated : 0}]"
}

sta::redirect_string_begin
report_power
set report [sta::redirect_string_end]
set stream [open $work/power.rpt w]
puts $stream $report
close $stream
set power [sta::design_power [sta::cmd_scene]]
set total_power [lindex $power 3]
set macro_power [lindex $power 19]

# layer resistance
# the database holds the flow's set_layer_rc figures, ten times the kit's sheet
# resistance on Metal1 to Metal5 and a tenth of its via resistance, so every
# layer takes the resistance that the technology LEF states
set stream [open $::env(EDGE_DROP_TECH_LEF)]
set layer ""
set lef_resistance [dict create]
while {[gets $stream line] >= 0} {
  regsub {#.*} $line "" line
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> value]} {
    dict set lef_resistance $layer $value
  }
}
close $stream
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT} || [$layer getResistance] == 0} {
    continue
  }
  if {![dict exists $lef_resistance [$layer getName]]} {
    error "$::env(EDGE_DROP_TECH_LEF) states no resistance for [$layer getName]"
  }
  $layer setResistance [dict get $lef_resistance [$layer getName]]
}

# supplies
set supply 1.2
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# one solve, with the worst grid node from the report and the worst cell
# pin from the voltage file
proc analyze {net feed source_file} {
  global work supply
  set stem $work/[string tolower $net]_$feed
  set options [list -net $net -voltage_file $stem.voltage.csv]
  if {$source_file ne ""} {
    lappend options -vsrc $source_file
  }
  utl::teeStringBegin
  set failed [catch {analyze_power_grid {*}$options} message]
  set report [utl::teeStringEnd]
  if {$failed} {
    error "analyze_power_grid on $net, $feed: $message"
  }
  if {![regexp {Worstcase IR drop:\s+(\S+) V} $report -> node_drop] || ![regexp {Total power\s+:\s+(\S+) W} $report -> grid_power]} {
    error "analyze_power_grid on $net, $feed gave no IR report"
  }

  set reference [expr {$net eq "VDD" ? $supply : 0.0}]
  set stream [open $stem.voltage.csv]
  gets $stream header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    error "$stem.voltage.csv: unexpected header '$header'"
  }
  set pin_drop -1
  set rows 0
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    lassign [lrange $fields end-2 end] x y voltage
    if {![string is double -strict $voltage]} {
      error "$stem.voltage.csv: unread line '$line'"
    }
    incr rows
    set drop [expr {abs($voltage - $reference)}]
    if {$drop > $pin_drop} {
      set pin_drop $drop
      set worst [list [join [lrange $fields 0 end-5] ,] [lindex $fields end-4] $x $y]
    }
  }
  close $stream
  if {$rows == 0} {
    error "$stem.voltage.csv holds no cell pins"
  }

  # the sources as the solver took them, from its netlist
  set spice $stem.sp
  if {$source_file eq ""} {
    write_pg_spice -net $net $spice
  } else {
    write_pg_spice -net $net -vsrc $source_file $spice
  }
  set stream [open $spice]
  set sources {}
  set section ""
  while {[gets $stream line] >= 0} {
    if {[string match "\\* *" $line]} {
      set section $line
    } elseif {$section eq "* Sources" && [string match V* $line]} {
      if {![regexp {^V\d+ [A-Za-z]+_([A-Za-z0-9]+)_(-?\d+)_(-?\d+) 0 DC (\S+)$} $line -> layer x y voltage]} {
        error "$spice: unread source '$line'"
      }
      if {$layer ne "TopMetal2" || abs($voltage - $reference) > 1e-6} {
        error "$spice: source off TopMetal2 or at another voltage: '$line'"
      }
      lappend sources [list $x $y]
    }
  }
  close $stream
  file delete $spice
  if {![llength $sources]} {
    error "$spice has no sources"
  }

  return [dict create node_drop $node_drop pin_drop $pin_drop worst $worst grid_power $grid_power sources $sources]
}

# sources at each end of every pin shape
set end_window 5.0
set results [dict create]
foreach net {VDD VSS} {
  set reference [expr {$net eq "VDD" ? $supply : 0.0}]
  set shapes {}
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal2"} {
          error "$net has a pin off TopMetal2"
        }
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set source_file $work/[string tolower $net]_ends.loc
  set stream [open $source_file w]
  foreach shape $shapes {
    lassign $shape left bottom right top
    set y [expr {($bottom + $top) / 2.0 / $micron}]
    puts $stream "[expr {$left / $micron + $end_window / 2}], $y, $end_window, $reference"
    puts $stream "[expr {$right / $micron - $end_window / 2}], $y, $end_window, $reference"
  }
  close $stream

  dict set results $net all [analyze $net all ""]
  dict set results $net ends [analyze $net ends $source_file]

  # every source within the end window of a pin shape, and both ends of
  # every shape fed
  set window [expr {round($end_window * $micron)}]
  set fed [dict create]
  foreach source [dict get $results $net ends sources] {
    lassign $source x y
    set side ""
    foreach shape $shapes {
      lassign $shape left bottom right top
      if {$y < $bottom || $y > $top || $x < $left || $x > $right} {
        continue
      }
      if {$x <= $left + $window} {
        set side west
      } elseif {$x >= $right - $window} {
        set side east
      }
      dict incr fed "$shape $side"
    }
    if {$side eq ""} {
      error "$net source at ([expr {$x / $micron}], [expr {$y / $micron}]) is not within $end_window um of a pin end"
    }
  }
  foreach shape $shapes {
    foreach side {west east} {
      if {![dict exists $fed "$shape $side"]} {
        error "$net pin shape at y [expr {[lindex $shape 1] / $micron}] um has no source at its $side end"
      }
    }
  }
}

# result
set limit_pct $::env(EDGE_DROP_LIMIT_PCT)
set limit [expr {$limit_pct / 100.0 * $supply}]
puts ""
puts "typical corner (1.20 V, 25 C), full-load activity from $saif ($annotated pins annotated)"
puts "total power [format %.3f [expr {$total_power * 1e3}]] mW, SRAM macros [format %.3f [expr {$macro_power * 1e3}]] mW of it, listed in $work/power.rpt"
puts ""
puts [format "%-4s %-11s %8s %10s %10s %8s  %s" net feed sources "grid mV" "pin mV" "% 1.20V" "worst cell pin"]
set passed 1
foreach net {VDD VSS} {
  foreach feed {all ends} label {"all straps" "strap ends"} {
    set result [dict get $results $net $feed]
    set drop [expr {max([dict get $result node_drop], [dict get $result pin_drop])}]
    lassign [dict get $result worst] instance terminal x y
    puts [format "%-4s %-11s %8d %10.3f %10.3f %8.3f  %s/%s at (%s, %s), solver power %.3f mW" \
      $net $label [llength [dict get $result sources]] [expr {[dict get $result node_drop] * 1e3}] \
      [expr {[dict get $result pin_drop] * 1e3}] [expr {100.0 * $drop / $supply}] \
      $instance $terminal $x $y [expr {[dict get $result grid_power] * 1e3}]]
    if {$feed eq "ends" && $drop > $limit} {
      set passed 0
    }
  }
}
puts ""
if {$passed} {
  puts "edge drop: PASS, strap-end feed within the block's $limit_pct% ([format %.2f [expr {$limit * 1e3}]] mV) on VDD and VSS"
} else {
  puts "edge drop: FAIL, strap-end feed above the block's $limit_pct% ([format %.2f [expr {$limit * 1e3}]] mV)"
  exit 1
}
