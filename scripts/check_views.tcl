set design tamegan_acq
set views $::env(CHECK_VIEWS)
set mode $::env(CHECK_MODE)
set failed 0

proc item {name body} {
  if {[catch {uplevel 1 $body} detail] == 1} {
    puts "FAIL $name: $detail"
    incr ::failed
  } else {
    puts "PASS $name: $detail"
  }
}

proc first {names} {
  set shown [lrange [lsort -dictionary $names] 0 4]
  if {[llength $names] > 5} {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  return [join $shown ", "]
}

proc compare_ports {reference other} {
  set problems {}
  set missing [lmap name [dict keys $reference] {expr {[dict exists $other $name] ? [continue] : $name}}]
  set extra [lmap name [dict keys $other] {expr {[dict exists $reference $name] ? [continue] : $name}}]
  set turned [lmap name [dict keys $reference] {
    expr {[dict exists $other $name] && [dict get $other $name] ne [dict get $reference $name] ? $name : [continue]}
  }]
  if {[llength $missing]} {
    lappend problems "missing [first $missing]"
  }
  if {[llength $extra]} {
    lappend problems "extra [first $extra]"
  }
  foreach name [lrange $turned 0 4] {
    lappend problems "$name is [dict get $other $name], the netlist has [dict get $reference $name]"
  }
  if {[llength $problems]} {
    error [join $problems "; "]
  }
  return "[dict size $other] pins match the netlist's ports"
}

proc direction {name} {
  return [dict get {input input output output inout inout bidirect inout INPUT input OUTPUT output INOUT inout} $name]
}

# views
read_lef $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF)
foreach lef $::env(KIT_MACRO_LEFS) {
  read_lef $lef
}
read_lef $views/$design.lef
read_liberty $::env(KIT_CELL_SLOW_LIB)
foreach lib $::env(KIT_MACRO_SLOW_LIBS) {
  read_liberty $lib
}
foreach corner {slow fast} {
  read_liberty $views/${design}_$corner.lib
}
read_verilog $views/$design.v
link_design $design

set netlist_ports {}
foreach port [get_ports *] {
  dict set netlist_ports [get_full_name $port] [direction [get_property $port direction]]
}

