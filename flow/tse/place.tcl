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
# the output side at the north end, beside their pins. Track building is
# centred on the arrival of the match and seed records, and the sequencer on
# the partitions' configuration pins, each moved clear of the regions placed
# before it. A region holds its unit at half density, which leaves room for
# the repair buffers, scan flops and tree that join it later, and 5 um
# between regions takes the cells of no unit.
set units {
  south {south {u_seg_input u_apb_slave u_cfg_bridge u_core_reset u_apb_reset}}
  north {north {u_wheel_exchange u_track_output}}
  tracks {{mat_out* seed_out*} {u_match_collect u_track_builder u_track_ranker}}
  config {{cfg_*} {u_cfg_sequencer}}
}
set region_fill 0.5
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

# mean height of the partition pins that match the patterns
proc pin_centre {patterns} {
  set heights {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne "tse_station"} continue
    foreach iterm [$inst getITerms] {
      foreach pattern $patterns {
        if {[string match $pattern [[$iterm getMTerm] getName]]} {
          lappend heights [um [lindex [$iterm getAvgXY] 2]]
          break
        }
      }
    }
  }
  if {![llength $heights]} {
    error "no partition pins match $patterns"
  }
  return [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]
}

# the free bottom edge nearest to the wanted one, beside the regions taken
proc free_bottom {wanted height taken} {
  set candidates [list $wanted]
  foreach span $taken {
    lassign $span low high
    lappend candidates [expr {$high + $::region_gap}] [expr {$low - $::region_gap - $height}]
  }
  set best ""
  foreach bottom $candidates {
    if {$bottom < $::spine_bottom || $bottom + $height > $::spine_top} continue
    set clear 1
    foreach span $taken {
      lassign $span low high
      if {$bottom < $high + $::region_gap && $bottom + $height > $low - $::region_gap} {
        set clear 0
      }
    }
    if {$clear && ($best eq "" || abs($bottom - $wanted) < abs($best - $wanted))} {
      set best $bottom
    }
  }
  if {$best eq ""} {
    error [format "no room for a region of %.1f um in the spine" $height]
  }
  return $best
}

set inst_names {}
foreach inst [$block getInsts] {
  lappend inst_names [$inst getName]
}
set taken {}
set channel [open $reports/regions.txt w]
foreach {unit placement} $units {
  lassign $placement anchor prefixes
  set cells [unit_cells $prefixes]
  set height [expr {[cells_area $cells] / ($spine_width * $region_fill)}]
  switch $anchor {
    south {
      set wanted $spine_bottom
    }
    north {
      set wanted [expr {$spine_top - $height}]
    }
    default {
      set wanted [expr {[pin_centre $anchor] - $height / 2}]
    }
  }
  set bottom [free_bottom $wanted $height $taken]
  set top [expr {$bottom + $height}]
  lappend taken [list $bottom $top]

  set region [odb::dbRegion_create $block $unit]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $spine_left] [dbu $bottom] [dbu $spine_right] [dbu $top]
  set group [odb::dbGroup_create $region $unit]
  foreach inst $cells {
    $group addInst $inst
  }
  puts $channel [format "%s: %s, %d cells, %.1f um2, y %.1f to %.1f um" $unit $prefixes \
    [llength $cells] [cells_area $cells] $bottom $top]
}
close $channel

# Global placement by wire length. A timing-driven run adds buffers midway
# that join no region, and the placer then spreads them over the partitions.
global_placement -density 0.6 -pad_left 1 -pad_right 1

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
