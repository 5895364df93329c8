source flow/common/read_design.tcl
source flow/common/routing.tcl
source flow/tse/load.tcl

read_db $::env(ROUTED)
set block [ord::get_db_block]
set stem [file rootname $::env(DATABASE)]
set corners {slow fast}

# nets at the route stage's markers
set marker_nets [marker_nets $block $reports/eco_input_drc.rpt]

# Scan shift times clk and pclk together with the test controls high,
# which the functional constraints cannot show: test_mode takes rst_n and
# presetn straight to the reset synchronizers' set and reset pins, and
# crossings and scan inputs between the two clocks get hold checks. Each
# corner is timed in a session of its own with the shift mode's
# constraints, at SS, TT and FF as at sign-off. The clock gates are read
# from copies whose CLK to GCLK arcs carry no condition, since the kit's
# condition leaves a gate held open by scan_en passing no rising edge, and
# every register behind a gate untimed in this mode: without them, the
# second 1.2 top's ECO saw none of the 67 shift-mode hold misses that
# sign-off found from the APB command registers to the configuration copy
# registers (runs/area_1_2.rst). The result lists each endpoint under the
# margin with its worst slack in ps.
proc shift_hold_misses {database spef margin port_margin} {
  global threads
  set misses {}
  foreach {corner code} {slow SS typical TT fast FF} {
    set view [string map [list _SS.lib _$code.lib] $::env(STATION_LIB)]
    set script [join [list \
      "source flow/common/read_design.tcl" \
      "source flow/tse/load.tcl" \
      "source scripts/clock_gate_liberty.tcl" \
      [list set ::env(LIBERTY_COPIES) [file dirname $database]/liberty] \
      [list read_db $database] \
      "suppress_message STA 1212" \
      "foreach lib \[concat \[cell_liberty $corner\] \[macro_liberty\]\] { read_liberty \[clock_gate_liberty \$lib\] }" \
      [list read_liberty $view] \
      [list read_spef $spef] \
      "set ::clock_tree_built 1" \
      [list set ::env(SDC) [string map {.func. .shift.} $::env(SDC)]] \
      "read_top_constraints" \
      "set_propagated_clock \[all_clocks\]" \
      "foreach path \[find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $port_margin\] {" \
      "  puts \"miss \[get_full_name \[\$path pin\]\] \[expr {1e12 * \[\$path slack\]}\] \[\[\[\[\$path path\] start_path\] pin\] is_top_level_port\]\"" \
      "}"] "\n"]
    set output [exec [info nameofexecutable] -exit -no_init -threads $threads << $script 2>@ stderr]
    foreach line [split $output "\n"] {
      if {![regexp {^miss (\S+) (\S+) ([01])$} $line -> pin slack from_port]} {
        continue
      }
      set limit [expr {$from_port ? $port_margin : $margin}]
      if {$slack < $limit && (![dict exists $misses $pin] || $slack - $limit < [lindex [dict get $misses $pin] 0] - [lindex [dict get $misses $pin] 1])} {
        dict set misses $pin [list $slack $limit]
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
extract_in_session $::env(ROUTED) $stem.before.spef [list $::env(STATION_LIB)]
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

# slew and capacitance misses and endpoints under the margins, to show
# that none of them returns once the changed nets are routed and extracted
proc repair_items {report setup_margin hold_margin} {
  set items {}
  report_check_types -max_slew -max_capacitance -violators > $report
  set channel [open $report]
  set kind ""
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^max (slew|capacitance)} $line -> found]} {
      set kind $found
    } elseif {[regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> pin]} {
      dict set items "$kind $pin" 1
    }
  }
  close $channel
  foreach {side check margin} [list max setup $setup_margin min hold $hold_margin] {
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin] {
      dict set items "$check [get_full_name [$path pin]]" 1
    }
  }
  return [dict keys $items]
}

set before [timing_summary $corners $setup_margin $hold_margin]
set items_before [repair_items $reports/eco_before_items.rpt $setup_margin $hold_margin]
report_paths $reports eco_before $corners

global_route -start_incremental
set snapshot [layout_snapshot $block]

