source flow/common/read_design.tcl
source flow/tse/load.tcl

read_db $::env(POWER_GRID)
read_top_timing
read_top_constraints
set_top_parasitic_estimates
# Synthesis maps no scan flop. Once the flops are swapped, repair may size
# the SDFH twins, whose x1 is about 45 ps slower from clock to QN than a
# plain flop.
set dont_use_swapped [lsearch -all -inline -not -exact $dont_use SDF*]
lappend dont_use_swapped SDFL*
foreach pattern $dont_use_swapped {
  set_dont_use [get_lib_cells $pattern]
}
set block [ord::get_db_block]

# Repair passes over nets that case analysis holds constant, so the test
# controls stay free while the spine is placed and repaired. The timing
# report reads the constraints as they are, in a session of its own.
unset_case_analysis [get_ports {scan_en test_mode}]

# M8 and M9 carry power only
set_routing_layers -signal M2-M7 -clock M4-M7

# spine extent from its rows
set row_box [[lindex [$block getRows] 0] getBBox]
set spine_left [um [$row_box xMin]]
set spine_right [um [$row_box xMax]]
set spine_bottom [um [[$block getCoreArea] yMin]]
set spine_top [um [[$block getCoreArea] yMax]]
set spine_width [expr {$spine_right - $spine_left}]

# Spine units by module instance. The input side sits at the south end and
# the output side, with the ranker, at the north end, beside their pins.
# Match collection, track building and the sequencer fill the rows between
# them, so that the track builder's own wires spread over the spine's height
# and leave tracks for the nets that run along it. Every region is filled
# alike, and 5 um between regions takes the cells of no unit.
set units {
  south {u_seg_input u_apb_slave u_cfg_bridge u_core_reset u_apb_reset}
  north {u_wheel_exchange u_track_output u_track_ranker}
  tracks {u_match_collect u_track_builder u_cfg_sequencer}
}
set region_gap 5.0

proc unit_cells {prefixes} {
  set cells {}
  foreach prefix $prefixes {
    set found [lsearch -all -inline -glob $::inst_names $prefix/*]
    if {![llength $found]} {
      error "no cells under $prefix"
    }
    foreach name $found {
      lappend cells [$::block findInst $name]
    }
  }
  return $cells
}

proc cells_area {cells} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

set inst_names {}
foreach inst [$block getInsts] {
  lappend inst_names [$inst getName]
}
set unit_area 0.0
foreach {unit prefixes} $units {
  set unit_area [expr {$unit_area + [cells_area [unit_cells $prefixes]]}]
}
set region_fill [expr {$unit_area / ($spine_width * ($spine_top - $spine_bottom - 2 * $region_gap))}]

set channel [open $reports/regions.txt w]
foreach {unit prefixes} $units {
  set cells [unit_cells $prefixes]
  set height [expr {[cells_area $cells] / ($spine_width * $region_fill)}]
  switch $unit {
    south {
      set bottom $spine_bottom
      set top [expr {$bottom + $height}]
      set south_top $top
    }
    north {
      set top $spine_top
      set bottom [expr {$top - $height}]
      set north_bottom $bottom
    }
    tracks {
      set bottom [expr {$south_top + $region_gap}]
      set top [expr {$north_bottom - $region_gap}]
      if {$top - $bottom < $height - 0.001} {
        error [format "no room for %s, %.1f um of %.1f um" $unit [expr {$top - $bottom}] $height]
      }
    }
  }

  # The edge regions reach the die's edges, so that the port buffers that
  # repair puts beside the pins join them; no free row lies near the pins.
  set box_bottom [expr {$unit eq "south" ? 0 : [dbu $bottom]}]
  set box_top [expr {$unit eq "north" ? [[$block getDieArea] yMax] : [dbu $top]}]
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $spine_left] $box_bottom [dbu $spine_right] $box_top
  set group [odb::dbGroup_create $region $unit]
  foreach inst $cells {
    $group addInst $inst
  }
  puts $channel [format "%s: %s, %d cells, %.1f um2, y %.1f to %.1f um, %.1f%% of its rows" $unit $prefixes \
    [llength $cells] [cells_area $cells] $bottom $top \
    [expr {100 * [cells_area $cells] / ($spine_width * ($top - $bottom))}]]
}
close $channel

source flow/common/spare_cells.tcl
place_spare_cells clk $reports/spare_cells.txt

# Global placement by wire length. A timing-driven run adds buffers midway
# that join no region, and the placer then spreads them over the partitions.
# The target density stands a fifth above the regions' fill, so that the
# track builder spreads over its whole region.
global_placement -density [format %.2f [expr {1.2 * $region_fill}]] -pad_left 1 -pad_right 1

# spine chains, one a clock
source flow/common/scan.tcl
scan_stitch {{scan_in[8] scan_out[8] clk} {scan_in[9] scan_out[9] pclk}} $reports/scan_chains.txt

# Port buffers and electrical repair. The segment buses run about 175 um
# side by side from the input bank to the north partitions, and on the
# first routed tops they extracted 29% more capacitance than these scaled
# estimates (51 fF against 40 fF), which took their inverters to 420 ps of
# slew against the 320 ps limit. Repair keeps 30% of the slew and
# capacitance limits in hand here and at global route.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$primary_tag
repair_design -slew_margin 30 -cap_margin 30
repair_tie_fanout -separation 0.5 [join $tie_low /]
repair_tie_fanout -separation 0.5 [join $tie_high /]

# Setup repair by sizing, buffering and swaps among the flavours read (LVT
# and RVT, no SLVT). It aims 45 ps (5% of the period) past zero, since the
# clock tree and the routed wires take slack that placement does not see.
# New buffers then take the region that they stand in.
# The test controls are held again first, so that the scan enable's tree to
# every SE pin does not take the repair's effort from functional paths.
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 45
regroup_by_location

# detailed placement
detailed_placement
check_placement -verbose -report_file_name $reports/place_check.rpt

write_stage $::env(DATABASE)
