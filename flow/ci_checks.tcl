source [file dirname [info script]]/load.tcl

load_corners
read_db $flow_build/global.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set block [ord::get_db_block]
set failures {}

# constraints of each mode
# a mode's SDC is read alone in a session of its own, so each mode gets a
# fresh openroad from the make rule
set mode $::env(FLOW_MODE)
utl::teeStringBegin
read_sdc flow/constraints/$mode.sdc
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|no valid objects|no objects match} $line]} {
    lappend failures "$mode: constraint matches nothing: $line"
  }
}

# scan inputs that nothing drives until the chains are stitched are no
# endpoints yet, and inputs that a set_max_delay bounds are timed by it
set bounded {}
foreach port [get_ports {rst_n ctl_rst_n}] {
  foreach path_end [find_timing_paths -from $port -group_path_count 100000 -endpoint_path_count 1] {
    if {[$path_end is_path_delay]} {
      lappend bounded [get_full_name [get_property $path_end endpoint]]
    }
  }
}
set unstitched 0
set setup_file $flow_build/reports/unconstrained_$mode.rpt
check_setup -verbose -unconstrained_endpoints > $setup_file
set setup_channel [open $setup_file]
set setup_log [read $setup_channel]
close $setup_channel
foreach line [split $setup_log "\n"] {
  set pin [string trim $line]
  if {$pin eq "" || [string match "Warning:*" $pin]} {
    continue
  }
  if {[regexp {/(SCD|SCE)$} $pin] && [get_nets -quiet -of_objects [get_pins $pin]] in {"" NULL}} {
    incr unstitched
    continue
  }
  if {$pin ni $bounded} {
    lappend failures "$mode: unconstrained endpoint $pin"
  }
}
puts "$mode: $unstitched scan pins wait for the chains"

# macros and supplies, once
if {$mode eq "func"} {
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro [$inst getName] leaves the core"
    }
    lassign [$inst getOrigin] x y
    set grid [[ord::get_db_tech] getManufacturingGrid]
    if {$x % $grid || $y % $grid} {
      lappend failures "macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
      set next [$other getBBox]
      if {$other ne $inst && [$next xMin] < [$box xMax] && [$box xMin] < [$next xMax] && [$next yMin] < [$box yMax] && [$box yMin] < [$next yMax]} {
        lappend failures "macro [$inst getName] overlaps [$other getName]"
      }
    }
  }

  # supplies
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }

  # cells are legalized in this session only, so that the grid check sees
  # every cell on its rails
  detailed_placement
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend failures "supply net $net: $message"
    }
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "$mode: constraints, endpoints, macros and supplies clean"
