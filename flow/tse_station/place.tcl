source flow/common/read_design.tcl

set reports $::env(REPORT_DIR)
read_db $::env(POWER_GRID)
read_timing
read_constraints $::env(SDC)
set_parasitic_estimates
foreach pattern $dont_use {
  set_dont_use [get_lib_cells $pattern]
}
set block [ord::get_db_block]

source flow/common/spare_cells.tcl
place_spare_cells clk $reports/spare_cells.txt

# global placement, with room in each bin for scan, tree and hold buffers
global_placement -timing_driven -density 0.62

# scan chains by location, before repair buffers their nets
source flow/common/scan.tcl
scan_stitch {{scan_in[0] scan_out[0] clk} {scan_in[1] scan_out[1] clk}} $reports/scan_chains.txt

# port buffers and electrical repair
# The functional constraints hold the scan enable low, and buffer_ports and
# repair_design pass over a constant net, so it is freed while its port
# buffer and the tree to every scan flop are built.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$primary_tag
repair_design
set_case_analysis 0 [get_ports scan_en]

# An output register far from its pin can miss the 304 ps budget through
# the inverter behind its QN, so setup is repaired before legalization, with
# 20 ps kept for what legalization moves.
repair_timing -setup -setup_margin 20 -skip_last_gasp

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/place_check.rpt

# timing at the slow corner, ideal clocks
estimate_parasitics -placement
check_constrained $reports/place_check_setup.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/place_hold.rpt

# cells by flavour, taps left out
set flavour_count {L 0 R 0 SL 0}
set cells 0
set cell_area 0.0
set micron [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    dict incr flavour_count $flavour
  }
}

set channel [open $reports/place.txt w]
puts $channel [format "setup wns %.1f ps, tns %.1f ps, %d failing endpoints (slow corner, ideal clock)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::endpoint_violation_count max]]
puts $channel [format "hold wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $channel [format "cells %d, %.1f um2, taps aside" $cells $cell_area]
dict for {flavour count} $flavour_count {
  puts $channel [format "%-3s %6d cells, %.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $channel

write_stage $::env(DATABASE)
