# Filler goes in before detailed routing, since the decap cells have M1
# shapes that a router that did not know them could pass too close. Each
# gap takes filler of its neighbours' threshold voltage.
proc place_fillers {report} {
  global flavours flavour_tags
  set fillers {}
  foreach flavour $flavours {
    foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fillers ${name}_ASAP7_75t_[dict get $flavour_tags $flavour]
    }
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose -report_file_name $report
}

# Detailed routing alone runs on the route stage's thread count. The result
# is the router's violation count and the antenna checker's.
proc route_detailed {drc_report antenna_report} {
  global threads
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $drc_report -verbose 1
  set_thread_count $threads
  set violations [drt::detailed_route_num_drvs]
  check_antennas -report_file $antenna_report
  return [list $violations [ant::antenna_violation_count]]
}

# Extraction drops the router's patches from the database that it runs on,
# so each layout is extracted in a session of its own. Via resistance comes
# from the kit's estimates, as at sign-off.
proc extract_in_session {database spef {views {}}} {
  global platform_dir threads
  set lines [list \
    "source flow/common/read_design.tcl" \
    [list read_db $database] \
    "foreach lib \[cell_liberty slow\] { read_liberty \$lib }"]
  foreach view $views {
    lappend lines [list read_liberty $view]
  }
  lappend lines \
    "set_parasitic_estimates" \
    "define_process_corner -ext_model_index 0 X" \
    [list extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules] \
    [list write_spef $spef]
  exec [info nameofexecutable] -exit -no_init -threads $threads << [join $lines "\n"] > $spef.log 2>@ stderr
}

proc endpoint_count {side corner margin} {
  return [llength [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $margin]]
}

proc timing_summary {corners setup_margin hold_margin} {
  set lines {}
  foreach corner $corners {
    lappend lines [format "%s: setup wns %.1f ps, tns %.1f ps, %d endpoints under %d ps; hold wns %.1f ps, tns %.1f ps, %d endpoints under %d ps" \
      $corner [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [endpoint_count max $corner $setup_margin] $setup_margin \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min] \
      [endpoint_count min $corner $hold_margin] $hold_margin]
  }
  lappend lines [format "slew violations %d, capacitance violations %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  return $lines
}

proc report_paths {reports stage corners} {
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} > $reports/${stage}_setup.rpt
  foreach corner $corners {
    report_checks -path_delay min -corner $corner -group_path_count 5 > $reports/${stage}_hold_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -violators > $reports/${stage}_electrical.rpt
}

# the nets at the router's markers in a routed database
proc marker_nets {block report} {
  set nets {}
  set markers [$block findMarkerCategory DRC]
  if {$markers eq "NULL"} {
    return $nets
  }
  $markers writeTR $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL"} {
      set net [$block findNet $name]
    }
    if {$net eq "NULL"} {
      error "marker net $name is not in the database"
    }
    dict set nets [$net getName] 1
  }
  return $nets
}

proc cell_record {inst} {
  return [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# every cell and every signal net's pins, before the edits
proc layout_snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [cell_record $inst]
  }
  set connections {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set connections [$net getName] [net_pins $net]
    }
  }
  return [dict create cells $cells connections $connections]
}

# New and resized cells are legalized, and every other cell is locked. The
# result is the number of cells that could move.
proc legalize_changed {block snapshot} {
  set cells [dict get $snapshot cells]
  set status {}
  set moving 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
      dict set status $name [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    } else {
      incr moving
    }
  }
  detailed_placement
  dict for {name placement} $status {
    [$block findInst $name] setPlacementStatus $placement
  }
  return $moving
}

# cells added (by master), changed (added, resized or moved) and removed
proc layout_changes {block snapshot} {
  set cells [dict get $snapshot cells]
  set added {}
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      dict incr added [[$inst getMaster] getName]
      dict set changed $name 1
    } elseif {[dict get $cells $name] ne [cell_record $inst]} {
      dict set changed $name 1
    }
  }
  set removed 0
  foreach name [dict keys $cells] {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  return [dict create added $added changed $changed removed $removed]
}

# Cells in the rows of the named cells and the rows beside them, within a
# margin of each named cell's sides
proc neighbour_cells {block names margin} {
  set reach [expr {round($margin * [$block getDbUnitsPerMicron])}]
  set rows {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  set found {}
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    set height [$box getDY]
    foreach y [list [expr {[$box yMin] - $height}] [$box yMin] [expr {[$box yMin] + $height}]] {
      if {![dict exists $rows $y]} {
        continue
      }
      foreach entry [dict get $rows $y] {
        lassign $entry left right other
        if {$right >= [$box xMin] - $reach && $left <= [$box xMax] + $reach} {
          dict set found $other 1
        }
      }
    }
  }
  return $found
}

