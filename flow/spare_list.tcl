source [file dirname [info script]]/backend.tcl

read_db $backend_build/6_final.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# one line a spare: name, cell, lower-left x and y in um, orientation
set lines {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend lines [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
      [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] [$inst getOrient]]
  }
}
if {![llength $lines]} {
  error "no spare cells in $backend_build/6_final.odb"
}
file mkdir $backend_build/views
set listing [open $backend_build/views/${design_name}_spares.txt w]
puts $listing [join [lsort -dictionary $lines] "\n"]
close $listing
puts "spare list: [llength $lines] cells"
