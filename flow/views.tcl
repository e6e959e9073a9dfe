source [file dirname [info script]]/backend.tcl

set views $backend_build/views
file mkdir $views
set view $::env(BACKEND_STEP)

# layout abstract and netlist
if {$view eq "abstract"} {
  read_db $backend_build/6_final.odb
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  foreach port {clk ctl_clk} {
    [$block findBTerm $port] setSigType CLOCK
  }
  write_abstract_lef -bloat_occupied_layers $views/$design_name.lef
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views/$design_name.v

  # TopMetal2 obstruction
  # The chip grid can reach the supply straps only at their ends on the top
  # layer, and the bloated obstruction runs from the west pins at x = 0 over
  # the west strap ends, so on TopMetal2 it is cut back to the straps' extent.
  set xs {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "TopMetal2"} {
          lappend xs [$wire xMin] [$wire xMax]
        }
      }
    }
  }
  set west [format %g [expr {[tcl::mathfunc::min {*}$xs] / double($micron)}]]
  set east [format %g [expr {[tcl::mathfunc::max {*}$xs] / double($micron)}]]
  set stream [open $views/$design_name.lef]
  set text [read $stream]
  close $stream
  set start [string first "\n  OBS\n" $text]
  set obstructions [string range $text $start end]
  set pattern {(LAYER TopMetal2 ;\s*RECT\s+)(\S+)(\s+\S+\s+)(\S+)}
  if {$start < 0 || ![regexp $pattern $obstructions -> - obs_west - obs_east]
      || [regsub $pattern $obstructions "\\1$west\\3$east" obstructions] != 1} {
    error "no single TopMetal2 obstruction in $design_name.lef"
  }
  set text [string range $text 0 [expr {$start - 1}]]$obstructions
  set stream [open $views/$design_name.lef w]
  puts -nonewline $stream $text
  close $stream
  puts "TopMetal2 obstruction from x = $obs_west to $obs_east cut back to $west to $east um"
  exit
}

# constraints of each mode, resolved against this layout's clock tree
# The port budgets are written with the reference pins that the clock arrival
# helper picks, so the files need nothing from this machine to be read.
if {[regexp {^constraints_(func|shift)$} $view -> mode]} {
  foreach lib [concat $::env(KIT_CELL_SLOW_LIB) $::env(KIT_MACRO_SLOW_LIBS)] {
    read_liberty $lib
  }
  read_db $backend_build/6_final.odb
  read_spef $backend_build/6_final.max.spef
  set ::clock_tree_built 1
  read_sdc $::env(BACKEND_[string toupper $mode]_SDC)
  write_sdc -no_timestamp $views/${design_name}_$mode.sdc
  exit
}

# Each timing model is written with its own corner alone. With both corners
# loaded in one session, the fast model gets the slow clock-to-output, which
# hides hold misses at the chip level.
switch $view {
  slow {
    set libraries [concat $::env(KIT_CELL_SLOW_LIB) $::env(KIT_MACRO_SLOW_LIBS)]
    set rc max
  }
  fast {
    set libraries [concat $::env(KIT_CELL_FAST_LIB) $::env(KIT_MACRO_FAST_LIBS)]
    set rc min
  }
  default {
    error "unknown view $view"
  }
}
foreach lib $libraries {
  read_liberty $lib
}
read_db $backend_build/6_final.odb

# write_timing_model counts a port's driving cell into every arc, and with
# parasitics read it keeps the budget's output load in the clock-to-output
# tables, which then count it twice at the chip level. The chip brings its own
# drivers and loads, so the block's are left out here.
foreach command {set_driving_cell set_load} {
  rename $command ${command}_in_block
  proc $command {args} {}
}
read_spef $backend_build/6_final.$rc.spef
set ::clock_tree_built 1
read_sdc $::env(BACKEND_FUNC_SDC)
foreach command {set_driving_cell set_load} {
  rename $command {}
  rename ${command}_in_block $command
}

set model $views/${design_name}_$view.lib
write_timing_model -library_name ${design_name}_$view -cell_name $design_name $model

# supply pins
# write_timing_model writes VDD and VSS as signal inputs, which the netlist
# does not have, so they become pg_pin groups on the corner's supply voltage.
set stream [open $model]
set text [read $stream]
close $stream
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> volts]} {
  error "$model has no nom_voltage"
}
set maps "nom_voltage : $volts;\n  voltage_map(VDD, $volts);\n  voltage_map(VSS, 0.0);"
regsub {nom_voltage\s*:\s*[0-9.]+;} $text $maps text
foreach {net type} {VDD primary_power VSS primary_ground} {
  set pattern "pin\\(\"$net\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set group "pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : $type;\n    }"
  if {[regsub $pattern $text $group text] != 1} {
    error "$model: no signal pin $net to turn into a supply pin"
  }
}

# cell area
# The die area replaces the tool's figure, which sums the cell areas of every
# instance, filler included, in single precision, so it drifts with the order
# of the instances. Chip integration floorplans the block by its outline.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [format %.4f [expr {double([$die dx]) * [$die dy] / ($micron * $micron)}]]
set pattern "(cell \\(\"$design_name\"\\) \\{\\s*area : )\[0-9.\]+ *;?"
if {[regsub $pattern $text "\\1$area;" text] != 1} {
  error "$model: no area of cell $design_name"
}

set stream [open $model w]
puts -nonewline $stream $text
close $stream