# The wires of every net whose pins changed, that reaches a changed cell or
# a cell named in near, or that is named in extra, are destroyed for the
# router to route anew. Every other net keeps its wires. The result is the
# nets rerouted.
proc destroy_changed_wires {block snapshot changes extra {near {}}} {
  set connections [dict get $snapshot connections]
  set reached [dict merge [dict get $changes changed] $near]
  set rerouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set redo [expr {[dict exists $extra $name] || ![dict exists $connections $name]
      || [dict get $connections $name] ne [net_pins $net]}]
    if {!$redo} {
      foreach iterm [$net getITerms] {
        if {[dict exists $reached [[$iterm getInst] getName]]} {
          set redo 1
          break
        }
      }
    }
    if {$redo} {
      destroy_wire $net
      lappend rerouted $name
    }
  }
  return $rerouted
}

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Detailed routing of a database in a session of its own, which writes the
# routed database. The router stops with DRT-1231 where a pin that keeps
# its neighbours' old wires has no access point left, so the wires of every
# net on that cell and its neighbours are destroyed, and the routing is run
# again, up to a few times. The result is the violation and antenna counts,
# the cells so freed and their nets.
#
# reaches gives what a stop frees for a cell's first stop, its second and so
# on, the last one for any later stop: a margin in um around the cell, or
# "net" for the wires of the stopped pin's own net alone. With all_pins,
# every pin that a stop names is freed, else only the first.
proc route_in_session {block stem output drc_report antenna_report {reaches {2.0}} {all_pins 0} {attempts 4}} {
  global threads
  set freed {}
  set freed_nets {}
  set stops {}
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    write_db $stem.unrouted.odb
    set script [join [list \
      "source flow/common/read_design.tcl" \
      [list read_db $stem.unrouted.odb] \
      [list set_thread_count $::env(ROUTE_THREADS)] \
      [list detailed_route -output_drc $drc_report -verbose 1] \
      [list set_thread_count $threads] \
      "puts \"violations \[drt::detailed_route_num_drvs\]\"" \
      [list check_antennas -report_file $antenna_report] \
      "puts \"antennas \[ant::antenna_violation_count\]\"" \
      [list write_stage $output]] "\n"]
    set log $stem.route_$attempt.log
    set failed [catch {exec [info nameofexecutable] -exit -no_init -threads $threads << $script > $log 2>@ stderr}]
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {!$failed && [regexp -line {^violations (\d+)$} $text -> violations] && [regexp -line {^antennas (\d+)$} $text -> antennas]} {
      file delete $stem.unrouted.odb
      return [list $violations $antennas [dict keys $freed] [dict keys $freed_nets]]
    }
    set names {}
    set pins {}
    foreach {-> name pin} [regexp -all -inline {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $text] {
      if {$name ni $names} {
        lappend names $name
        dict set pins $name $pin
      }
    }
    if {$names eq {}} {
      error "detailed routing stopped, see $log"
    }
    if {!$all_pins} {
      set names [lrange $names 0 0]
    }
    foreach name $names {
      if {[$block findInst $name] eq "NULL"} {
        error "detailed routing stopped at $name, which is not in the database, see $log"
      }
      dict incr stops $name
      set count [dict get $stops $name]
      set reach [lindex $reaches [expr {min($count, [llength $reaches]) - 1}]]
      set inst [$block findInst $name]
      if {$reach eq "net"} {
        puts "detailed routing attempt $attempt stopped at $name without access (stop $count); the pin's net is routed again"
        set iterm [$inst findITerm [dict get $pins $name]]
        if {$iterm eq "NULL"} {
          error "detailed routing stopped at pin [dict get $pins $name] of $name, which is not in the database, see $log"
        }
        set iterms [list $iterm]
      } else {
        puts "detailed routing attempt $attempt stopped at $name without access (stop $count); the nets of its neighbours within $reach um are routed again"
        set iterms {}
        set cells [neighbour_cells $block [list $name] $reach]
        dict set cells $name 1
        foreach other [dict keys $cells] {
          dict set freed $other 1
          lappend iterms {*}[[$block findInst $other] getITerms]
        }
      }
      foreach iterm $iterms {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set freed_nets [$net getName] 1
          destroy_wire $net
        }
      }
    }
  }
  error "detailed routing stopped on pins without access after $attempts attempts"
}

proc added_area {block added} {
  set micron [$block getDbUnitsPerMicron]
  set area 0.0
  set count 0
  dict for {master number} $added {
    set cell [[ord::get_db] findMaster $master]
    set area [expr {$area + $number * double([$cell getWidth]) * [$cell getHeight] / $micron / $micron}]
    incr count $number
  }
  return [list $count $area]
}
