# Global-route parasitic estimates against extraction on a routed top.
# The routed database is routed globally again (its detailed wires stay),
# and its nets' wire capacitance and the worst setup slack at the slow
# corner are read from the top's estimates, scaled by SCALE (the flow's
# scale where SCALE is unset), and then from the SPEF. Results go to RESULTS,
# a line each:
#   wire_cap UNIT NETS ESTIMATED_FF EXTRACTED_FF RATIO
#   setup SOURCE WNS_PS ENDPOINT
source flow/common/read_design.tcl
source flow/tse/load.tcl

if {[info exists ::env(SCALE)]} {
  set estimate_scale $::env(SCALE)
}
read_db $::env(DATABASE)
read_top_corners
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
set_top_parasitic_estimates
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion
estimate_parasitics -global_routing

set units {u_track_builder u_match_collect u_track_ranker u_wheel_exchange u_track_output u_seg_input u_cfg_sequencer}
set scene [sta::find_scene slow]
proc wire_caps {} {
  global units scene
  set caps {}
  foreach unit $units {
    set total 0.0
    set count 0
    foreach net [get_nets -hierarchical $unit/*] {
      set total [expr {$total + [sta::Net_wire_capacitance $net $scene max]}]
      incr count
    }
    if {!$count} {
      error "no nets under $unit"
    }
    dict set caps $unit [list $count $total]
  }
  return $caps
}

# the worst path of the clock group clk
proc worst_setup {} {
  set paths [find_timing_paths -path_delay max -corner slow -path_group clk -group_path_count 1]
  if {[llength $paths] != 1} {
    error "no setup path in the group clk"
  }
  set path [lindex $paths 0]
  return [list [expr {1e12 * [$path slack]}] [get_full_name [$path pin]]]
}

set estimated [wire_caps]
set estimated_setup [worst_setup]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
set extracted [wire_caps]
set extracted_setup [worst_setup]

set channel [open $::env(RESULTS) w]
foreach unit $units {
  lassign [dict get $estimated $unit] count estimate
  lassign [dict get $extracted $unit] - extract
  puts $channel [format "wire_cap %s %d %.1f %.1f %.3f" $unit $count [expr {$estimate * 1e15}] \
    [expr {$extract * 1e15}] [expr {$extract / $estimate}]]
}
puts $channel [format "setup estimated_x%s %.1f %s" $estimate_scale {*}$estimated_setup]
puts $channel [format "setup extracted %.1f %s" {*}$extracted_setup]
close $channel
