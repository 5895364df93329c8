set columns {}
set counts {}
set totals {}
foreach report $argv {
  set column [file tail [file dirname $report]]
  lappend columns $column
  set channel [open $report]
  set text [read $channel]
  close $channel

  # hierarchy section, instances of a module added up
  set hierarchy [string range $text [string first "=== design hierarchy ===" $text] end]
  set own {}
  foreach line [split $hierarchy \n] {
    if {[regexp {^\s+(\d+)\s+\S+\s+cells$} $line -> count]} {
      dict set totals $column $count
      break
    }
    if {[regexp {^\s+(\d+)\s+\S+\s+(\S+)$} $line -> count name] && $name ni {wires ports memories processes submodules}} {
      set module [lindex [split $name \$] 0]
      dict incr own $module $count
    }
  }
  dict for {module count} $own {
    dict set counts $module $column $count
  }
}

# counts include submodules
puts [format "%-18s %s" module [join [lmap column $columns {format %10s $column}] ""]]
foreach module [lsort [dict keys $counts]] {
  set row [format "%-18s" $module]
  foreach column $columns {
    set count [expr {[dict exists $counts $module $column] ? [dict get $counts $module $column] : 0}]
    append row [format %10d $count]
  }
  puts $row
}
