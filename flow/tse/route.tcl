source flow/common/read_design.tcl
source flow/common/routing.tcl
source flow/tse/load.tcl

read_db $::env(CLOCK_TREE)
read_top_corners
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
set_top_dont_use
set_top_parasitic_estimates
set block [ord::get_db_block]
set corners {slow fast}

proc report_stage {stage} {
  global reports corners
  set channel [open $reports/$stage.txt w]
  foreach corner $corners {
    puts $channel [format "%s: setup wns %.1f ps, tns %.1f ps; hold wns %.1f ps, tns %.1f ps" $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
  puts $channel [format "endpoints failing: setup %d, hold %d" \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
  close $channel
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} > $reports/${stage}_setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 > $reports/${stage}_hold.rpt
}

# Signals route on M2 to M7 and the clock on M4 to M7; M8 and M9 carry
# power only, and the partitions' abstracts close M1 to M6 over them.
set_routing_layers -signal M2-M7 -clock M4-M7

# global route, which stops on any overflow
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

# repair on global-route parasitics, then legalize and reroute what moved
repair_design -slew_margin 30 -cap_margin 30
repair_timing -setup -setup_margin 30 -skip_last_gasp
repair_top_hold 15 5
global_route -start_incremental
regroup_by_location
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage global_route_repaired

# The kit's technology LEF has no antenna rules and no diode cell, so only
# jumpers could repair a violation, and the check is expected to find none.
repair_antennas -jumper_only
check_antennas -report_file $reports/antenna_global.rpt

# filler, then detailed route
place_fillers $reports/route_place_check.rpt
lassign [route_detailed $reports/route_drc.rpt $reports/antenna.rpt] violations antennas

# spine area against its rows
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock] || [$master isFiller]} continue
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $micron / $micron}]
}

set channel [open $reports/route.txt w]
puts $channel "detailed route: $violations violations, $antennas antenna violations"
puts $channel [format "spine cells %.1f um2, taps %.1f um2, %.1f%% of the rows" $cell_area $tap_area \
  [expr {100 * ($cell_area + $tap_area) / $row_area}]]
close $channel

# Violations left by the router are reported here and judged at sign-off,
# so that the layout they sit in can be read.
if {$violations > 0} {
  puts "detailed routing left $violations violations, see $reports/route_drc.rpt"
}

write_stage $::env(DATABASE)
