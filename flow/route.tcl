source [file dirname [info script]]/backend.tcl

set ::clock_tree_built 1
load_design $backend_build/cts.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# The floorplan lays the signal tracks on the cells' grid, 0.48 um across
# and 0.42 um up on every signal layer. The platform's own pitches miss that
# grid and slow the router down, so a database without these tracks stops here.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set pitch_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set pitch_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
  if {$pitch_x != 480 || $pitch_y != 420} {
    error "$layer tracks are $pitch_x x $pitch_y nm"
  }
}

# global routing
# Most of the run is detailed routing, and a crowded Metal2 slows it most,
# so Metal2 and Metal3 give up more of their capacity than the upper layers.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

pin_access
global_route -congestion_iterations 30 -congestion_report_file $reports/congestion.rpt -verbose
write_db $backend_build/global_route.odb
write_guides $backend_build/route.guide

estimate_parasitics -global_routing
report_slack global_route

# repair at global route
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -verbose
repair_timing -hold -hold_margin 0.1 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt

check_placement -verbose
estimate_parasitics -global_routing
report_slack global_route_repaired
write_db $backend_build/global_route_repaired.odb

# antennas on the global routes
repair_antennas sg13g2_antennanp -iterations 5
check_placement -verbose
check_antennas -report_file $reports/antenna_global_route.rpt
write_db $backend_build/antenna.odb

# detailed routing
detailed_routing
write_db $backend_build/route.odb
report_routing route
