set reports $::env(REPORT_DIR)
file mkdir $reports

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# the kit, and the partition's abstract and slow view
proc read_top_lefs {} {
  read_lefs
  read_lef $::env(STATION_LEF)
}

proc read_top_timing {} {
  read_timing
  read_liberty $::env(STATION_LIB)
}

# Scan chains are stitched after the partition is placed, so its early view
# has no arc to scan_out. Such an output is held at 0, as its RTL drives it,
# and is then no unconstrained endpoint.
proc read_top_constraints {} {
  read_constraints $::env(SDC)
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == tse_station"] -filter "direction == output"] {
    if {![llength [get_timing_edges -to $pin]]} {
      set_case_analysis 0 $pin
    }
  }
}
