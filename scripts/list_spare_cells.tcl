source flow/common/spare_cells.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# every spare cell of the level, in the level's own coordinates
set rows {}
foreach inst [$block getInsts] {
  if {![string match $spare_prefix* [$inst getName]]} continue
  set box [$inst getBBox]
  lappend rows [format "%s,%s,%.3f,%.3f,%s,%s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
    [$inst getOrient] [$inst getPlacementStatus]]
}
if {![llength $rows]} {
  error "$::env(DATABASE) holds no spare cell"
}

set channel [open $::env(OUTPUT).tmp w]
puts $channel "instance,master,x_um,y_um,orientation,status"
puts $channel [join [lsort -dictionary $rows] \n]
close $channel
file rename -force $::env(OUTPUT).tmp $::env(OUTPUT)
puts "[llength $rows] spare cells listed in $::env(OUTPUT)"
