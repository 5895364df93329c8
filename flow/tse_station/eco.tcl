source flow/common/read_design.tcl
source flow/common/routing.tcl

set reports $::env(REPORT_DIR)
read_db $::env(ROUTED)
set block [ord::get_db_block]
set stem [file rootname $::env(DATABASE)]
set corners {slow fast}

# nets at the route stage's markers
set marker_nets [marker_nets $block $reports/eco_input_drc.rpt]

# Filler comes out before the parasitics are read. Taken off the supply nets
# later, it leaves the estimates out of date, and repair stops (EST-0104).
remove_fillers

# slow and fast corners, the SRAMs' typical view in both
suppress_message STA 1212
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat [cell_liberty $corner] [macro_liberty]] {
    read_liberty -corner $corner $lib
  }
}
foreach pattern $dont_use {
  set_dont_use [get_lib_cells $pattern]
}

# Repair estimates the nets that it changes from placement, and every other
# net keeps its extracted parasitics, which are read over the estimates.
set_parasitic_estimates
estimate_parasitics -placement
extract_in_session $::env(ROUTED) $stem.before.spef
foreach corner $corners {
  read_spef -corner $corner $stem.before.spef
}

# The constraints pick their reference register by the clock arrivals, so
# they are read once the parasitics are in, as at sign-off.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Hold keeps 10 ps inside the partition at every corner, since flat timing
# reads it 4 to 6 ps worse, and setup keeps 5 ps. Both are repaired to a few
# ps more, because the new wires move slack once they are extracted.
set hold_margin 10
set setup_margin 5
set hold_repair_margin 12
set setup_repair_margin 10

set before [timing_summary $corners $setup_margin $hold_margin]
report_paths $reports eco_before $corners

global_route -start_incremental
set snapshot [layout_snapshot $block]

# repair, slew and capacitance first, then setup, then hold
repair_design
repair_timing -setup -setup_margin $setup_repair_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_repair_margin

# Hold repair can leave endpoints short of its aim (RSZ-0064). Each gets a
# delay cell in front of its pin, and again while it stays short, where
# setup at the slow corner has room for the cell's 60 ps or so.
set delay_cell HB1xp67_ASAP7_75t_$primary_tag
set delay_room 70
set delay_cells 0
set unmended {}
for {set round 0} {$round < 3} {incr round} {
  set short {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_repair_margin] {
    set pin [$path pin]
    set setup [find_timing_paths -path_delay max -corner slow -to $pin]
    set room [expr {[llength $setup] ? [[lindex $setup 0] slack] : 1e9}]
    if {[$pin is_top_level_port] || $room < $setup_repair_margin + $delay_room} {
      dict set unmended [get_full_name $pin] 1
    } else {
      lappend short $pin
    }
  }
  if {![llength $short]} {
    break
  }
  foreach pin $short {
    insert_buffer -buffer_cell $delay_cell -load_pins $pin \
      -buffer_name eco_hold_$delay_cells -net_name eco_hold_net_$delay_cells
    incr delay_cells
  }
}

# only new and resized cells are legalized
set moving [legalize_changed $block $snapshot]
check_placement -verbose -report_file_name $reports/eco_place_check.rpt
set changes [layout_changes $block $snapshot]

# only changed nets and the nets at the input's markers are routed again
set rerouted [destroy_changed_wires $block $snapshot $changes $marker_nets]
# In a session of its own the incremental global route holds only the nets
# that this stage routes again: the existing wires are no demand to it. On
# the partition it rerouted 56 nets with 552 of 1,568,712 track resources in
# use and still reported one track of overflow on M2 (GRT-0096), which
# stopped the stage (GRT-0116).
# So congestion does not stop it: the table goes to the log, and detailed
# routing, whose violations the stage reports and sign-off judges, decides.
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $reports/congestion_eco.rpt
place_fillers $reports/eco_fill_check.rpt
lassign [route_detailed $reports/eco_drc.rpt $reports/eco_antenna.rpt] violations antennas

write_stage $::env(DATABASE)

# timing on the routed result
extract_in_session $::env(DATABASE) $stem.spef
foreach corner $corners {
  read_spef -corner $corner $stem.spef
}
set after [timing_summary $corners $setup_margin $hold_margin]
report_paths $reports eco_after $corners
lassign [added_area $block [dict get $changes added]] added_count added_area

set channel [open $reports/eco.txt w]
puts $channel "before, on [file tail $::env(ROUTED)]:"
foreach line $before {
  puts $channel "  $line"
}
puts $channel "after, on [file tail $::env(DATABASE)]:"
foreach line $after {
  puts $channel "  $line"
}
puts $channel [format "cells added %d (%.2f um2), of them %d delay cells on endpoints that hold repair left; removed %d; legalized %d" \
  $added_count $added_area $delay_cells [dict get $changes removed] $moving]
dict for {master count} [dict get $changes added] {
  puts $channel "  $master $count"
}
if {[dict size $unmended]} {
  puts $channel "endpoints short of hold with no room for a delay cell: [join [dict keys $unmended] {, }]"
}
puts $channel "nets rerouted [llength $rerouted], of them [dict size $marker_nets] at the input's markers"
puts $channel "detailed route: $violations violations, $antennas antenna violations"
close $channel

# What the stage could not mend is reported here and judged at sign-off.
set left {}
if {[worst_slack -corner slow -max] < $setup_margin} {
  lappend left [format "setup %.1f ps at the slow corner" [worst_slack -corner slow -max]]
}
foreach corner {slow fast} {
  if {[worst_slack -corner $corner -min] < $hold_margin} {
    lappend left [format "hold %.1f ps at the %s corner" [worst_slack -corner $corner -min] $corner]
  }
}
set slews [sta::max_slew_violation_count]
set capacitances [sta::max_capacitance_violation_count]
if {$slews + $capacitances > 0} {
  lappend left "$slews slew and $capacitances capacitance violations"
}
if {$violations > 0} {
  lappend left "$violations routing violations, see $reports/eco_drc.rpt"
}
if {$antennas > 0} {
  lappend left "$antennas antenna violations, see $reports/eco_antenna.rpt"
}
foreach item $left {
  puts "the ECO left $item"
}
