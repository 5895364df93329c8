source flow/common/read_design.tcl
source flow/tse/load.tcl

read_db $::env(DATABASE)
read_top_timing
read_top_constraints
set_top_parasitic_estimates
set block [ord::get_db_block]
set stage $::env(STAGE)

# timing at the slow corner, before the clock tree
estimate_parasitics -placement
check_constrained $reports/${stage}_check_setup.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $reports/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt

set channel [open $reports/$stage.txt w]
foreach clock {clk pclk} {
  set path [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1]
  puts $channel [format "%s setup wns %.1f ps" $clock [get_property $path slack]]
}
puts $channel [format "setup wns %.1f ps, tns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $channel [format "setup failing endpoints %d" [sta::endpoint_violation_count max]]
puts $channel [format "hold wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# spine cells by flavour, taps left out, against the area of the rows
set flavour_cells {}
dict for {flavour tag} $flavour_tags {
  dict set flavour_cells $tag 0
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_cell} continue
  regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> tag
  dict incr flavour_cells $tag
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set cells [tcl::mathop::+ {*}[dict values $flavour_cells]]
puts $channel [format "spine cells %d, %.1f um2, %.1f%% of the rows" $cells $cell_area \
  [expr {100 * $cell_area / $row_area}]]
dict for {tag count} $flavour_cells {
  puts $channel [format "  %s %d (%.1f%%)" $tag $count [expr {100.0 * $count / $cells}]]
}
close $channel

