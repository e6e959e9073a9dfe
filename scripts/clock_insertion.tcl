set root [file normalize [file dirname [info script]]/..]
source $root/flow/backend.tcl

# One corner a session, since with several loaded the arrival properties give
# the worst over all of them.
set corner $::env(CLOCK_CORNER)
set libraries [dict get {slow {KIT_CELL_SLOW_LIB KIT_MACRO_SLOW_LIBS} fast {KIT_CELL_FAST_LIB KIT_MACRO_FAST_LIBS}} $corner]
foreach variable $libraries {
  foreach library $::env($variable) {
    read_liberty $library
  }
}
read_db $::env(CLOCK_DATABASE)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(BACKEND_FUNC_SDC)
if {[info exists ::env(CLOCK_PARASITICS)] && $::env(CLOCK_PARASITICS) ne ""} {
  read_spef $::env(CLOCK_PARASITICS).[dict get {slow max fast min} $corner].spef
  set parasitics "extracted, $::env(CLOCK_PARASITICS)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set block [ord::get_db_block]

# clock path of each sink
# The walk from a clock pin back to its port notes the first clock gate and
# the tap buffer that it passes.
proc upstream {net} {
  set gate ""
  set tap ""
  set cells 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set ports [lmap bterm [$net getBTerms] {$bterm getName}]
      if {[llength $ports] != 1} {
        error "clock net [$net getName] has no driver"
      }
      return [list [lindex $ports 0] $gate $tap $cells]
    }
    set inst [$driver getInst]
    incr cells
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      set net [pin_net $inst CLK]
    } elseif {[is_buffer $inst]} {
      if {$tap eq "" && [regexp {^(clk|ctl_clk)_tap_} [$inst getName]]} {
        set tap [$inst getName]
      }
      set net [pin_net $inst A]
    } else {
      error "clock net [$net getName] is driven by [$inst getName], neither a buffer nor a clock gate"
    }
  }
}

set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst findITerm GCLK] ne "NULL" || [is_buffer $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [clock_root $net] eq ""} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      set kind sram
    } elseif {$pin eq "CLK" && [$inst findITerm SCD] ne "NULL"} {
      set kind flop
    } else {
      continue
    }
    lappend sinks [list "[$inst getName]/$pin" $kind {*}[upstream $net]]
  }
}
if {![llength $sinks]} {
  error "no clock sinks found"
}

proc spread {values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%5d  min %6.3f  mean %6.3f  max %6.3f  skew %6.3f ns" [llength $values] \
    [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}

set output [open $::env(CLOCK_REPORT) w]
puts $output "clock insertion of [llength $sinks] sinks at the $corner corner, late rising arrival at the clock pin, parasitics $parasitics"
foreach sink $sinks {
  lassign $sink name kind port gate tap cells
  set arrival [get_property [sta::find_pin $name] arrival_max_rise]
  if {$arrival eq "" || $arrival > 1e20} {
    error "$name has no clock arrival"
  }
  set gate_name [expr {$gate eq "" ? "ungated" : $gate}]
  set tap_name [expr {$tap eq "" ? "no tap" : $tap}]
  lappend groups($port|$kind|all|) $arrival
  lappend groups($port|$kind|tap|$tap_name) $arrival
  lappend groups($port|$kind|gate|$gate_name) $arrival
  lappend depths($port|$kind|all|) $cells
  lappend depths($port|$kind|tap|$tap_name) $cells
  lappend depths($port|$kind|gate|$gate_name) $cells
}
foreach key [lsort [array names groups]] {
  lassign [split $key |] port kind level name
  set label [expr {$level eq "all" ? "$kind all" : "$kind $level $name"}]
  set levels [lsort -integer $depths($key)]
  puts $output [format "%-5s %-8s %-42s %s  cells %d-%d" $corner $port $label [spread $groups($key)] \
    [lindex $levels 0] [lindex $levels end]]
}
close $output
puts "clock insertion: done, [llength $sinks] sinks at $corner"
