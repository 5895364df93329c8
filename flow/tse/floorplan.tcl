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

# The spine is as wide as the nets that run along it need, at the share of
# the vertical tracks that routed on the first signed-off top, which is
# wider than its pins or cells need (specification, Sizes). The channel
# between the rows is just under 5 um, and the north row starts on a whole
# number of M4 tracks, which keeps its partition pins on the top's track
# grid.
set spine_width 36.450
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

# pins in the spine's width, clk at its centre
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

# The power grid's M7 straps (pdn.tcl) reach the die's edges, in pairs of
# 0.544 um straps 0.48 um apart every 10.8 um. An M7 pin keeps the wide-metal
# spacing to them.
set m7_strap_width 0.544
set m7_strap_spacing 0.48
set m7_strap_pitch 10.8
set m7_strap_offset 2.0
set m7 [$tech findLayer M7]
set m7_keep_out [expr {[um [$m7 findV55Spacing [dbu $m7_strap_width] [dbu $die_height]]] + [um [$m7 getWidth]] / 2}]

proc clear_of_straps {x} {
  global m7_strap_width m7_strap_spacing m7_strap_pitch m7_strap_offset m7_keep_out
  set phase [expr {fmod($x - $m7_strap_offset + $m7_strap_width / 2, $m7_strap_pitch)}]
  set pair [expr {2 * $m7_strap_width + $m7_strap_spacing}]
  return [expr {$phase > $pair + $m7_keep_out && $phase < $m7_strap_pitch - $m7_keep_out}]
}

# pin slots between two x (um): every second track of M5 and M7, by x,
# with the whole pin between the two
proc pin_slots {low high} {
  global block
  set slots {}
  foreach layer {M5 M7} {
    set metal [[ord::get_db_tech] findLayer $layer]
    set half [expr {[um [$metal getWidth]] / 2}]
    set tracks [[$block findTrackGrid $metal] getGridX]
    set index 0
    foreach track $tracks {
      set x [um $track]
      if {$x - $half < $low || $x + $half > $high} continue
      if {[incr index] % 2 == 0} continue
      if {$layer eq "M7" && ![clear_of_straps $x]} continue
      lappend slots [list $x $layer]
    }
  }
  return [lsort -real -index 0 $slots]
}

# The pins of a section, in order, spread evenly over its slots. Each pin
# meets the layer's minimum area.
proc place_section {names low high y} {
  set slots [pin_slots $low $high]
  set count [llength $names]
  if {[llength $slots] < $count} {
    error [format "%d pins and %d slots from x %.3f to %.3f um" $count [llength $slots] $low $high]
  }
  set step [expr {$count > 1 ? double([llength $slots] - 1) / ($count - 1) : 0}]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $slots [expr {round($index * $step)}]] x layer
    set metal [[ord::get_db_tech] findLayer $layer]
    set width [um [$metal getWidth]]
    set length [expr {0.004 * ceil([$metal getArea] / $width / 0.004)}]
    place_pin -pin_name [lindex $names $index] -layer $layer -location [list $x $y] \
      -pin_size [list $width $length] -force_to_die_boundary
  }
}

set centre [expr {$station_width + $spine_width / 2}]
set pin_clearance 0.5
set spine_west [expr {$station_width + $pin_clearance}]
set spine_east [expr {$east_x - $pin_clearance}]

# clk alone on the M5 track nearest the centre
set clock_x ""
foreach track [[$block findTrackGrid [$tech findLayer M5]] getGridX] {
  if {$clock_x eq "" || abs([um $track] - $centre) < abs($clock_x - $centre)} {
    set clock_x [um $track]
  }
}
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.240} \
  -force_to_die_boundary

# south: each partition's segments at the side of its own row
place_section [port_bits {seg_mb1_0* seg_mb1_1* seg_mb3_0* seg_mb3_1*
  apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb* apb_pprot*}] \
  $spine_west [expr {$clock_x - $pin_clearance}] 0
place_section [port_bits {apb_prdata* apb_pready apb_pslverr pclk presetn rst_n
  seg_frame scan_en test_mode scan_in* scan_out* seg_mb4_0* seg_mb4_1* seg_mb2_0* seg_mb2_1*}] \
  [expr {$clock_x + $pin_clearance}] $spine_east 0

# north: tracks at the centre, each exchange in its own half, each section
# as wide as its share of the pins
set north_sections [list \
  [port_bits {xch_w_in* xch_w_out*}] \
  [port_bits {trk_valid* trk_data0* trk_data1*}] \
  [port_bits {xch_e_out* xch_e_in*}]]
set north_pins [llength [concat {*}$north_sections]]
set edge [expr {$spine_east - $spine_west - 2 * $pin_clearance}]
set low $spine_west
foreach names $north_sections {
  set high [expr {$low + $edge * [llength $names] / $north_pins}]
  place_section $names $low $high $die_height
  set low [expr {$high + $pin_clearance}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "[llength $unplaced] ports without a pin, first [lindex $unplaced 0]"
}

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
