source flow/common/read_design.tcl
source flow/tse/load.tcl

read_db $::env(PLACEMENT)
read_top_corners
read_top_constraints
set_top_dont_use
set block [ord::get_db_block]
set corners {slow fast}

# The kit estimates clock wires at 51 ohm/um, an average over all layers.
# The tree routes on M4 to M7, so it is estimated on M5 (19 ohm/um).
set_top_parasitic_estimates
set_wire_rc -clock -layer M5

# The partition's clock pin is reached this much before its registers.
set insertion [dict create \
  slow [station_insertion $::env(STATION_LIB)] \
  fast [station_insertion $::env(STATION_FAST_LIB)]]
dict for {corner value} $insertion {
  puts [format "partition insertion at %s: %.1f ps" $corner $value]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# a buffer centred on x y (um), fed from the input net, driving a new net
proc add_buffer {name master x y input} {
  global block
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set box [$cell getBBox]
  $cell setLocation [expr {[dbu $x] - [$box getDX] / 2}] [expr {[dbu $y] - [$box getDY] / 2}]
  $cell setPlacementStatus PLACED
  dict set ::tree_places $name [$cell getLocation]
  [$cell findITerm A] connect $input
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  [$cell findITerm Y] connect $output
  return $output
}

# sinks of the core clock, taken off its net
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set partition_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partition_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
foreach iterm [concat $partition_pins $register_pins] {
  $iterm disconnect
}

# The trunk runs from the pin at the south centre up the spine's centre to
# the middle of the four partition clock pins, whose two rows give the ends
# of the H.
lassign [centre [[lindex [$clock_port getBPins] 0] getBBox]] root_x root_y
set spine_x [um $root_x]
set heights {}
foreach iterm $partition_pins {
  lappend heights [um [lindex [$iterm getAvgXY] 2]]
}
set heights [lsort -real $heights]
set south_y [expr {([lindex $heights 0] + [lindex $heights 1]) / 2}]
set north_y [expr {([lindex $heights 2] + [lindex $heights 3]) / 2}]
set centre_y [expr {($south_y + $north_y) / 2}]

# trunk stages about 60 um apart, on M5 wire
set tree_buffer BUFx16f_ASAP7_75t_$primary_tag
set tap_buffer BUFx12f_ASAP7_75t_$primary_tag
set trunk_start [expr {[um $root_y] + 3.0}]
set stages [expr {int(ceil(($centre_y - $trunk_start) / 60.0))}]
set net $clock_net
for {set stage 0} {$stage < $stages} {incr stage} {
  set y [expr {$trunk_start + $stage * ($centre_y - $trunk_start) / $stages}]
  set net [add_buffer clktree_trunk_$stage $tree_buffer $spine_x $y $net]
}
set centre_net [add_buffer clktree_centre $tree_buffer $spine_x $centre_y $net]

# Each end of the H feeds its row's two partition pins, at equal wire
# length, and taps the spine regions of its half: the south input bank and
# the north exchange and output banks on matched taps. The track builder's
# region reaches into both halves, so it takes a tap at each end, and each
# of its registers joins the tap of its own half.
set region_boxes {}
foreach group [$block getGroups] {
  set box [lindex [[$group getRegion] getBoundaries] 0]
  dict set region_boxes [$group getName] [list [um [$box yMin]] [um [$box yMax]]]
}
set halves [dict create south $south_y north $north_y]
set feed_nets {}
set tap_nets {}
dict for {region span} $region_boxes {
  lassign $span low high
  if {$low < $centre_y && $high > $centre_y} {
    foreach half {south north} {
      dict set tap_nets ${region}_$half [add_buffer clktree_${region}_${half}_tap $tap_buffer \
        $spine_x [dict get $halves $half] $centre_net]
    }
  } else {
    set half [expr {$high <= $centre_y ? "south" : "north"}]
    dict set tap_nets $region [add_buffer clktree_${region}_tap $tap_buffer \
      $spine_x [dict get $halves $half] $centre_net]
  }
}
dict for {half y} $halves {
  set feed [add_buffer clktree_${half}_partitions $tap_buffer $spine_x $y $centre_net]
  dict set feed_nets $half $feed
  foreach iterm $partition_pins {
    if {abs([um [lindex [$iterm getAvgXY] 2]] - $y) < 1.0} {
      $iterm connect $feed
    }
  }
}
foreach iterm $partition_pins {
  if {[$iterm getNet] eq "NULL"} {
    error "[[$iterm getInst] getName]/clk lies in neither partition row"
  }
}

# Spine registers and clock gates join the tap of their region; the few
# in none join the region nearest to them.
proc region_of {inst} {
  global region_boxes
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    return [$group getName]
  }
  set y [um [lindex [centre [$inst getBBox]] 1]]
  set nearest ""
  dict for {region span} $region_boxes {
    lassign $span low high
    set distance [expr {$y < $low ? $low - $y : $y > $high ? $y - $high : 0.0}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $region
      set best $distance
    }
  }
  return $nearest
}
set members {}
foreach iterm $register_pins {
  set inst [$iterm getInst]
  set region [region_of $inst]
  if {![dict exists $tap_nets $region]} {
    set y [um [lindex [centre [$inst getBBox]] 1]]
    set region ${region}_[expr {$y < $centre_y ? "south" : "north"}]
  }
  $iterm connect [dict get $tap_nets $region]
  dict lappend members $region [$inst getName]
}

