set root [file normalize [file dirname [info script]]/..]
source $root/flow/backend.tcl

# One corner and one mode a session, as the sign-off command times them.
set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
set libraries [dict get {slow {KIT_CELL_SLOW_LIB KIT_MACRO_SLOW_LIBS} fast {KIT_CELL_FAST_LIB KIT_MACRO_FAST_LIBS}} $corner]
foreach variable $libraries {
  foreach library $::env($variable) {
    read_liberty $library
  }
}
read_db $::env(PATHS_DATABASE)
set ::clock_tree_built 1
read_sdc [dict get [list func $::env(BACKEND_FUNC_SDC) shift $::env(BACKEND_SHIFT_SDC)] $mode]
read_spef $::env(PATHS_PARASITICS).[dict get {slow max fast min} $corner].spef

proc section {title args} {
  puts "== $title"
  if {[catch {report_checks {*}$args -format end} message]} {
    error "$title: $message"
  }
}

# the paths that the root chain of release 1.2 lined up, the gate enables,
# and reset removal at the far gated flip-flops
puts "named paths at $corner, mode $mode, parasitics $::env(PATHS_PARASITICS)"
section "worst setup" -path_delay max -group_path_count 3
section "worst hold" -path_delay min -group_path_count 3
if {$mode eq "func"} {
  section "setup into u_bridge.acc_saturated" -to [get_pins {u_bridge.acc_saturated*/D}] -path_delay max
  section "hold into the butterfly port valid flip-flops" \
    -to [get_pins {u_unit0.port_valid_*/D u_unit1.port_valid_*/D}] -path_delay min \
    -group_path_count 4 -endpoint_path_count 1
  section "hold at reg_ack" -to [get_ports reg_ack] -path_delay min
  section "clock gate enables, setup" -to [get_pins -of_objects [get_cells -hierarchical *_gate.u_cell] -filter "name == GATE"] \
    -path_delay max -group_path_count 3 -endpoint_path_count 1
  section "clock gate enables, hold" -to [get_pins -of_objects [get_cells -hierarchical *_gate.u_cell] -filter "name == GATE"] \
    -path_delay min -group_path_count 3 -endpoint_path_count 1
  section "reset removal from the core reset synchronizer" -from [get_cells {u_core_reset.*}] -path_delay min \
    -group_path_count 5 -endpoint_path_count 1
  section "reset recovery from the core reset synchronizer" -from [get_cells {u_core_reset.*}] -path_delay max \
    -group_path_count 5 -endpoint_path_count 1
} else {
  set ungated {}
  foreach cell [all_registers -cells] {
    if {[regexp {^u_(bridge|sequencer|core_reset)\.} [get_full_name $cell]]} {
      lappend ungated $cell
    }
  }
  section "shift hold from the ungated flip-flops of clk" -from $ungated -path_delay min \
    -group_path_count 5 -endpoint_path_count 1
}
puts "named paths: done"
