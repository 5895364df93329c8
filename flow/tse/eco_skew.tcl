# The top's last ECO round: useful skew on the routed result of the ECO
# stage's rounds, and hold repair, with only the changed nets routed again.
# The rounds repair data paths on placement estimates of the nets that they
# change, and on the second 1.2 top two of them left one endpoint at -7.0
# ps at SS whose register could take no clock delay of its own: the paths
# that it launched had 28.7 ps to spare (runs/area_1_2.rst). Here the
# register at the end of such a path takes clock delay first, where it has
# room, and the endpoint's register then takes its own. No data path is
# repaired, so no net is left to the estimates but the new clock nets.
source flow/common/read_design.tcl
source flow/common/routing.tcl
source flow/tse/load.tcl

read_db $::env(ROUTED)
set block [ord::get_db_block]
set stem [file rootname $::env(DATABASE)]
set corners {slow fast}
set marker_nets [marker_nets $block $reports/skew_input_drc.rpt]

remove_fillers
read_top_corners
set_top_dont_use
set_top_parasitic_estimates
estimate_parasitics -placement
extract_in_session $::env(ROUTED) $stem.before.spef [list $::env(STATION_LIB)]
foreach corner $corners {
  read_spef -corner $corner $stem.before.spef
}
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]

# the ECO stage's margins
set setup_margin 5
set hold_margin 5
set repair_margin 10

set before [timing_summary $corners $setup_margin $hold_margin]
report_paths $reports skew_before $corners
global_route -start_incremental
set snapshot [layout_snapshot $block]

# Useful skew. A delay buffer in front of a capturing register's clock pin
# gives its setup paths the buffer's delay whatever their wires turn out to
# be. An endpoint under the setup margin on the
# extracted timing takes as many buffers as bring it to the repair margin,
# at most three and as many as its register has room for: the paths that
# it launches keep the setup margin at SS, since repair does not change
# them for this, and its functional data pin keeps the repair margin for
# hold at SS and FF; timing repair then takes the rest. Where
# the paths that it launches leave too little room, the register at the end
# of the worst of them takes buffers first, where it has room of its own.
# Hold on the scan input is left to hold repair, since a buffer there
# costs no functional path. A register on a path from an input or to an
# output is left alone, since sign-off bounds those registers' skew. Each
# buffer is counted at 17 ps of gain, and at 21 ps (SS) and 11 ps (FF) of
# loss: one read 18.9 ps at SS on an early clock, so 19.9 ps underated and
# 20.9 ps on a late one.
# Registers are taken one at a time, each against the timing that the last
# one left.
set skew_buffer BUFx2_ASAP7_75t_$primary_tag
set skew_gain 17.0
set skew_loss {slow 21.0 fast 11.0}
set skew_buffers 0
set skewed {}

# worst slack in ps of a list of paths, or none
proc worst_ps {paths} {
  if {![llength $paths]} {
    return 1e9
  }
  return [expr {1e12 * [[lindex $paths 0] slack]}]
}

# a flop of the spine that may take skew: not a partition, and on no path
# from an input or to an output
proc skew_candidate {name} {
  set clock_pin [get_pins -quiet $name/CLK]
  set data_pin [get_pins -quiet $name/D]
  if {![llength $clock_pin] || ![llength $data_pin]
      || [[[sta::sta_to_db_inst [get_cells $name]] getMaster] isBlock]} {
    return 0
  }
  return [expr {![llength [find_timing_paths -path_delay max -from $clock_pin -to [all_outputs]]]
    && ![llength [find_timing_paths -path_delay max -from [all_inputs] -to $data_pin]]}]
}

# the most buffers, up to count, that a register has room for
proc skew_room {name count} {
  global skew_loss setup_margin repair_margin
  set launched [worst_ps [find_timing_paths -path_delay max -corner slow -from [get_pins $name/CLK]]]
  set captured {}
  foreach corner {slow fast} {
    dict set captured $corner [worst_ps [find_timing_paths -path_delay min -corner $corner -to [get_pins $name/D]]]
  }
  while {$count > 0} {
    set spare [list [expr {$launched - $count * [dict get $skew_loss slow] - $setup_margin}]]
    foreach corner {slow fast} {
      lappend spare [expr {[dict get $captured $corner] - $count * [dict get $skew_loss $corner] - $repair_margin}]
    }
    if {[tcl::mathfunc::min {*}$spare] >= 0} {
      break
    }
    incr count -1
  }
  return $count
}

