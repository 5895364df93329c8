source flow/common/read_design.tcl
source flow/common/routing.tcl
source flow/tse/load.tcl

read_db $::env(ROUTED)
set block [ord::get_db_block]
set db [ord::get_db]
set stem [file rootname $::env(DATABASE)]
set corners {slow fast}
set module $::env(ECO_MODULE)

# the change that eco_cones.tcl derived from the patched synthesis
source $::env(CHANGE)

# Worst setup and hold of each mode at each corner, a session each, all
# four side by side, on a database and its extracted parasitics.
proc mode_summaries {database spef tag} {
  global threads stem
  set sessions {}
  foreach mode {func shift} {
    foreach {corner code} {slow SS fast FF} {
      set view [string map [list _SS.lib _$code.lib] $::env(STATION_LIB)]
      set script $stem.$tag.$mode.$corner.tcl
      set channel [open $script w]
      puts $channel [join [list \
        "source flow/common/read_design.tcl" \
        "source flow/tse/load.tcl" \
        [list read_db $database] \
        "suppress_message STA 1212" \
        "foreach lib \[concat \[cell_liberty $corner\] \[macro_liberty\]\] { read_liberty \$lib }" \
        [list read_liberty $view] \
        [list read_spef $spef] \
        "set ::clock_tree_built 1" \
        [list set ::env(SDC) [string map [list .func. .$mode.] $::env(SDC)]] \
        "read_top_constraints" \
        "set_propagated_clock \[all_clocks\]" \
        "puts \[format {summary setup wns %.1f ps, tns %.1f ps; hold wns %.1f ps, tns %.1f ps; endpoints failing setup %d, hold %d} \[worst_slack -max\] \[total_negative_slack -max\] \[worst_slack -min\] \[total_negative_slack -min\] \[sta::endpoint_violation_count max\] \[sta::endpoint_violation_count min\]\]"] "\n"]
      close $channel
      lappend sessions "$mode $corner" [open |[list [info nameofexecutable] -exit -no_init -threads 2 $script 2>@ stderr]]
    }
  }
  set lines {}
  foreach {name channel} $sessions {
    set output [read $channel]
    close $channel
    if {![regexp -line {^summary (.*)$} $output -> summary]} {
      error "no timing summary of $name"
    }
    lappend lines "$name: $summary"
  }
  return $lines
}

set before [mode_summaries $::env(ROUTED) $::env(PARASITICS) before]

read_top_corners
set_top_dont_use
set_top_parasitic_estimates
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $::env(PARASITICS)
}
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]

global_route -start_incremental
set snapshot [layout_snapshot $block]

# sources of the new logic: nets that cross the unit's boundary by name,
# and nets inside it by the register or clock gate pin that drives them
proc source_net {source} {
  global block
  lassign $source kind owner pin
  if {$kind eq "net"} {
    set net [$block findNet $owner]
    if {$net eq "NULL"} {
      error "net $owner, a source of the new logic, is not in the routed database"
    }
    return $net
  }
  set inst [$block findInst $owner]
  if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
    error "source $owner/$pin of the new logic is not in the routed database"
  }
  return $net
}

set net_map {}
dict for {name source} $eco_sources {
  dict set net_map $name [source_net $source]
}

# A changed net across the boundary keeps its loads, buffers included, and
# takes the new logic as its driver.
set old_drivers {}
set moved_endpoints {}
foreach item $eco_endpoints {
  lassign $item endpoint name
  lassign $endpoint kind owner
  if {$kind ne "net"} {
    continue
  }
  if {[dict exists $net_map $name]} {
    error "$owner would be driven straight from a source; the stage needs a cell between them"
  }
  set net [$block findNet $owner]
  if {$net eq "NULL"} {
    error "net $owner, driven by the changed logic, is not in the routed database"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend old_drivers [$iterm getInst]
      lappend moved_endpoints "$owner from [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      $iterm disconnect
    }
  }
  dict set net_map $name $net
}