# registers behind each clock gate, and the gate's clock
set pclk_net [[$block findBTerm pclk] getNet]
set gates {}
set gate_clocks {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set names {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend names [[$iterm getInst] getName]
    }
  }
  dict set gates [$inst getName] $names
  dict set gate_clocks [$inst getName] [expr {[[$inst findITerm CLK] getNet] eq $pclk_net ? "pclk" : "clk"}]
}
proc gate_clock {gate} {
  return [dict get $::gate_clocks $gate]
}

set pclk_members {}
foreach iterm [$pclk_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend pclk_members [[$iterm getInst] getName]
  }
}
proc pclk_registers {} {
  return $::pclk_members
}
regroup_by_location
detailed_placement

# The tree builder reads a macro's insertion delay from its Liberty and
# balances a macro tree against the register tree, but in a topology of its
# own, so the trunk and H are placed above and it builds only the register
# trees under the taps, under the gates and of the APB clock.
set tree_nets {}
foreach net [concat [dict values $tap_nets] [list $pclk_net]] {
  lappend tree_nets [$net getName]
}
foreach gate [dict keys $gates] {
  lappend tree_nets [[[[$block findInst $gate] findITerm GCLK] getNet] getName]
}
set branch_buffers [list BUFx8_ASAP7_75t_$primary_tag BUFx12_ASAP7_75t_$primary_tag]
clock_tree_synthesis -clk_nets $tree_nets -buf_list $branch_buffers \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# The tree builder moves each tap's buffer to the middle of its registers,
# which would hang the taps' wires on the H. They go back to its ends.
dict for {name location} $tree_places {
  set inst [$block findInst $name]
  $inst setLocation {*}$location
}
regroup_by_location
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# New buffers are legalized before each measurement, since a stack of them
# spreads out and lengthens its wires.
proc settle {} {
  regroup_by_location
  detailed_placement
  estimate_parasitics -placement
}

# Delay buffers go in between a branch's driver and its loads while one more
# would bring the named registers nearer the target at the worse of the two
# corners. The first buffer also takes over the branch's wire, so each
# buffer's delay is measured from the second on.
set delay_buffer BUFx4_ASAP7_75t_$primary_tag
proc delay_branch {net names clock target pin label} {
  global delay_buffer corners
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    lassign [centre [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]] x y
    set y [expr {$y + [dbu 2.0]}]
  } else {
    lassign [centre [[$driver getInst] getBBox]] x y
  }
  set location [list [um $x] [um $y]]
  set step [dict create slow 24.0 fast 14.0]
  set index 0
  set early [early_by $names $clock $pin $target]
  while {$index < 40} {
    set now 0.0
    set next 0.0
    foreach corner $corners {
      set now [expr {max($now, abs([dict get $early $corner]))}]
      set next [expr {max($next, abs([dict get $early $corner] - [dict get $step $corner]))}]
    }
    if {$next >= $now} break
    set count [expr {$index == 0 ? 1 : max(1, int(0.75 * [dict get $early slow] / [dict get $step slow]))}]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $delay_buffer -net [$net getName] -location $location \
        -buffer_name clkdelay_${label}_$index -net_name clknet_delay_${label}_$index
      incr index
    }
    settle
    set before $early
    set early [early_by $names $clock $pin $target]
    if {$index > $count} {
      foreach corner $corners {
        dict set step $corner [expr {max(2.0, ([dict get $before $corner] - [dict get $early $corner]) / $count)}]
      }
    }
  }
  puts [format "%s: %d delay buffers, %.1f ps at the slow corner and %.1f ps at the fast corner from the target" \
    $label $index [expr {-[dict get $early slow]}] [expr {-[dict get $early fast]}]]
}

# {corner ps} by which the registers' mean comes before the target
proc early_by {names clock pin target} {
  set means [mean_arrival $names $clock $pin]
  return [dict map {corner time} $means {expr {[dict get $target $corner] - $time}}]
}

# the partitions' registers, from their pins and the views' insertion
set partition_names {}
foreach iterm $partition_pins {
  lappend partition_names [[$iterm getInst] getName]
}
proc spine_target {} {
  global partition_names insertion
  set pins [mean_arrival $partition_names clk clk]
  return [dict map {corner time} $pins {expr {$time + [dict get $insertion $corner]}}]
}

proc registers_only {names} {
  global gates
  set plain {}
  foreach name $names {
    if {![dict exists $gates $name]} {
      lappend plain $name
    }
  }
  return $plain
}

