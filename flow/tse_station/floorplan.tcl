source flow/common/read_design.tcl

set reports $::env(REPORT_DIR)
file mkdir $reports

read_lefs
read_timing
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_constraints $::env(SDC)
check_constrained $reports/floorplan_check_setup.txt

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc um {dbu} {
  global micron
  return [expr {double($dbu) / $micron}]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# areas from the netlist
set cell_area 0.0
set macro_area 0.0
set flops 0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    lappend srams $inst
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[string match DFFHQN* [$master getName]]} {
      incr flops
    }
  }
}

# Utilization is 54% on the final layout. Scan replaces every flop with its
# SDFH twin. On the routed 1.1 partition the tree, hold buffers, repair and
# taps added 615 um2 to the 5,059 um2 scan netlist, mostly in proportion to
# its 6,302 flops. The same per flop over the smaller netlist is 13.8%, so
# the core takes 14%. Spare cells add 1% of the final cells.
set target_utilization 0.54
set repair_growth 0.14
set spare_share 0.01
set scan_flop [$db findMaster SDFHx1_ASAP7_75t_$primary_tag]
set plain_flop [$db findMaster DFFHQNx1_ASAP7_75t_$primary_tag]
set scan_area [expr {$flops * ([master_area $scan_flop] - [master_area $plain_flop])}]
set final_cell_area [expr {($cell_area + $scan_area) * (1 + $repair_growth) * (1 + $spare_share)}]

# sram column order, lane 0 (first by name) south
set alignment {}
set extrapolation {}
foreach inst $srams {
  switch [[$inst getMaster] getName] {
    fakeram7_256x32 { lappend alignment [$inst getName] }
    fakeram_256x64 { lappend extrapolation [$inst getName] }
  }
}
set alignment [lsort -dictionary $alignment]
set extrapolation [lsort -dictionary $extrapolation]
if {[llength $alignment] != 2 || [llength $extrapolation] != 2} {
  error "expected two SRAMs of each table, found $alignment and $extrapolation"
}
set column [list [lindex $alignment 0] [lindex $extrapolation 0] [lindex $extrapolation 1] [lindex $alignment 1]]

set column_height 0.0
foreach name $column {
  set master [[$block findInst $name] getMaster]
  set column_height [expr {$column_height + [um [$master getHeight]]}]
}

# One M4 pitch between neighbouring SRAMs: abutted, a wire to the lowest pin
# of the upper SRAM broke the M4 spacing to the lower one's obstruction.
set m4_pitch 0.048
set column_height [expr {$column_height + ([llength $column] - 1) * $m4_pitch}]

# outline
# The core is as tall as the column plus one M4 pitch, which puts the SRAM
# pins on tracks, and as wide as the utilization needs. Margins of 18 sites
# east and west keep the die inside its 14,950 um2 outline.
set row_height 0.270
set site_width 0.054
set margin_x [expr {18 * $site_width}]
set margin_y [expr {4 * $row_height}]
set rows [expr {int(ceil(($column_height + $m4_pitch) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set core_area [expr {($final_cell_area + $macro_area) / $target_utilization}]
set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# routing layers, kept in the database for later stages
set_routing_layers -signal M2-M6 -clock M4-M6

# sram column on the west edge, pins facing east
set core [$block getCoreArea]
set column_x [um [$core xMin]]
set y [expr {ceil([um [$core yMin]] / $m4_pitch) * $m4_pitch}]
foreach name $column {
  place_macro -macro_name $name -location [list $column_x $y] -orientation MY
  set y [expr {$y + [um [[[$block findInst $name] getMaster] getHeight]] + $m4_pitch}]
}

# Rows are cut 2 um around the column, which keeps cells off the SRAM pins
# and leaves room for their hold buffers. Taps every 25 um stay within the
# kit's 30 um, and no row beside the column is too short for one.
set keep_out 2.0
tapcell -distance 25 \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $keep_out \
  -halo_width_y $keep_out

# ports of one bus, lowest bit first
proc bus {name} {
  global block
  set bits {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      lappend bits [list 0 $port]
    } elseif {[regexp {^(.+)\[([0-9]+)\]$} $port -> base index] && $base eq $name} {
      lappend bits [list $index $port]
    }
  }
  if {![llength $bits]} {
    error "no port $name"
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

# pins on the east edge, south and north of the clock
set south {}
foreach name {seg_in0 seg_in1 seg_frame rst_n cfg_req cfg_write cfg_addr cfg_wdata cfg_ack cfg_rdata scan_en scan_in scan_out} {
  lappend south {*}[bus $name]
}

# each extrapolation output bit beside the bit that the partner receives
set north {}
foreach pair {{ext_outer_out ext_from_inner} {ext_inner_out ext_from_outer}} {
  foreach lane {0 1} {
    lassign $pair output input
    foreach output_bit [bus $output$lane] input_bit [bus $input$lane] {
      lappend north $output_bit $input_bit
    }
  }
}
foreach name {mat_out0 mat_out1 mat_out2 mat_out3 seed_out0 seed_out1} {
  lappend north {*}[bus $name]
}

# each half spread evenly on M4 tracks
set pin_size [list 0.240 0.024]
set pin_x [expr {$die_width - [lindex $pin_size 0] / 2}]
set track_offset 0.012
set middle [expr {$track_offset + round(($die_height / 2 - $track_offset) / $m4_pitch) * $m4_pitch}]
set edge_clearance 1.0

proc place_side {names from to} {
  global pin_x pin_size m4_pitch track_offset
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  if {$step < 2 * $m4_pitch} {
    error "[llength $names] pins do not fit between $from and $to um"
  }
  set index 0
  foreach name $names {
    set track [expr {round(($from + ($index + 0.5) * $step - $track_offset) / $m4_pitch)}]
    place_pin -pin_name $name -layer M4 -location [list $pin_x [expr {$track_offset + $track * $m4_pitch}]] \
      -pin_size $pin_size -force_to_die_boundary
    incr index
  }
}

place_side $south $edge_clearance [expr {$middle - $m4_pitch}]
place_pin -pin_name clk -layer M4 -location [list $pin_x $middle] -pin_size $pin_size -force_to_die_boundary
place_side $north [expr {$middle + $m4_pitch}] [expr {$die_height - $edge_clearance}]

foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}

# macros inside the core, apart and fixed
foreach name $column {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "$name lies outside the core"
  }
  if {[$inst getOrient] ne "MY"} {
    error "$name is not mirrored"
  }
  $inst setPlacementStatus FIRM
}
foreach first $column {
  foreach second [lrange $column [expr {[lsearch -exact $column $first] + 1}] end] {
    set a [[$block findInst $first] getBBox]
    set b [[$block findInst $second] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      error "$first overlaps $second"
    }
  }
}

# scan flops in place of plain ones, stitched after global placement
source flow/common/scan.tcl
set scan_flops [scan_swap_flops scan_en]

# report
set channel [open $reports/floorplan.txt w]
puts $channel [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts $channel [format "cells %.1f um2 (%d flops), scan %.1f um2, final estimate %.1f um2" $cell_area $flops $scan_area $final_cell_area]
puts $channel "scan flops $scan_flops, scan inputs open until placement"
puts $channel [format "macros %.1f um2, utilization now %.1f%%, final estimate %.1f%%" $macro_area \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {100 * ($final_cell_area + $macro_area) / ($core_width * $core_height)}]]
foreach name $column {
  set box [[$block findInst $name] getBBox]
  puts $channel [format "%s at %.3f %.3f %s" $name [um [$box xMin]] [um [$box yMin]] [[$block findInst $name] getOrient]]
}
close $channel

write_stage $::env(DATABASE)
