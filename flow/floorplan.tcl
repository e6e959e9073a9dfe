source [file dirname [info script]]/load.tcl

load_views
load_corners
read_verilog $flow_build/1_synth.v
link_design $design_name

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# netlist cleanup
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]
set synthesized_cells [llength [get_cells *]]
remove_buffers
puts "cells: $synthesized_cells synthesized, [llength [get_cells *]] without the mapper's buffers"

# outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# the outline is held at the size that release 1.2 derived from its netlist
# (52% starting utilization), so that the chip sees the same block
set site_width 0.48
set row_height 3.78
set core_x0 [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y0 [expr {ceil($core_margin / $row_height) * $row_height}]
lassign $die_size die_width die_height
set core_width [expr {$die_width - 2 * $core_x0}]
set core_height [expr {$die_height - 2 * $core_y0}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6 ||
    abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
  error "core $core_width x $core_height um is off the site and row grids"
}
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# later stages add cells, so the area that sized the core is kept in the
# database for the floorplan check
odb::dbDoubleProperty_create $block flow_cell_area $cell_area
odb::dbDoubleProperty_create $block flow_macro_area $macro_area
set outline [format "die %.2f x %.2f um, core %.2f x %.2f um (%.0f um2), cells %.0f um2, macros %.0f um2, utilization %.2f%%" \
  $die_width $die_height $core_width $core_height [expr {$core_width * $core_height}] $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts "outline: $outline"
set report [open $flow_build/reports/floorplan.rpt w]
puts $report $outline

# the platform's tracks miss the cell grid (0.48 um sites, 3.78 um rows),
# which slows detailed routing, so the signal layers get 0.48 um in x and
# 0.42 um in y
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $min_route_layer-[lindex $signal_layers 1]

# macros by role
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set roles {}
  dict for {role match} $macro_roles {
    lassign $match master pattern
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend roles $role
    }
  }
  if {[llength $roles] != 1} {
    error "macro [$inst getName] matches roles {$roles}"
  }
  dict set macros [lindex $roles 0] $inst
}
if {[dict size $macros] != 8} {
  error "found macros for [dict keys $macros], not all eight"
}