# Where a spine region comes after the partitions' registers, both rows'
# feeds wait for the latest one. The largest region then meets the
# partitions' registers, and the others meet it, since it sets the spine's
# mean, so that the banks at the ports lie close to that mean.
set target [spine_target]
set late 0.0
dict for {region names} $members {
  set late [expr {max($late, [dict get [mean_arrival [registers_only $names] clk] slow] - [dict get $target slow])}]
}
if {$late > 0} {
  set pins [mean_arrival $partition_names clk clk]
  dict for {half feed} $feed_nets {
    set row {}
    foreach iterm [$feed getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend row [[$iterm getInst] getName]
      }
    }
    delay_branch $feed $row clk [dict map {corner time} $pins {expr {$time + $late}}] clk ${half}_partitions
  }
  set target [spine_target]
}
set regions [lsort -command {apply {{a b} {
  expr {[llength [dict get $::members $b]] - [llength [dict get $::members $a]]}
}}} [dict keys $members]]
set largest [lindex $regions 0]
delay_branch [dict get $tap_nets $largest] [registers_only [dict get $members $largest]] clk $target CLK $largest
set target [mean_arrival [registers_only [dict get $members $largest]] clk]
foreach region [lrange $regions 1 end] {
  delay_branch [dict get $tap_nets $region] [registers_only [dict get $members $region]] clk $target CLK $region
}

# The APB clock meets the core clock at the same arrival, since scan shift
# runs both from the tester in phase and times the crossings for hold.
delay_branch $pclk_net [registers_only [pclk_registers]] pclk $target CLK pclk

# A clock gate's registers come after the gate's own delay, late against
# the registers beside it. Each gate's clock pin takes a buffer of its own,
# which moves up the gate's branch, through buffers, until the registers
# are no longer late; delay buffers then bring them to the mean. The buffer
# stands beside the net's driver, so that the long wire adds no load there.
proc gate_branch {pin} {
  set nets {}
  set net [$pin getNet]
  while {$net ne "NULL"} {
    lappend nets $net
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $nets
}

# the gate's own buffer, fed from the net and placed beside its driver
proc hang_gate {buffer net} {
  global block
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    lassign [centre [[$driver getInst] getBBox]] x y
    set box [$buffer getBBox]
    $buffer setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
  }
  settle
}

dict for {gate names} $gates {
  set clock [gate_clock $gate]
  set label [string map {/ _} $gate]
  set pin [[$block findInst $gate] findITerm CLK]
  set branch [gate_branch $pin]
  insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $gate/CLK] \
    -buffer_name clkdelay_${label}_gate -net_name clknet_delay_${label}_gate
  estimate_parasitics -placement
  set buffer [[driver_of [$pin getNet]] getInst]
  set index 0
  hang_gate $buffer [lindex $branch $index]
  while {[dict get [mean_arrival $names $clock] slow] - [dict get $target slow] > 12.0 && $index < [llength $branch] - 1} {
    incr index
    hang_gate $buffer [lindex $branch $index]
  }
  puts "$gate/CLK from [[lindex $branch $index] getName]"
  delay_branch [$pin getNet] $names $clock $target CLK $label
}

# Port budgets count from the registers' mean arrival once the tree is
# built, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup first, then hold at both corners, with 15 ps kept for routing and
# for the partitions' views against flat timing. Scan shift follows with the
# test controls free and 5 ps kept, since a scan flop's output feeds the
# next one's scan input over a short wire that routing changes little.
repair_timing -setup -setup_margin 20 -skip_last_gasp
repair_top_hold 15 5
regroup_by_location
detailed_placement
check_placement -verbose -report_file_name $reports/cts_place_check.rpt
write_stage $::env(DATABASE)
estimate_parasitics -placement

report_clock_arrival $reports/cts_clock.txt $corners

# each branch of the tree
set channel [open $reports/cts_branches.txt w]
puts $channel "branch corner registers min mean max (ps)"
set branches [list partition_pins [list $partition_names clk clk]]
dict for {region names} $members {
  lappend branches $region [list [registers_only $names] clk CLK]
}
lappend branches pclk [list [registers_only [pclk_registers]] pclk CLK]
dict for {gate names} $gates {
  lappend branches $gate [list $names [gate_clock $gate] CLK]
}
foreach {label branch} $branches {
  lassign $branch names clock pin
  set times {}
  foreach name $names {
    dict for {corner time} [pin_arrival $name/$pin $clock] {
      dict lappend times $corner $time
    }
  }
  foreach corner $corners {
    puts $channel [format "%s %s %d %.1f %.1f %.1f" $label $corner [llength $names] {*}[spread [dict get $times $corner]]]
  }
}
close $channel

# timing at both corners
set channel [open $reports/cts.txt w]
foreach corner $corners {
  puts $channel [format "%s: setup wns %.1f ps, tns %.1f ps; hold wns %.1f ps, tns %.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
puts $channel [format "endpoints failing: setup %d, hold %d" [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
close $channel
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} > $reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/cts_hold.rpt
