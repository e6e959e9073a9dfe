source [file dirname [info script]]/backend.tcl

set ::clock_tree_built 1
set step $::env(BACKEND_STEP)

# Extraction drops the router's patches from the database in memory, so the
# routed parasitics come from a session of their own.
if {$step eq "extract"} {
  read_db $backend_build/route.odb
  write_parasitics $backend_build/route
  exit
}

load_design $backend_build/route.odb
read_parasitics $backend_build/route
report_slack eco_before
report_clock_slews eco_before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_before_electrical.rpt

set block [ord::get_db_block]

# repair on the routed wires
# The routed extraction reads hold up to 0.3 ns worse than the global route
# estimate where a gated tree meets the ungated register tree, and a few SRAM
# inputs past the 0.6 ns slew limit, so the last misses are repaired here and
# the nets they touch are routed again. The slew and capacitance margins
# cover the change that routing these nets again brings.
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
utl::redirectStringBegin
report_check_types -max_capacitance -violators
set heavy [lsort -unique [lmap {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} \
  [utl::redirectStringEnd]] {set pin}]]
utl::redirectStringBegin
report_check_types -max_slew -violators
set slow [lsort -unique [lmap {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} \
  [utl::redirectStringEnd]] {set pin}]]
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20

# Once incremental routing has started, repair_design reads the global routes,
# and a net that the detailed router took round a macro can read under its
# limit there (a flop output at 313 fF against 300 fF on the routed
# extraction). An output over its limit on the routed extraction that the
# repair left alone gets a buffer beside it.
set index 0
foreach pin $heavy {
  set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $pin]]]
  if {$inst eq "NULL" || [dict get $cells [$inst getName]] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  set net [pin_net $inst [file tail $pin]]
  set driver [driver_of $net]
  set new_loads [lmap load [loads_of $net] {expr {[dict exists $cells [[$load getInst] getName]] ? [continue] : 1}}]
  if {$driver eq "NULL" || [$driver getInst] ne $inst || [llength $new_loads]} {
    continue
  }
  lassign [$inst getLocation] x y
  set units [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [sta::find_net [$net getName]] \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name eco_load_$index -net_name eco_load_$index
  puts "$pin given a buffer for its load"
  incr index
}

# An SRAM input can also read over its 0.6 ns slew limit on the routed
# extraction and under it on the global routes, when the gate ahead of it takes
# a slow edge from a weak driver on a long net (u_capture.u_snap0.u_macro/A_REN
# at 0.68 ns behind an sg13g2_inv_1 whose input an sg13g2_buf_1 drove on
# 0.26 pF). The gate and the drivers of its inputs are sized up, unless the
# repair has already changed the gate.
proc size_up {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(sg13g2_(?:buf|inv|nand2|nor2|and2|or2))_([0-9]+)$} $master -> base drive]} {
    return
  }
  foreach size {4 2} {
    if {$size > $drive && [[ord::get_db] findMaster ${base}_$size] ne "NULL"} {
      replace_cell [$inst getName] ${base}_$size
      puts "[$inst getName] sized from $master to ${base}_$size"
      return
    }
  }
}

foreach pin $slow {
  set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $pin]]]
  if {$inst eq "NULL"} {
    continue
  }
  set driver [driver_of [pin_net $inst [file tail $pin]]]
  if {$driver eq "NULL"} {
    continue
  }
  set gate [$driver getInst]
  if {![dict exists $cells [$gate getName]]
      || [dict get $cells [$gate getName]] ne [list [$gate getLocation] [[$gate getMaster] getName]]} {
    continue
  }
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set source [driver_of [$iterm getNet]]
      if {$source ne "NULL"} {
        size_up [$source getInst]
      }
    }
  }
  size_up $gate
}

repair_timing -hold -hold_margin 0.05 -verbose

# repair_timing can leave an endpoint short of hold (RSZ-0064). A scan input
# that is still short gets a delay cell of its own, which only the chain
# path passes through.
set short [dict create]
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin lib_pin_name] eq "SCD"} {
    dict set short [get_full_name $pin] $pin
  }
}
set index 0
dict for {name pin} $short {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -buffer_name scan_hold_$index -net_name scan_hold_$index
  incr index
}
puts "scan inputs given a delay cell: $index"
detailed_placement

set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [dict get $cells $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "nets routed again after repair: $touched"
global_route -end_incremental -congestion_report_file $reports/congestion_routed_repair.rpt
detailed_routing
check_placement -verbose
write_db $backend_build/route_eco.odb
report_routing eco