# abstract and models, once
if {$mode eq "func"} {
  set master [[ord::get_db] findMaster $design]
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]

  item "lef macro" {
    if {$master eq "NULL"} {
      error "the LEF has no macro $design"
    }
    lassign $::env(CHECK_DIE) die_width die_height
    set width [expr {double([$master getWidth]) / $micron}]
    set height [expr {double([$master getHeight]) / $micron}]
    if {[$master getType] ne "BLOCK"} {
      error "CLASS [$master getType], not BLOCK"
    }
    if {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
      error "SIZE $width BY $height, the final database's die is $die_width by $die_height um"
    }
    format "CLASS BLOCK, SIZE %.3f BY %.3f um as the die" $width $height
  }

  set lef_ports {}
  set supplies {}
  if {$master ne "NULL"} {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supplies [$mterm getName] $mterm
      } else {
        dict set lef_ports [$mterm getName] [direction [$mterm getIoType]]
      }
    }
  }
  item "lef pins" {
    compare_ports $netlist_ports $lef_ports
  }

  item "lef supply pins" {
    set found {}
    foreach {name use} {VDD POWER VSS GROUND} {
      if {![dict exists $supplies $name]} {
        error "no $use pin $name"
      }
      set mterm [dict get $supplies $name]
      if {[$mterm getSigType] ne $use} {
        error "$name is [$mterm getSigType], not $use"
      }
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL"} {
            lappend layers [$layer getName]
          }
        }
      }
      set layers [lsort -unique $layers]
      if {$layers ne "TopMetal2"} {
        error "$name has shapes on [expr {[llength $layers] ? [join $layers ", "] : "no layer"}], not on TopMetal2 alone"
      }
      lappend found "$name $use"
    }
    set others [lmap name [dict keys $supplies] {expr {$name in {VDD VSS} ? [continue] : $name}}]
    if {[llength $others]} {
      error "other supply pins [first $others]"
    }
    return "[join $found " and "] on TopMetal2"
  }

  foreach corner {slow fast} {
    set cell [get_lib_cells -quiet ${design}_$corner/$design]
    set lib_ports {}
    if {$cell ne ""} {
      foreach pin [get_lib_pins ${design}_$corner/$design/*] {
        if {![$pin is_bus]} {
          dict set lib_ports [get_full_name $pin] [direction [get_property $pin direction]]
        }
      }
    }
    item "$corner liberty pins" {
      if {$cell eq ""} {
        error "${design}_$corner.lib has no cell $design"
      }
      set supplies [lmap name {VDD VSS} {expr {[dict exists $lib_ports $name] ? "$name [dict get $lib_ports $name]" : [continue]}}]
      if {[llength $supplies] && ![dict exists $netlist_ports VDD]} {
        error "the supplies are signal pins of the model ([join $supplies ", "]) and no ports of the netlist"
      }
      compare_ports $netlist_ports $lib_ports
    }

    item "$corner liberty area" {
      if {$cell eq ""} {
        error "no cell"
      }
      lassign $::env(CHECK_DIE) die_width die_height
      set area [get_property $cell area]
      set die_area [expr {$die_width * $die_height}]
      # the reader keeps areas in single precision, about 0.3 um2 here
      if {abs($area - $die_area) > 1.0} {
        error [format "area %.1f um2, the die is %.1f um2" $area $die_area]
      }
      format "area %.1f um2 as the die" $area
    }

    # arcs by related pin, role and port
    set arcs {}
    if {$cell ne ""} {
      foreach arc_set [$cell timing_arc_sets] {
        set from [$arc_set from]
        if {$from eq "NULL"} {
          continue
        }
        foreach arc [$arc_set timing_arcs] {
          dict set arcs [$from name],[$arc role],[[$arc_set to] name] 1
        }
      }
    }
    item "$corner liberty arcs" {
      if {$cell eq ""} {
        error "no cell"
      }
      set problems {}
      foreach clock {clk ctl_clk} {
        set pin [get_lib_pins -quiet ${design}_$corner/$design/$clock]
        if {$pin eq "" || ![get_property $pin is_clock]} {
          lappend problems "$clock is no clock pin"
        }
      }
      set count 0
      foreach {clock pattern roles} {
        clk {smp_data* smp_valid} {setup hold}
        ctl_clk {reg_req reg_we reg_addr* reg_wdata*} {setup hold}
        ctl_clk {reg_ack reg_rdata* irq_done} {{Reg Clk to Q}}
      } {
        foreach port [get_ports $pattern] {
          foreach role $roles {
            set name [get_full_name $port]
            if {[dict exists $arcs $clock,$role,$name]} {
              incr count
            } else {
              lappend problems "no $role arc from $clock to $name"
            }
          }
        }
      }
      if {[llength $problems]} {
        error "[llength $problems] problems: [first $problems]"
      }
      return "clk and ctl_clk are clocks, $count setup, hold and clock-to-output arcs on the sample and register ports"
    }
  }
}

# constraints of the mode
set sdc $views/${design}_$mode.sdc
item "$mode sdc portable" {
  set input [open $sdc]
  set text [read $input]
  close $input
  set local [list [file normalize [pwd]] $::env(PDK_ROOT) $::env(FLOW_HOME)]
  set number 0
  foreach line [split $text "\n"] {
    incr number
    if {[regexp {^\s*#} $line]} {
      continue
    }
    if {[regexp {(^|[;\[])\s*source\M} $line]} {
      error "line $number sources a file: $line"
    }
    if {[regexp {(^|[\s\{\"'\[])(~?/[^\s\}\]\"']*)} $line -> _ path]} {
      error "line $number names the path $path: $line"
    }
    foreach folder $local {
      if {[string length $folder] > 1 && [string first $folder $line] >= 0} {
        error "line $number names $folder: $line"
      }
    }
  }
  return "no source command and no path of this machine in [expr {$number - 1}] lines"
}

set sdc_read 0
item "$mode sdc read" {
  read_sdc $sdc
  set sdc_read 1
  return "read on the linked netlist"
}

if {$sdc_read} {
  item "$mode sdc clocks" {
    set periods [dict get {func {clk 11.764 ctl_clk 25.0} shift {clk 40.0 ctl_clk 40.0}} $mode]
    set found {}
    foreach clock [get_clocks *] {
      set name [get_full_name $clock]
      set sources [lmap pin [get_property $clock sources] {get_full_name $pin}]
      if {![dict exists $periods $name]} {
        error "unexpected clock $name"
      }
      if {abs([get_property $clock period] - [dict get $periods $name]) > 0.0005} {
        error "$name has a period of [get_property $clock period] ns, not [dict get $periods $name]"
      }
      if {$sources ne $name} {
        error "$name is created on $sources, not on the port $name"
      }
      lappend found "$name [dict get $periods $name] ns"
    }
    set absent [lmap name [dict keys $periods] {expr {[llength [get_clocks -quiet $name]] ? [continue] : $name}}]
    if {[llength $absent]} {
      error "no clock [join $absent ", "]"
    }
    join $found ", "
  }

  item "$mode sdc case analysis" {
    set value [dict get {func 0 shift 1} $mode]
    foreach name {scan_en scan_mode} {
      set pin [sta::get_port_pin [get_ports $name]]
      set held [sta::pin_case_logic_value $pin]
      if {$held ne $value} {
        error "$name is held at $held, not $value"
      }
    }
    return "scan_en and scan_mode held at $value"
  }

  # check_setup also lists endpoints that only a set_max_delay from a port
  # bounds, since it looks for exceptions to a pin alone, so those are counted
  item "$mode sdc endpoints" {
    set report $::env(CHECK_WORK)/unconstrained_$mode.rpt
    check_setup -verbose -unconstrained_endpoints > $report
    set input [open $report]
    set lines [split [string trim [read $input]] "\n"]
    close $input
    set listed 0
    set pins {}
    foreach line $lines {
      set line [string trim $line]
      if {$line eq ""} {
        continue
      } elseif {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> listed]} {
        continue
      }
      lappend pins $line
    }
    if {[llength $pins] != $listed} {
      error "check_setup listed $listed endpoints and [llength $pins] lines, see $report"
    }
    set bounded 0
    set open {}
    foreach name $pins {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        error "check_setup listed $name, which is no pin or port"
      }
      set path_delay 0
      foreach path_end [find_timing_paths -to $pin -path_delay max -endpoint_path_count 1 -group_path_count 1] {
        if {[$path_end is_path_delay]} {
          set path_delay 1
        }
      }
      if {$path_delay} {
        incr bounded
      } else {
        lappend open $name
      }
    }
    if {[llength $open]} {
      error "[llength $open] unconstrained endpoints: [first $open]"
    }
    return "no unconstrained endpoint, $bounded timed by a set_max_delay alone"
  }
}

puts "read back: $mode session done, $failed failed"