proc macro_size {role} {
  set master [[dict get $::macros $role] getMaster]
  return [list [expr {[$master getWidth] / double($::units)}] [expr {[$master getHeight] / double($::units)}]]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

lassign [macro_size snap0] snap_width snap_height
lassign [macro_size code] code_width code_height
lassign [macro_size acc] acc_width acc_height
lassign [macro_size wb0a] bank_width bank_height

# rows
# the south channel holds both butterfly units, the product unit, the peak
# tracker and the sequencer, so it takes the larger share of the height that
# the three rows leave
set free_height [expr {$core_y1 - $core_y0 - $snap_height - $acc_height - $bank_height}]
set south_channel [snap [expr {$free_height * $south_channel_share}] $row_height]
set middle_y [expr {$core_y0 + $bank_height + $south_channel}]
set middle_y [expr {$core_y0 + [snap [expr {$middle_y - $core_y0}] $row_height]}]

set position(snap0) [list $core_x0 [expr {$core_y1 - $snap_height}]]
set position(snap1) [list [expr {$core_x0 + $snap_width + $macro_gap}] [expr {$core_y1 - $snap_height}]]
set position(code) [list [expr {$core_x1 - $code_width}] [expr {$core_y1 - $code_height}]]
set position(wb0a) [list $core_x0 $middle_y]
set position(acc) [list [expr {$core_x0 + $bank_width + $macro_gap}] $middle_y]
set position(wb1a) [list [expr {$core_x0 + $bank_width + $acc_width + 2 * $macro_gap}] $middle_y]
set position(wb0b) [list $core_x0 $core_y0]
set position(wb1b) [list [lindex $position(wb1a) 0] $core_y0]

set orientation [dict create]
foreach role [concat $north_row $middle_row] {
  dict set orientation $role R0
}
foreach role $south_row {
  dict set orientation $role MX
}

# positions snap to the site grid toward the inside of the core
foreach role [dict keys $macros] {
  lassign $position($role) x y
  lassign [macro_size $role] width height
  set x [expr {$core_x0 + ceil(($x - $core_x0) / $site_width - 1e-6) * $site_width}]
  if {$x + $width > $core_x1 + 1e-6} {
    set x [expr {$x - $site_width}]
  }
  set y [expr {$core_y0 + ceil(($y - $core_y0) / $row_height - 1e-6) * $row_height}]
  if {$y + $height > $core_y1 + 1e-6} {
    set y [expr {$y - $row_height}]
  }
  if {$x < $core_x0 - 1e-6 || $y < $core_y0 - 1e-6 || $x + $width > $core_x1 + 1e-6 || $y + $height > $core_y1 + 1e-6} {
    error "$role at ($x, $y) does not fit in the core"
  }
  set inst [dict get $macros $role]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [dict get $orientation $role] -exact
  $inst setPlacementStatus FIRM
  set position($role) [list $x $y]
  puts $report [format "macro %-5s %-32s at (%.2f, %.2f) %s" $role [$inst getName] $x $y [dict get $orientation $role]]
}

# the gap between SNAP1 and CODE is the one that a narrow core closes
set north_gap [expr {[lindex $position(code) 0] - [lindex $position(snap1) 0] - $snap_width}]
if {$north_gap < $macro_gap} {
  error "gap between SNAP1 and CODE is $north_gap um"
}
puts $report [format "gap between SNAP1 and CODE %.2f um" $north_gap]
close $report

# keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
proc spread_pins {ports layer side from to} {
  set count [llength $ports]
  set step [expr {($to - $from) / $count}]
  set i 0
  foreach port $ports {
    set along [expr {$from + ($i + 0.5) * $step}]
    switch $side {
      west {
        set location [list 0.5 [snap $along 0.42]]
        set size {1.0 0.2}
      }
      north {
        set location [list [snap $along 0.48] [expr {$::die_height - 0.5}]]
        set size {0.2 1.0}
      }
      south {
        set location [list [snap $along 0.48] 0.5]
        set size {0.2 1.0}
      }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    incr i
  }
}

proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}

set samples_bottom [expr {[lindex $position(wb0a) 1] + $bank_height}]
set samples_top [lindex $position(snap0) 1]
spread_pins [concat [port_names smp_valid] [port_names smp_data*]] $pin_layer_horizontal west $samples_bottom $samples_top

set control_west [expr {[lindex $position(snap1) 0] + $snap_width}]
set control_east [lindex $position(code) 0]
set control_ports [concat {clk rst_n ctl_clk ctl_rst_n} [port_names reg_req] [port_names reg_we] \
  [port_names reg_addr*] [port_names reg_wdata*] [port_names reg_ack] [port_names reg_rdata*] [port_names irq_*]]
spread_pins $control_ports $pin_layer_vertical north $control_west $control_east

set scan_west [lindex $position(acc) 0]
set scan_east [expr {$scan_west + $acc_width}]
set scan_ports [concat {scan_mode scan_en} [port_names scan_in*] [port_names scan_out*]]
spread_pins $scan_ports $pin_layer_vertical south $scan_west $scan_east

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no side"
  }
}

# scan flip-flops go in before the grid, since scan_replace crashes on this
# kit once the power grid exists
set_dft_config -max_chains $scan_chains -clock_mixing no_mix \
  -scan_enable_name_pattern scan_en -scan_in_name_pattern {scan_in[{}]} -scan_out_name_pattern {scan_out[{}]}
scan_replace
report_dft_config

source [file dirname [info script]]/pdn.tcl
source [file dirname [info script]]/spares.tcl

write_db $flow_build/floorplan.odb