proc skew_register {name count slack reason} {
  global skew_buffer skew_buffers skewed
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $skew_buffer -load_pins [get_pins $name/CLK] \
      -buffer_name eco_skew_$skew_buffers -net_name eco_skew_net_$skew_buffers
    incr skew_buffers
  }
  dict set skewed $name [list $slack $count $reason]
}

# Paths found before a change are not used after it, so the endpoints are
# kept by name.
set skew_ends {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max $setup_margin] {
  if {![[$path pin] is_top_level_port]} {
    lappend skew_ends [get_full_name [$path pin]]
  }
}
foreach end $skew_ends {
  set name [get_full_name [[sta::find_pin $end] instance]]
  if {[dict exists $skewed $name] || ![skew_candidate $name]} {
    continue
  }
  set slack [worst_ps [find_timing_paths -path_delay max -corner slow -to [get_pins $end]]]
  if {$slack >= $setup_margin} {
    continue
  }
  set wanted [expr {min(3, int(ceil(($repair_margin - $slack) / $skew_gain)))}]
  set count [skew_room $name $wanted]
  set tried {}
  while {$count < $wanted && [llength $tried] < 4} {
    set next_pin [lindex [lmap path [find_timing_paths -path_delay max -corner slow -from [get_pins $name/CLK]] {$path pin}] 0]
    if {$next_pin eq "" || [$next_pin is_top_level_port]} {
      break
    }
    set next [get_full_name [$next_pin instance]]
    if {$next in $tried || [dict exists $skewed $next] || ![skew_candidate $next]} {
      break
    }
    lappend tried $next
    set next_count [skew_room $next [expr {$wanted - $count}]]
    if {$next_count == 0} {
      break
    }
    skew_register $next $next_count [worst_ps [find_timing_paths -path_delay max -corner slow -to [get_pins $next/D]]] "for $name"
    set count [skew_room $name $wanted]
  }
  if {$count > 0} {
    skew_register $name $count $slack endpoint
  }
}
puts "useful skew: [dict size $skewed] registers, $skew_buffers clock delay buffers"

# A skewed register's scan input can fall under the hold margin; its
# functional data pin was kept above it.
repair_top_hold $repair_margin $repair_margin

regroup_by_location
set moving [legalize_changed $block $snapshot]
check_placement -verbose -report_file_name $reports/skew_place_check.rpt
set changes [layout_changes $block $snapshot]
set neighbours [neighbour_cells $block [dict keys [dict get $changes changed]] 0.5]
set rerouted [destroy_changed_wires $block $snapshot $changes $marker_nets $neighbours]
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $reports/congestion_skew.rpt
place_fillers $reports/skew_fill_check.rpt
lassign [route_in_session $block $stem $::env(DATABASE) $reports/skew_drc.rpt $reports/skew_antenna.rpt] \
  violations antennas freed

# timing on the routed result
extract_in_session $::env(DATABASE) $stem.spef [list $::env(STATION_LIB)]
foreach corner $corners {
  read_spef -corner $corner $stem.spef
}
set after [timing_summary $corners $setup_margin $hold_margin]
report_paths $reports skew_after $corners
lassign [added_area $block [dict get $changes added]] added_count added_area

set channel [open $reports/skew.txt w]
foreach {label lines database} [list before $before $::env(ROUTED) after $after $::env(DATABASE)] {
  puts $channel "$label, on [file tail $database]:"
  foreach line $lines {
    puts $channel "  $line"
  }
}
puts $channel [format "cells added %d (%.2f um2), removed %d, legalized %d" $added_count $added_area \
  [dict get $changes removed] $moving]
dict for {master count} [dict get $changes added] {
  puts $channel "  $master $count"
}
puts $channel "useful skew: [dict size $skewed] registers, $skew_buffers clock delay buffers"
dict for {name skew} $skewed {
  puts $channel [format "  %s %.1f ps at SS before, %d buffers (%s)" $name {*}$skew]
}
puts $channel [format "nets routed again %d; cells freed after the router stopped %d" [llength $rerouted] [llength $freed]]
puts $channel "detailed route: $violations violations, $antennas antenna violations"
close $channel
