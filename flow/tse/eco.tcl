source flow/common/read_design.tcl
source flow/tse/load.tcl

read_db $::env(ROUTED)
set block [ord::get_db_block]
set stem [file rootname $::env(DATABASE)]
set corners {slow fast}

# Extraction drops the router's patches from the database that it runs on,
# so each layout is extracted in a session of its own.
proc extract_in_session {database spef} {
  global platform_dir threads
  set script [join [list \
    "source flow/common/read_design.tcl" \
    [list read_db $database] \
    "foreach lib \[cell_liberty slow\] { read_liberty \$lib }" \
    [list read_liberty $::env(STATION_LIB)] \
    "set_parasitic_estimates" \
    "define_process_corner -ext_model_index 0 X" \
    [list extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules] \
    [list write_spef $spef]] "\n"]
  exec [info nameofexecutable] -exit -no_init -threads $threads << $script > $spef.log 2>@ stderr
}

# Scan shift times clk and pclk together with the test controls high,
# which the functional constraints cannot show: test_mode takes rst_n and
# presetn straight to the reset synchronizers' set and reset pins, and
# crossings and scan inputs between the two clocks get hold checks. A
# session of its own reads the shift mode's constraints and lists each
# endpoint under the margin with its worst slack in ps.
proc shift_hold_misses {database spef margin} {
  global threads
  set script [join [list \
    "source flow/common/read_design.tcl" \
    "source flow/tse/load.tcl" \
    [list read_db $database] \
    "read_top_corners" \
    [list read_spef -corner slow $spef] \
    [list read_spef -corner fast $spef] \
    "set ::clock_tree_built 1" \
    [list set ::env(SDC) [string map {.func. .shift.} $::env(SDC)]] \
    "read_top_constraints" \
    "set_propagated_clock \[all_clocks\]" \
    "foreach path \[find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin\] {" \
    "  puts \"miss \[get_full_name \[\$path pin\]\] \[expr {1e12 * \[\$path slack\]}\]\"" \
    "}"] "\n"]
  set output [exec [info nameofexecutable] -exit -no_init -threads $threads << $script 2>@ stderr]
  set misses {}
  foreach line [split $output "\n"] {
    if {[regexp {^miss (\S+) (\S+)$} $line -> pin slack]} {
      if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} {
        dict set misses $pin $slack
      }
    }
  }
  return $misses
}

# Filler comes out before the parasitics are read. Taken off the supply nets
# later, it leaves the estimates out of date, and repair stops (EST-0104).
remove_fillers

# Repair estimates the nets that it changes from placement, and every other
# net keeps its extracted parasitics, which are read over the estimates.
read_top_corners
set_top_dont_use
set_top_parasitic_estimates
estimate_parasitics -placement
extract_in_session $::env(ROUTED) $stem.before.spef
foreach corner $corners {
  read_spef -corner $corner $stem.before.spef
}

# The constraints pick their reference register by the clock arrivals, so
# they are read once the parasitics are in, as at sign-off.
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]

# What routing and extraction leave under the margins, on the track
# builder's merge paths and on scan paths that cross between two taps, is
# repaired here. Setup keeps 5 ps and hold 5 ps, and both are repaired to
# 10 ps, since the new wires move slack once extracted.
set setup_margin 5
set hold_margin 5
set repair_margin 10

proc endpoint_count {side corner margin} {
  return [llength [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $margin]]
}

proc timing_summary {} {
  global corners hold_margin setup_margin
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

proc report_paths {stage} {
  global reports corners
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} > $reports/${stage}_setup.rpt
  foreach corner $corners {
    report_checks -path_delay min -corner $corner -group_path_count 5 > $reports/${stage}_hold_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -violators > $reports/${stage}_electrical.rpt
}

set before [timing_summary]
report_paths eco_before

proc cell_record {inst} {
  return [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
}

# cells before the edits
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_record $inst]
}