proc eco_net {name} {
  global net_map block module new_nets
  if {![dict exists $net_map $name]} {
    set net [odb::dbNet_create $block $module/eco_net_[dict size $new_nets]]
    dict set new_nets [$net getName] 1
    dict set net_map $name $net
  }
  return [dict get $net_map $name]
}

# the new cells, in the changed unit's name
set new_nets {}
set new_cells {}
dict for {name entry} $eco_cells {
  lassign $entry master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master $module/eco_[dict size $new_cells]]
  dict set new_cells [$inst getName] $name
  foreach {pin net} $pins {
    if {$net ne ""} {
      [$inst findITerm $pin] connect [eco_net $net]
    }
  }
}

# A changed register input moves to the new logic.
set released {}
foreach item $eco_endpoints {
  lassign $item endpoint name
  lassign $endpoint kind owner pin
  if {$kind ne "pin"} {
    continue
  }
  set inst [$block findInst $owner]
  if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL"} {
    error "endpoint $owner/$pin is not in the routed database"
  }
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_net $name]
  lappend moved_endpoints "$owner/$pin from [expr {$old eq "NULL" ? "nothing" : [$old getName]}]"
  if {$old ne "NULL"} {
    lappend released $old
  }
}

# The old logic that now drives nothing is removed, back to the registers,
# ports and cells that still have other loads.
proc loaded {net} {
  return [expr {[llength [$net getBTerms]] || [llength [net_pins $net]] > 1}]
}

proc remove_unloaded_cell {inst} {
  global removed_cells removed_nets
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC_)} [$master getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal] && [loaded $net]} {
      return
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$iterm isOutputSignal]} {
      lappend removed_nets [$net getName]
      odb::dbNet_destroy $net
    }
  }
  lappend removed_cells [$inst getName]
  odb::dbInst_destroy $inst
  foreach net [lsort -unique $inputs] {
    release_net $net
  }
}

proc release_net {net} {
  global removed_nets
  if {[loaded $net]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      remove_unloaded_cell [$iterm getInst]
      return
    }
  }
  lappend removed_nets [$net getName]
  odb::dbNet_destroy $net
}

set removed_cells {}
set removed_nets {}
foreach inst $old_drivers {
  remove_unloaded_cell $inst
}
foreach net $released {
  release_net $net
}

# New cells start at the mean of the pins that they connect to outside the
# new logic and move to the mean of all their neighbours a few times over,
# so that a chain spreads between its sources and endpoints.
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc net_points {net skip} {
  global new_cells position
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {$name eq $skip} {
      continue
    }
    if {[dict exists $new_cells $name]} {
      if {[info exists position($name)]} {
        lappend points $position($name)
      }
    } elseif {[$inst isPlaced]} {
      lappend points [inst_centre $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  return $points
}

# High-fanout sources such as the reset or the scan enable would pull a
# cell towards the middle of their loads, so a net counts by its driver
# alone where it has more than 8 pins.
proc cell_points {name} {
  global block
  set points {}
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isInputSignal] && [llength [$net getITerms]] > 8} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend points [inst_centre [$other getInst]]
        }
      }
    } else {
      lappend points {*}[net_points $net $name]
    }
  }
  return $points
}

