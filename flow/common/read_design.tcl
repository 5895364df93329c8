source flow/common/platform.tcl

set threads $::env(THREADS)
set_thread_count $threads

# kit and macro views
proc read_lefs {} {
  global tech_lef
  read_lef $tech_lef
  foreach lef [concat [cell_lefs] [macro_lefs]] {
    read_lef $lef
  }
}

# slow corner timing
proc read_timing {} {
  # timing groups on output pins, which OpenSTA skips
  suppress_message STA 1212

  # cell Liberty first, so that its units (ps, fF) are the constraints' units
  foreach lib [concat [cell_liberty slow] [macro_liberty]] {
    read_liberty $lib
  }
}

# A query in the constraints whose pattern matches nothing is only a warning
# in OpenSTA. It is made an error while the file is read, so that a renamed
# port or register stops the flow.
proc checked_query {query args} {
  set options {}
  set patterns {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word in {-filter -of_objects}} {
      lappend options $word [lindex $args [incr index]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  foreach pattern $patterns {
    if {![llength [::unchecked_$query {*}$options $pattern]]} {
      error "$query $pattern matches nothing"
    }
  }
  return [::unchecked_$query {*}$args]
}

proc read_constraints {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::unchecked_$query
    interp alias {} ::$query {} checked_query $query
  }

  set failed [catch {read_sdc $sdc} message]

  foreach query $queries {
    interp alias {} ::$query {}
    rename ::unchecked_$query ::$query
  }
  if {$failed} {
    error "$sdc: $message"
  }
}

# every endpoint has a check
proc check_constrained {report} {
  check_setup -verbose > $report
  set channel [open $report]
  set found [string trim [read $channel]]
  close $channel
  if {$found ne ""} {
    error "constraints leave endpoints or registers unchecked, see $report"
  }
}

# the kit's layer resistance and capacitance
proc set_parasitic_estimates {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

proc write_stage {database} {
  write_db $database.tmp
  file rename -force $database.tmp $database
}
