source flow/common/read_design.tcl
source flow/common/routing.tcl

set reports $::env(REPORT_DIR)
read_db $::env(CLOCK_TREE)
set block [ord::get_db_block]

# slow and fast corners, the SRAMs' typical view in both
suppress_message STA 1212
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat [cell_liberty $corner] [macro_liberty]] {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
foreach pattern $dont_use {
  set_dont_use [get_lib_cells $pattern]
}
set_parasitic_estimates

proc report_stage {stage} {
  global reports
  set channel [open $reports/$stage.txt w]
  foreach corner {slow fast} {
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

# The floorplan keeps signals on M2 to M6 and the clock on M4 to M6, since
# the partition's abstract closes M1 to M6 and the top routes M7 over it.
set top_layer [[[$block getTech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$top_layer ne "M6"} {
  error "the database routes up to $top_layer, not M6"
}

# global route, which stops on any overflow
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

# repair on global-route parasitics, then legalize and reroute what moved
# Detailed routing and extraction took up to 38 ps of setup from these
# estimates, on the matchers' window select, whose wide nets grew most, so
# setup is repaired to 50 ps. Hold lost up to 11 ps at the SRAM inputs, and
# a 20 ps aim took 4,160 buffers, mostly on scan paths that lost nothing, so
# hold aims at 15 ps.
repair_design
repair_timing -setup -setup_margin 50 -skip_last_gasp
repair_timing -hold -hold_margin 15
global_route -start_incremental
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

# area
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]

set channel [open $reports/route.txt w]
puts $channel "detailed route: $violations violations, $antennas antenna violations"
puts $channel [format "cells %.1f um2, taps %.1f um2, SRAMs %.1f um2, utilization %.1f%%" $cell_area $tap_area $macro_area \
  [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
close $channel

# Violations left by the router are reported here and judged at sign-off,
# so that the layout they sit in can be read.
if {$violations > 0} {
  puts "detailed routing left $violations violations, see $reports/route_drc.rpt"
}

write_stage $::env(DATABASE)
