source flow/common/read_design.tcl
source flow/tse/load.tcl

read_top_lefs
read_top_timing
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_top_constraints
check_constrained $reports/floorplan_check_setup.txt

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# die from the partition outline
set station [[ord::get_db] findMaster tse_station]
set station_width [um [$station getWidth]]
set station_height [um [$station getHeight]]

# The channel between the rows is just under 5 um, which keeps the die
# inside its 74,500 um2 outline, and the north row starts on a whole number
# of M4 tracks, which keeps its partition pins on the top's track grid.
set spine_width 40.0
set channel_target 4.9
set m4_pitch [um [[$tech findLayer M4] getPitch]]
set north_y [expr {ceil(($station_height + $channel_target) / $m4_pitch) * $m4_pitch}]
set channel_width [expr {$north_y - $station_height}]
set die_width [expr {2 * $station_width + $spine_width}]
set die_height [expr {$north_y + $station_height}]
foreach lib [[ord::get_db] getLibs] {
  if {[set row_site [$lib findSite $site]] ne "NULL"} break
}
set site_width [um [$row_site getWidth]]
set row_height [um [$row_site getHeight]]

# the outer rails stay four rows inside the die, since pdngen drops vias
# that reach its edge
set core_margin [expr {4 * $row_height}]
initialize_floorplan -site $site \
  -die_area "0 0 $die_width $die_height" \
  -core_area "0 $core_margin $die_width [expr {$die_height - $core_margin}]"
source $platform_dir/openRoad/make_tracks.tcl

# partitions in mirrored pairs, every port edge facing the spine
set east_x [expr {$station_width + $spine_width}]
set placements [dict create \
  u_mb1 [list 0 0 R0] \
  u_mb2 [list $east_x 0 MY] \
  u_mb3 [list 0 $north_y R0] \
  u_mb4 [list $east_x $north_y MY]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tse_station"} continue
  lassign [dict get $placements [$inst getName]] x y orientation
  place_inst -name [$inst getName] -location [list $x $y] \
    -orientation $orientation -status FIRM
}

# rows only in the spine, kept clear of the partition edges for pin access
set row_halo 1.0
set spine_left [expr {ceil($station_width / $site_width) * $site_width}]
set spine_right [expr {floor($east_x / $site_width) * $site_width}]
set row_sites [expr {round(($spine_right - $spine_left) / $site_width)}]
foreach row [$block getRows] {
  set name [$row getName]
  set y [lindex [$row getOrigin] 1]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site [dbu $spine_left] $y $orientation \
    HORIZONTAL $row_sites [$row_site getWidth]
}

tapcell -distance 25 \
  -halo_width_x $row_halo -halo_width_y $row_halo \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell

# pins inside the spine's width, clk at its centre
proc port_bits {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach port [get_ports $pattern] {
      lappend bits [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}
set centre [expr {$station_width + $spine_width / 2}]
set pin_clearance 0.5
set spine_west [format %.3f [expr {$station_width + $pin_clearance}]]
set spine_east [format %.3f [expr {$east_x - $pin_clearance}]]
set centre_west [format %.3f [expr {$centre - $pin_clearance}]]
set centre_east [format %.3f [expr {$centre + $pin_clearance}]]

place_pin -pin_name clk -layer M5 -location [list $centre 0] -pin_size {0.024 0.240} \
  -force_to_die_boundary

# south: each partition's segments at the side of its own row
set south_west [port_bits {seg_mb1_0* seg_mb1_1* seg_mb3_0* seg_mb3_1*
  apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb* apb_pprot*}]
set south_east [port_bits {apb_prdata* apb_pready apb_pslverr pclk presetn rst_n
  seg_frame scan_en test_mode scan_in* scan_out* seg_mb4_0* seg_mb4_1* seg_mb2_0* seg_mb2_1*}]
set_io_pin_constraint -region bottom:$spine_west-$centre_west -pin_names $south_west -group -order
set_io_pin_constraint -region bottom:$centre_east-$spine_east -pin_names $south_east -group -order

# north: tracks at the centre, each exchange in its own half
set tracks [port_bits {trk_valid* trk_data0* trk_data1*}]
set m5_pitch [um [[$tech findLayer M5] getPitch]]
set track_half [format %.3f [expr {[llength $tracks] * $m5_pitch + $pin_clearance}]]
set track_west [format %.3f [expr {$centre - $track_half}]]
set track_east [format %.3f [expr {$centre + $track_half}]]
set_io_pin_constraint -region top:$spine_west-$track_west \
  -pin_names [port_bits {xch_w_in* xch_w_out*}] -group -order
set_io_pin_constraint -region top:$track_west-$track_east -pin_names $tracks -group -order
set_io_pin_constraint -region top:$track_east-$spine_east \
  -pin_names [port_bits {xch_e_out* xch_e_in*}] -group -order

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# report
set report [open $reports/floorplan.txt w]
puts $report [format "die %.3f x %.3f um, partitions %.3f x %.3f um, channel %.3f um" \
  $die_width $die_height $station_width $station_height $channel_width]
puts $report [format "spine x %.3f to %.3f um, rows x %.3f to %.3f um" \
  $station_width $east_x $spine_left $spine_right]
foreach name [lsort [dict keys $placements]] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts $report [format "%s at %.3f %.3f %s" $name [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
}
close $report

# scan flops in place of the plain ones, stitched after global placement
source flow/common/scan.tcl
scan_swap_flops scan_en

write_stage $::env(DATABASE)