# Each shift-mode miss gets delay buffers in front of its pin, one for
# every 10 ps that it lacks at its worst corner, about a buffer's delay at
# the fast corner; the functional paths through these pins have hundreds of
# ps to spare. An input's budget counts from the register nearest the pclk
# or clk registers' mean arrival, which sign-off picks on its own
# extraction: on the top of the partition at its outline this stage read
# presetn to u_apb_reset/hold1_n at +3.3 ps where sign-off read -7.3 ps at
# FF. Paths from an input therefore keep 15 ps, and the others 5 ps.
set shift_margin 5
set shift_port_margin 15
set shift_before [shift_hold_misses $::env(ROUTED) $stem.before.spef $shift_margin $shift_port_margin]
set shift_buffer BUFx2_ASAP7_75t_$primary_tag
set shift_buffers 0
dict for {pin miss} $shift_before {
  lassign $miss slack limit
  set count [expr {int(ceil(($limit - $slack) / 10.0))}]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $shift_buffer -load_pins [sta::find_pin $pin] \
      -buffer_name eco_shift_$shift_buffers -net_name eco_shift_net_$shift_buffers
    incr shift_buffers
  }
}
puts "shift-mode hold: [dict size $shift_before] endpoints under $shift_margin ps, or $shift_port_margin ps from an input; $shift_buffers delay buffers"

# Useful skew. Repair of a data path changes nets that are then estimated
# from placement, and on the track builder's paths between the two taps of
# the tracks region those nets read worse once routed: on the second 1.2
# top, two rounds of this stage left -9.6 ps at SS on paths that each round
# had repaired on estimates. A delay buffer in front of a capturing
# register's clock pin gives its setup paths the buffer's delay whatever
# their wires turn out to be. An endpoint under the setup margin on the
# extracted timing takes as many buffers as bring it to the repair margin,
# at most three and as many as the paths that its register launches allow
# with the repair margin kept at SS, and its functional data pin keeps the
# repair margin for hold at SS and FF; timing repair then takes the rest.
# Hold on the scan input is left to hold repair, since a buffer there
# costs no functional path. Each buffer is counted at 14 ps of gain, and
# at 19 ps (SS) and 11 ps (FF) of loss, so that the budget holds under the
# derate. Registers are taken one at a time, each against the timing that
# the last one left.
set skew_buffer BUFx2_ASAP7_75t_$primary_tag
set skew_gain 14.0
set skew_loss {slow 19.0 fast 11.0}
set skew_buffers 0
set skewed {}

# worst slack in ps of a list of paths, or none
proc worst_ps {paths} {
  if {![llength $paths]} {
    return 1e9
  }
  return [expr {1e12 * [[lindex $paths 0] slack]}]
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
  set cell [[sta::find_pin $end] instance]
  set name [get_full_name $cell]
  set clock_pin [get_pins -quiet $name/CLK]
  if {![llength $clock_pin] || [[[sta::sta_to_db_inst $cell] getMaster] isBlock] || [dict exists $skewed $name]} {
    continue
  }
  set slack [worst_ps [find_timing_paths -path_delay max -corner slow -to [get_pins $end]]]
  if {$slack >= $setup_margin} {
    continue
  }
  set launched [worst_ps [find_timing_paths -path_delay max -corner slow -from $clock_pin]]
  set data_pins [get_pins -quiet $name/D]
  if {![llength $data_pins]} {
    continue
  }
  set captured {}
  foreach corner {slow fast} {
    dict set captured $corner [worst_ps [find_timing_paths -path_delay min -corner $corner -to $data_pins]]
  }
  set count [expr {min(3, int(ceil(($repair_margin - $slack) / $skew_gain)))}]
  while {$count > 0} {
    set spare [list [expr {$launched - $count * [dict get $skew_loss slow]}]]
    foreach corner {slow fast} {
      lappend spare [expr {[dict get $captured $corner] - $count * [dict get $skew_loss $corner]}]
    }
    if {[tcl::mathfunc::min {*}$spare] >= $repair_margin} {
      break
    }
    incr count -1
  }
  if {$count == 0} {
    continue
  }
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $skew_buffer -load_pins $clock_pin \
      -buffer_name eco_skew_$skew_buffers -net_name eco_skew_net_$skew_buffers
    incr skew_buffers
  }
  dict set skewed $name [list $slack $count]
}
puts "useful skew: [dict size $skewed] registers, $skew_buffers clock delay buffers"

