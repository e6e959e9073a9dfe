source [file dirname [info script]]/load.tcl

load_corners
read_db $flow_build/floorplan.odb
read_sdc flow/constraints/func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# port buffers
buffer_ports

# buffer_ports leaves out inputs under case analysis, so the scan controls get
# their buffers by hand
foreach port {scan_en scan_mode} {
  set loads [get_pins -of_objects [get_nets $port] -filter "direction == input"]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# global placement
global_placement -timing_driven -density $place_density
global_connect
write_db $flow_build/global.odb
if {[info exists ::env(FLOW_STOP)] && $::env(FLOW_STOP) eq "global"} {
  exit
}

# electrical repair
estimate_parasitics -placement
repair_design

# setup repair at the slow corner, fast corner loaded
repair_timing -setup -verbose
detailed_placement
check_placement -verbose
global_connect
write_db $flow_build/placed.odb
write_def $flow_build/placed.def

# reports
set reports $flow_build/reports
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -format full_clock_expanded > $reports/placed_setup_slow.rpt
report_checks -path_delay max -scenes slow -group_path_count 100 -endpoint_path_count 1 -sort_by_slack \
  -format end > $reports/placed_setup_slow_ends.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} > $reports/placed_hold_fast.rpt
set summary [open $reports/placed_summary.rpt w]
foreach corner {slow fast} {
  foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene $corner $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $side]]
    puts $summary [format "%-5s %-5s worst %8.3f ns  total %10.3f ns" $corner $check $worst $total]
  }
}
close $summary
utl::redirectFileBegin $reports/placed_area.rpt
report_design_area
utl::redirectFileEnd
report_cell_usage -verbose -file $reports/placed_cells.json