for {set pass 0} {$pass < 12} {incr pass} {
  foreach name [dict keys $new_cells] {
    set points [cell_points $name]
    if {[llength $points]} {
      set x 0.0
      set y 0.0
      foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      set position($name) [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
  }
}
foreach name [dict keys $new_cells] {
  if {![info exists position($name)]} {
    error "new cell $name has no placed neighbour"
  }
  set inst [$block findInst $name]
  set master [$inst getMaster]
  $inst setLocation [expr {round([lindex $position($name) 0] - [$master getWidth] / 2.0)}] \
    [expr {round([lindex $position($name) 1] - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# Filler and decap cells come out only around the cells to be legalized,
# 3 um to each side and one row above and below, and the gaps are filled
# again before routing. Every other cell stays where it is. In the first
# trial 10 um and two rows freed 738 filler cells for 15 new ones, which
# then moved at most 0.5 um.
proc filler_cell {inst} {
  set master [$inst getMaster]
  return [expr {[$master isFiller] || [regexp {^(FILLER|DECAP)} [$master getName]]}]
}

proc free_sites_near {block snapshot} {
  global removed_fillers
  set cells [dict get $snapshot cells]
  set reach [dbu 3.0]
  set boxes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
      set box [$inst getBBox]
      set rows [$box getDY]
      lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $rows}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $rows}]]
    }
  }
  foreach inst [$block getInsts] {
    if {![filler_cell $inst]} {
      continue
    }
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area left bottom right top
      if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
        lappend removed_fillers [$inst getName]
        odb::dbInst_destroy $inst
        break
      }
    }
  }
}

# A new cell takes the region that it stands in, as in the top's other
# stages. Only new cells are regrouped: the start database's filler in the
# channels between the partitions lies outside the spine's rows, where the
# routing ECO's regrouping would pull it in.
proc regroup_new_cells {block snapshot} {
  set cells [dict get $snapshot cells]
  set regions {}
  foreach group [$block getGroups] {
    lappend regions $group [lindex [[$group getRegion] getBoundaries] 0]
  }
  foreach inst [$block getInsts] {
    if {[dict exists $cells [$inst getName]]} {
      continue
    }
    set y [lindex [$inst getLocation] 1]
    set found "NULL"
    foreach {group region} $regions {
      if {$y >= [$region yMin] && $y < [$region yMax]} {
        set found $group
      }
    }
    set current [$inst getGroup]
    if {$current ne $found} {
      if {$current ne "NULL"} {
        $current removeInst $inst
      }
      if {$found ne "NULL"} {
        $found addInst $inst
      }
    }
  }
}

set removed_fillers {}
regroup_new_cells $block $snapshot
free_sites_near $block $snapshot
set placed [legalize_changed $block $snapshot]

# Timing is repaired on the new logic alone: every other cell and net is
# left as it is. The new nets are estimated from placement, and every other
# net keeps its extracted parasitics.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $::env(PARASITICS)
}
set touched {}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend touched $inst
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $new_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend touched $net
  }
}
# worst setup and hold slack of the paths through the new logic
proc new_logic_slack {side corner} {
  global block new_cells
  set pins {}
  foreach name [dict keys $new_cells] {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend pins [sta::find_pin $name/[[$iterm getMTerm] getName]]
      }
    }
  }
  set paths [find_timing_paths -path_delay $side -corner $corner -through $pins -group_path_count 1]
  if {![llength $paths]} {
    error "no timed path runs through the new logic"
  }
  return [expr {1e12 * [[lindex $paths 0] slack]}]
}

proc new_logic_summary {} {
  return [format "through the new logic: setup %.1f ps at the slow corner, hold %.1f ps slow and %.1f ps fast" \
    [new_logic_slack max slow] [new_logic_slack min slow] [new_logic_slack min fast]]
}

# Repair runs only where the new logic misses a margin, and then without
# pin swaps, cloning or buffer removal, which would reach into the kept
# cells around it.
set repair_margin 10
set new_before [new_logic_summary]
repair_design -slew_margin 30 -cap_margin 30
if {[new_logic_slack max slow] < $repair_margin} {
  repair_timing -setup -setup_margin $repair_margin -skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
}
if {min([new_logic_slack min slow], [new_logic_slack min fast]) < $repair_margin} {
  repair_timing -hold -hold_margin $repair_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
}
set new_after [new_logic_summary]
foreach object $touched {
  $object setDoNotTouch 0
}
regroup_new_cells $block $snapshot
free_sites_near $block $snapshot
set placed [legalize_changed $block $snapshot]
check_placement -verbose -report_file_name $reports/eco_function_place_check.rpt
set changes [layout_changes $block $snapshot]