# Repair, slew and capacitance first, then setup, then hold. The nets that
# repair changes are estimated from placement until they are routed, so
# slew and capacitance keep 30% of their limits in hand, as before routing.
# Setup repair removes no buffer: on the routed top, merging a removed
# buffer's two nets needs their global routes, and the incremental global
# route of a routed database has none at the buffer's pins, so the first
# removal stopped the stage (GRT-0703).
repair_design -slew_margin 30 -cap_margin 30
repair_timing -setup -setup_margin $repair_margin -skip_last_gasp -skip_buffer_removal
repair_top_hold $repair_margin $repair_margin

# New cells take the region that they stand in; only they and resized cells
# are legalized.
regroup_by_location
set moving [legalize_changed $block $snapshot]
check_placement -verbose -report_file_name $reports/eco_place_check.rpt
set changes [layout_changes $block $snapshot]

# Only changed nets, the nets at the input's markers and the nets of cells
# that abut a changed cell are routed again. With its neighbours' old wires
# kept, a pin of such a cell can be left without access (DRT-1231).
set neighbours [neighbour_cells $block [dict keys [dict get $changes changed]] 0.5]
set rerouted [destroy_changed_wires $block $snapshot $changes $marker_nets $neighbours]
# In a session of its own the incremental global route holds only the nets
# that this stage routes again: the existing wires are no demand to it. On
# the partition it rerouted 56 nets with 552 of 1,568,712 track resources in
# use and still reported one track of overflow on M2 (GRT-0096), which
# stopped the stage (GRT-0116).
# So congestion does not stop it: the table goes to the log, and detailed
# routing, whose violations the stage reports and sign-off judges, decides.
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $reports/congestion_eco.rpt
place_fillers $reports/eco_fill_check.rpt
lassign [route_in_session $block $stem $::env(DATABASE) $reports/eco_drc.rpt $reports/eco_antenna.rpt] \
  violations antennas freed

# timing on the routed result
extract_in_session $::env(DATABASE) $stem.spef [list $::env(STATION_LIB)]
foreach corner $corners {
  read_spef -corner $corner $stem.spef
}
set after [timing_summary $corners $setup_margin $hold_margin]
set items_after [repair_items $reports/eco_after_items.rpt $setup_margin $hold_margin]
report_paths $reports eco_after $corners
set shift_after [shift_hold_misses $::env(DATABASE) $stem.spef $shift_margin $shift_port_margin]
lassign [added_area $block [dict get $changes added]] added_count added_area
set returned {}
foreach item $items_after {
  if {$item in $items_before} {
    lappend returned $item
  }
}
set signal_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    incr signal_nets
  }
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
puts $channel [format "cells added %d (%.2f um2), removed %d, legalized %d" $added_count $added_area \
  [dict get $changes removed] $moving]
dict for {master count} [dict get $changes added] {
  puts $channel "  $master $count"
}
puts $channel [format "shift-mode hold under %d ps, or %d ps from an input: %d endpoints before, %d after; %d delay buffers" \
  $shift_margin $shift_port_margin [dict size $shift_before] [dict size $shift_after] $shift_buffers]
dict for {pin miss} $shift_before {
  puts $channel [format "  %s %.1f ps before" $pin [lindex $miss 0]]
}
dict for {pin miss} $shift_after {
  puts $channel [format "  %s %.1f ps after" $pin [lindex $miss 0]]
}
puts $channel "useful skew: [dict size $skewed] registers, $skew_buffers clock delay buffers"
dict for {name skew} $skewed {
  puts $channel [format "  %s %.1f ps at SS before, %d buffers" $name {*}$skew]
}
puts $channel [format "nets routed again %d of %d: %d at the input's markers, the rest of changed cells and their %d neighbours; cells freed after the router stopped %d" \
  [llength $rerouted] $signal_nets [dict size $marker_nets] [dict size $neighbours] [llength $freed]]
puts $channel [format "items under the limits or margins: %d before, %d after, %d of them also before" \
  [llength $items_before] [llength $items_after] [llength $returned]]
foreach item $returned {
  puts $channel "  returned: $item"
}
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