# Each shift-mode miss gets delay buffers in front of its pin, one for
# every 10 ps that it lacks at its worst corner, about a buffer's delay at
# the fast corner; the functional paths through these pins have hundreds of
# ps to spare.
set shift_margin 5
set shift_before [shift_hold_misses $::env(ROUTED) $stem.before.spef $shift_margin]
set shift_buffer BUFx2_ASAP7_75t_$primary_tag
set shift_buffers 0
dict for {pin slack} $shift_before {
  set count [expr {int(ceil(($shift_margin - $slack) / 10.0))}]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $shift_buffer -load_pins [sta::find_pin $pin] \
      -buffer_name eco_shift_$shift_buffers -net_name eco_shift_net_$shift_buffers
    incr shift_buffers
  }
}
puts "shift-mode hold: [dict size $shift_before] endpoints under $shift_margin ps, $shift_buffers delay buffers"

# repair, slew and capacitance first, then setup, then hold
repair_design
repair_timing -setup -setup_margin $repair_margin -skip_last_gasp
repair_top_hold $repair_margin $repair_margin

# New cells take the region that they stand in; only they and resized cells
# are legalized, every other cell is locked.
regroup_by_location
set status {}
set moving 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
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
check_placement -verbose -report_file_name $reports/eco_place_check.rpt

# cells added, resized or moved
set added {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    dict incr added [[$inst getMaster] getName]
    dict set changed $name 1
  } elseif {[dict get $cells_before $name] ne [cell_record $inst]} {
    dict set changed $name 1
  }
}
set removed 0
dict for {name state} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

# Routed again only where nets changed, the router can stop on a pin of an
# unchanged cell beside a new one (DRT-1231, no access point), and the
# ECO touches cells all over the spine. So every signal wire is destroyed
# and the design is routed again in full, from new guides.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $reports/congestion_eco.rpt

# filler before detailed routing, as at the route stage
set fillers {}
foreach flavour $flavours {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${name}_ASAP7_75t_[dict get $flavour_tags $flavour]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose -report_file_name $reports/eco_fill_check.rpt

# detailed route
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
set_thread_count $threads
set violations [drt::detailed_route_num_drvs]
check_antennas -report_file $reports/eco_antenna.rpt
set antennas [ant::antenna_violation_count]

write_stage $::env(DATABASE)

# timing on the routed result
extract_in_session $::env(DATABASE) $stem.spef
foreach corner $corners {
  read_spef -corner $corner $stem.spef
}
set after [timing_summary]
report_paths eco_after
set shift_after [shift_hold_misses $::env(DATABASE) $stem.spef $shift_margin]

set micron [$block getDbUnitsPerMicron]
set added_area 0.0
set added_count 0
dict for {master count} $added {
  set cell [[ord::get_db] findMaster $master]
  set added_area [expr {$added_area + $count * double([$cell getWidth]) * [$cell getHeight] / $micron / $micron}]
  incr added_count $count
}

set channel [open $reports/eco.txt w]
puts $channel "before, on [file tail $::env(ROUTED)]:"
foreach line $before {
  puts $channel "  $line"
}
puts $channel "after, on [file tail $::env(DATABASE)]:"
foreach line $after {
  puts $channel "  $line"
}
puts $channel [format "cells added %d (%.2f um2), removed %d, legalized %d" $added_count $added_area $removed $moving]
dict for {master count} $added {
  puts $channel "  $master $count"
}
puts $channel [format "shift-mode hold under %d ps: %d endpoints before, %d after; %d delay buffers" \
  $shift_margin [dict size $shift_before] [dict size $shift_after] $shift_buffers]
dict for {pin slack} $shift_before {
  puts $channel [format "  %s %.1f ps before" $pin $slack]
}
dict for {pin slack} $shift_after {
  puts $channel [format "  %s %.1f ps after" $pin $slack]
}
puts $channel "nets routed again $rerouted"
puts $channel "detailed route: $violations violations, $antennas antenna violations"
close $channel

# What the stage could not mend is reported here and judged at sign-off.
if {[worst_slack -corner slow -max] < $setup_margin} {
  puts [format "the ECO left setup at %.1f ps at the slow corner" [worst_slack -corner slow -max]]
}
foreach corner $corners {
  if {[worst_slack -corner $corner -min] < $hold_margin} {
    puts [format "the ECO left hold at %.1f ps at the %s corner" [worst_slack -corner $corner -min] $corner]
  }
}
if {$violations > 0} {
  puts "the ECO left $violations routing violations, see $reports/eco_drc.rpt"
}