# cells of the start database that moved or changed size
set start_cells [dict get $snapshot cells]
set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    continue
  }
  lassign [dict get $start_cells $name] master origin orient
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
  } elseif {$origin ne [$inst getOrigin] || $orient ne [$inst getOrient]} {
    lappend moved $name
  }
}

# The nets whose pins changed are routed again, with the nets of the cells
# that abut a new cell, as in the routing ECO, where a pin beside a changed
# cell was left without access (DRT-1231). A pin far from the change can
# lose access too where the rerouted nets pass: in the trials of this stage
# u_apb_slave's op_write_data[31] flop, 108 um from the nearest new cell
# under the new wires of core_request and core_ack, stopped the router once,
# and route_in_session freed its neighbours' nets and routed again. Far
# pins stop the router on some layouts and not on others, and each stop adds
# to the nets routed again: a rebuilt 1.0 top stopped on two scan-enable pins
# 150 um away, and freeing 29 cells within 2 um of them took the stage to 355
# nets at sign-off. So a stop first frees only the stopped pin's own net,
# for every pin of the stop at once, a second stop of the same cell the
# cells that touch it, and a third those within 2 um.
set neighbours [neighbour_cells $block [dict keys [dict get $changes changed]] 0.5]
set rerouted [destroy_changed_wires $block $snapshot $changes {} $neighbours]
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $reports/congestion_eco_function.rpt
place_fillers $reports/eco_function_fill_check.rpt
lassign [route_in_session $block $stem $::env(DATABASE) $reports/eco_function_drc.rpt $reports/eco_function_antenna.rpt \
  {net 0.0 2.0} 1 6] violations antennas freed freed_nets
set freed_only [lmap name $freed_nets {expr {$name in $rerouted ? [continue] : $name}}]

extract_in_session $::env(DATABASE) $stem.spef [list $::env(STATION_LIB)]
set after [mode_summaries $::env(DATABASE) $stem.spef after]
lassign [added_area $block [dict get $changes added]] added_count added_area

set channel [open $reports/eco_function.txt w]
puts $channel "change in $module, from [file tail $::env(CHANGE)]: [llength $eco_endpoints] endpoints, [dict size $eco_cells] cells in their cones"
puts $channel "before, on [file tail $::env(ROUTED)]:"
foreach line $before {
  puts $channel "  $line"
}
puts $channel "after, on [file tail $::env(DATABASE)]:"
foreach line $after {
  puts $channel "  $line"
}
puts $channel "placed, on estimates for the new nets, before repair: $new_before"
puts $channel "placed, after repair: $new_after"
puts $channel "endpoints moved to the new logic:"
foreach line $moved_endpoints {
  puts $channel "  $line"
}
puts $channel [format "cells added %d (%.2f um2), of them %d from the patched synthesis and %d by repair" \
  $added_count $added_area [dict size $new_cells] [expr {$added_count - [dict size $new_cells]}]]
dict for {master count} [dict get $changes added] {
  puts $channel "  $master $count"
}
puts $channel "cells removed [llength $removed_cells]:"
foreach name $removed_cells {
  puts $channel "  $name"
}
puts $channel "filler and decap cells removed around the legalized cells [llength $removed_fillers], the gaps filled again"
puts $channel "cells of the start database moved [llength $moved], resized [llength $resized]; cells legalized $placed"
foreach name [concat $moved $resized] {
  puts $channel "  $name"
}
puts $channel "nets removed [llength $removed_nets], added [dict size $new_nets]"
puts $channel "nets routed again [expr {[llength $rerouted] + [llength $freed_only]}]: [llength $rerouted] of changed cells and of their [dict size $neighbours] neighbours, [llength $freed_only] freed after the router stopped, with [llength $freed] cells"
foreach name [concat $rerouted $freed_only] {
  puts $channel "  $name"
}
puts $channel "detailed route: $violations violations, $antennas antenna violations"
close $channel
