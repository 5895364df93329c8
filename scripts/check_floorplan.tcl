read_db $::env(DATABASE)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc um {dbu} {
  global micron
  return [expr {double($dbu) / $micron}]
}

proc result {check passed detail} {
  global failures
  if {$passed} {
    puts "pass $check: $detail"
  } else {
    puts "FAIL $check: $detail"
    incr failures
  }
}

proc in_groups {name groups} {
  foreach group $groups {
    if {[string match $group* $name]} {
      return 1
    }
  }
  return 0
}

proc area {box} {
  return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}

# The top: its outline from the partition's size, the spine and the channel,
# the partitions' placement, and the pins of the spine's two edges. The
# partition's checks below do not apply to it.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tse_station"} {
    lappend partitions $inst
  }
}
if {[llength $partitions]} {
  # sizes from the specification's Sizes
  set spine_width 36.450
  set channel_least 4.9
  set die_limit 74500.0
  set pin_clearance 0.5
  set pin_layers {M5 M7}
  set tech [ord::get_db_tech]

  set station [[lindex $partitions 0] getMaster]
  set station_width [um [$station getWidth]]
  set station_height [um [$station getHeight]]
  set die_width [um [$die dx]]
  set die_height [um [$die dy]]
  set channel [expr {$die_height - 2 * $station_height}]
  set m4_pitch [um [[$tech findLayer M4] getPitch]]
  result outline_width [expr {abs($die_width - (2 * $station_width + $spine_width)) < 0.001}] \
    [format "die %.3f um wide, partitions %.3f um and spine %.3f um" $die_width $station_width $spine_width]
  result outline_height [expr {$channel >= $channel_least - 0.001 && $channel < $channel_least + $m4_pitch}] \
    [format "die %.3f um high, partitions %.3f um and channel %.3f um" $die_height $station_height $channel]
  result outline_area [expr {$die_width * $die_height <= $die_limit}] \
    [format "%.0f um2, at most %.0f um2" [expr {$die_width * $die_height}] $die_limit]

  # partitions in mirrored pairs either side of the spine, fixed
  set east_x [expr {$station_width + $spine_width}]
  set north_y [expr {$station_height + $channel}]
  set placements [dict create u_mb1 [list 0 0 R0] u_mb2 [list $east_x 0 MY] \
    u_mb3 [list 0 $north_y R0] u_mb4 [list $east_x $north_y MY]]
  dict for {name wanted} $placements {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      result placement/$name 0 "no such instance"
      continue
    }
    set box [$inst getBBox]
    lassign $wanted x y orientation
    set found [list [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
    result placement/$name [expr {abs([lindex $found 0] - $x) < 0.001 && abs([lindex $found 1] - $y) < 0.001
      && [lindex $found 2] eq $orientation && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
      [format "%.3f %.3f %s %s, wanted %.3f %.3f %s" {*}$found [$inst getPlacementStatus] $x $y $orientation]
  }

  # M7 straps, from the power grid
  set straps {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"} {
          lappend straps $wire
        }
      }
    }
  }
  result straps [expr {[llength $straps] > 0}] "[llength $straps] M7 strap shapes"

  # every signal pin on the south or north edge, within the spine, on M5
  # or M7, and clear of the M7 straps by their wide-metal spacing
  set west [expr {$station_width + $pin_clearance}]
  set east [expr {$east_x - $pin_clearance}]
  set misplaced {}
  set near_strap {}
  set edge_pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    if {![llength $boxes]} {
      lappend misplaced [$bterm getName]
      continue
    }
    foreach box $boxes {
      set layer [[$box getTechLayer] getName]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set side [expr {[$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : ""}]
      if {$side eq "" || $layer ni $pin_layers || [um [$box xMin]] < $west || [um [$box xMax]] > $east} {
        lappend misplaced [$bterm getName]
        continue
      }
      dict lappend edge_pins $side,$layer [list $x [$bterm getName]]
      if {$layer eq "M7"} {
        foreach wire $straps {
          set spacing [um [[$box getTechLayer] findV55Spacing [$wire getDX] [$wire getDY]]]
          if {[um [$box xMax]] > [um [$wire xMin]] - $spacing && [um [$box xMin]] < [um [$wire xMax]] + $spacing} {
            lappend near_strap [$bterm getName]
          }
        }
      }
    }
  }
  result pin_sides [expr {![llength $misplaced]}] \
    "[llength $misplaced] pins off the spine's south and north edges or off [join $pin_layers { and }] [lrange $misplaced 0 4]"
  result pin_straps [expr {![llength $near_strap]}] \
    "[llength $near_strap] M7 pins within the wide-metal spacing of an M7 strap [lrange $near_strap 0 4]"

  # two tracks between neighbouring pins of one layer on one edge
  set crowded {}
  dict for {key pins} $edge_pins {
    set pitch [um [[$tech findLayer [lindex [split $key ,] 1]] getPitch]]
    set pins [lsort -real -index 0 $pins]
    foreach left [lrange $pins 0 end-1] right [lrange $pins 1 end] {
      if {[lindex $right 0] - [lindex $left 0] < 2 * $pitch - 0.001} {
        lappend crowded [lindex $right 1]
      }
    }
  }
  result pin_spacing [expr {![llength $crowded]}] "[llength $crowded] pins closer than two tracks to their neighbour [lrange $crowded 0 4]"

  # clk alone at the south centre, each side's ports on their side of it
  set centre [expr {$station_width + $spine_width / 2}]
  set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
  set clock_x [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
  result clock_pin [expr {[$clock_box yMin] == [$die yMin] && abs($clock_x - $centre) <= [um [[$tech findLayer M5] getPitch]]}] \
    [format "clk at x %.3f um on the %s edge, centre %.3f um" $clock_x [expr {[$clock_box yMin] == [$die yMin] ? "south" : "wrong"}] $centre]
  set wrong_side {}
  dict for {key pins} $edge_pins {
    if {![string match south,* $key]} continue
    foreach pin $pins {
      lassign $pin x name
      if {[regexp {^(seg_mb[13]_|apb_paddr|apb_psel|apb_penable|apb_pwrite|apb_pwdata|apb_pstrb|apb_pprot)} $name]} {
        set wanted west
      } elseif {$name eq "clk"} {
        continue
      } else {
        set wanted east
      }
      if {($wanted eq "west") != ($x < $clock_x)} {
        lappend wrong_side $name
      }
    }
  }
  result pin_halves [expr {![llength $wrong_side]}] "[llength $wrong_side] south pins on the wrong side of clk [lrange $wrong_side 0 4]"

  source scripts/check_spare_cells.tcl

  if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
  }
  puts "check_floorplan: all passed"
  exit 0
}

# targets from the specification's floorplan
set target_utilization 54.0
set largest_growth 1.25
set keep_out 2.0
set top_layer 6
set pin_layer M4

set srams {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  } else {
    lappend cells $inst
  }
}

set unplaced [llength [lsearch -all -inline -not [lmap inst $cells {$inst isPlaced}] 1]]
result placed [expr {$unplaced == 0}] "$unplaced of [llength $cells] cells unplaced"

# utilization: cells, taps and SRAMs over the core
set used 0.0
foreach inst [concat $srams $cells] {
  set used [expr {$used + [area [$inst getBBox]]}]
}
set utilization [expr {100 * $used / [area $core]}]
set floor [expr {$target_utilization / $largest_growth}]
result utilization [expr {$utilization <= $target_utilization && $utilization >= $floor}] \
  [format "%.1f%% placed, between %.1f%% and %.1f%%" $utilization $floor $target_utilization]
puts "note utilization: the $target_utilization% target applies to the final layout"

# sram column on the core's west edge, mirrored
set column [lsort -real -index 0 [lmap inst $srams {list [um [[$inst getBBox] yMin]] $inst}]]
set order [lmap entry $column {[[lindex $entry 1] getMaster] getName}]
result macro_order [expr {$order eq {fakeram7_256x32 fakeram_256x64 fakeram_256x64 fakeram7_256x32}}] \
  "south to north: $order"
foreach entry $column {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  result orientation/[$inst getName] [expr {[$inst getOrient] eq "MY"}] [$inst getOrient]
  result west_edge/[$inst getName] [expr {[$box xMin] == [$core xMin]}] \
    [format "x %.3f um, core edge %.3f um" [um [$box xMin]] [um [$core xMin]]]
  result fixed/[$inst getName] [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
}
set lanes {}
foreach entry $column {
  regexp {\[([0-9]+)\\?\]} [[lindex $entry 1] getName] -> lane
  lappend lanes $lane
}
result lanes [expr {$lanes eq {0 0 1 1}}] "lanes south to north: $lanes"

# keep-outs: no cell within 2 um of an SRAM
foreach inst $srams {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $keep_out * $micron}]
  set y0 [expr {[$box yMin] - $keep_out * $micron}]
  set x1 [expr {[$box xMax] + $keep_out * $micron}]
  set y1 [expr {[$box yMax] + $keep_out * $micron}]
  set intruders 0
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
      incr intruders
    }
  }
  result keep_out/[$inst getName] [expr {$intruders == 0}] "$intruders cells within $keep_out um"
}

# pin sides: every port on the east edge on M4
set pins {}
set misplaced {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMax] != [$die xMax] || [[$box getTechLayer] getName] ne $pin_layer} {
        lappend misplaced [$bterm getName]
      }
      lappend pins [list [expr {([$box yMin] + [$box yMax]) / 2}] [$bterm getName]]
    }
  }
}
set supply_pins [lsearch -all -inline -regexp [lmap pin $pins {lindex $pin 1}] {^(VDD|VSS)$}]
set signal_pins [lsort -integer -index 0 [lsearch -all -inline -not -regexp $pins {^\S+ (VDD|VSS)$}]]
set misplaced [lsearch -all -inline -not -regexp [lsort -unique $misplaced] {^(VDD|VSS)$}]
result pin_side [expr {![llength $misplaced]}] \
  "[llength $signal_pins] signal pins, [llength $misplaced] off the east edge or off $pin_layer [lrange $misplaced 0 4]"

# pin order about the clock at the midpoint
set sequence [lmap pin $signal_pins {lindex $pin 1}]
set clock_index [lsearch -exact $sequence clk]
set clock_y [um [lindex $signal_pins $clock_index 0]]
set middle [expr {[um [$die yMax]] / 2}]
result clock_pin [expr {abs($clock_y - $middle) <= 0.1}] [format "clk at %.3f um, midpoint %.3f um" $clock_y $middle]
set south_groups {seg_in0 seg_in1 seg_frame rst_n cfg_ scan_}
set north_groups {ext_ mat_out seed_out}
set wrong_half {}
foreach name [lrange $sequence 0 [expr {$clock_index - 1}]] {
  if {![in_groups $name $south_groups]} {
    lappend wrong_half $name
  }
}
foreach name [lrange $sequence [expr {$clock_index + 1}] end] {
  if {![in_groups $name $north_groups]} {
    lappend wrong_half $name
  }
}
result pin_halves [expr {![llength $wrong_half]}] "[llength $wrong_half] pins in the wrong half [lrange $wrong_half 0 4]"

set first_record [lsearch -regexp $sequence {^(mat_out|seed_out)}]
set last_extrapolation [lindex [lsearch -all -regexp $sequence {^ext_}] end]
result records_north [expr {$first_record > $last_extrapolation}] "match and seed records north of every extrapolation pin"

# each extrapolation output bit beside the bit that the partner receives
set unpaired 0
foreach {output input} {ext_outer_out ext_from_inner ext_inner_out ext_from_outer} {
  foreach index [lsearch -all -regexp $sequence "^$output\[01\]\\\["] {
    set name [lindex $sequence $index]
    set partner [string map [list $output $input] $name]
    if {[lindex $sequence [expr {$index + 1}]] ne $partner && [lindex $sequence [expr {$index - 1}]] ne $partner} {
      incr unpaired
    }
  }
}
result extrapolation_pairs [expr {$unpaired == 0}] "$unpaired output bits not beside their partner's input"

# routing layers: no wire above M6, supply pins on M6
set high {}
set routed 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $top_layer} {
        lappend high [$net getName]
      }
    }
  }
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
result routing_layers [expr {![llength $high]}] "[llength [lsort -unique $high]] supply nets above M$top_layer"
set signal_top [$block getMaxRoutingLayer]
set clock_top [$block getMaxLayerForClock]
result routing_setting [expr {$signal_top == $top_layer && $clock_top == $top_layer}] \
  "signals up to layer $signal_top, clocks up to layer $clock_top"
if {$routed == 0} {
  puts "note routing_layers: no signal net is routed yet"
}
set supply_layers {}
foreach name {VDD VSS} {
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_layers [[$box getTechLayer] getName]
    }
  }
}
result supply_pins [expr {[lsort -unique $supply_layers] eq "M6"}] "VDD and VSS pins on [lsort -unique $supply_layers]"

# Scan: every flop but the reset synchronizers' stages is a scan flop.
# Spare flops, named by the spare prefix, are counted apart: their D, SI and
# SE are tied and they join no chain.
source flow/common/scan.tcl
set scan_flops {}
set spare_scan_flops {}
set plain_flops {}
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if {[string match SDFH* $master] && [string match $spare_prefix* [$cell getName]]} {
    lappend spare_scan_flops $cell
  } elseif {[string match SDFH* $master]} {
    lappend scan_flops $cell
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master] && ![string match DFFASRHQN* $master]} {
    lappend plain_flops $cell
  }
}
result scan_flops [expr {[llength $scan_flops] > 0 && ![llength $plain_flops]}] \
  "[llength $scan_flops] scan flops, [llength $spare_scan_flops] spare flops apart, [llength $plain_flops] other flops [lmap cell [lrange $plain_flops 0 2] {$cell getName}]"

proc repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# the input port behind a pin, through buffers and inverter pairs
proc source_port {iterm} {
  set net [$iterm getNet]
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && !$inverted} {
        return [$bterm getName]
      }
    }
    set driver [scan_cell_driver $net]
    if {$driver eq "NULL" || ![repeater [$driver getInst]]} {
      break
    }
    set inverted [expr {$inverted ^ [string match INV* [[[$driver getInst] getMaster] getName]]}]
    set net [[lindex [scan_signal_inputs [$driver getInst]] 0] getNet]
  }
  return ""
}

set enables 0
set wrong_enable {}
foreach cell $cells {
  if {[regexp {^(SDFH|ICG)} [[$cell getMaster] getName]] && ![string match $spare_prefix* [$cell getName]]} {
    incr enables
    if {[source_port [$cell findITerm SE]] ne "scan_en"} {
      lappend wrong_enable [$cell getName]
    }
  }
}
result scan_enable [expr {![llength $wrong_enable]}] \
  "[expr {$enables - [llength $wrong_enable]}] of $enables SE pins from scan_en [lrange $wrong_enable 0 2]"

# The scan inputs and scan_out ports that a net reaches through buffers and
# inverters, each with the inversions on its way.
proc chain_next {net} {
  set found {}
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list $inst $inverted]
      } elseif {[repeater $inst]} {
        set inverting [string match INV* [[$inst getMaster] getName]]
        lappend pending [[$inst getFirstOutput] getNet] [expr {$inverted ^ $inverting}]
      }
    }
  }
  return $found
}

# chains: from each scan_in port through SI and QN to its own scan_out port
array set visits {}
set lengths {}
foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  if {![regexp {^scan_in\[([0-9]+)\]$} $bterm -> chain]} {
    continue
  }
  set net [[$block findBTerm $bterm] getNet]
  set length 0
  set inversions 0
  set clocks {}
  set ends "nothing"
  set last ""
  set problem ""
  while {$problem eq ""} {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      set problem "[llength $next] scan inputs or outputs after [expr {$last eq "" ? $bterm : [$last getName]}]"
      break
    }
    lassign [lindex $next 0] item inverted
    set inversions [expr {$inversions + $inverted}]
    if {[string match scan_out* $item]} {
      set ends $item
      break
    }
    if {[incr visits($item)] > 1} {
      set problem "[$item getName] reached twice"
      break
    }
    incr length
    incr inversions
    set last $item
    set clock [scan_clock_root [$item findITerm CLK]]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set net [[$item findITerm QN] getNet]
  }
  set detail "$length flops on [join $clocks {, }], [expr {$inversions % 2 ? "inverting" : "not inverting"}], ends at $ends"
  if {$problem ne ""} {
    set detail "$problem; $detail"
  }
  set passed [expr {$problem eq "" && $ends eq "scan_out\[$chain\]" && [llength $clocks] == 1}]
  if {$passed && [scan_captures_crossing $last [lindex $clocks 0]]} {
    set passed 0
    append detail ", last flop captures from another clock"
  }
  result chain/$chain $passed $detail
  if {[llength $clocks] == 1} {
    dict lappend lengths [lindex $clocks 0] $length
  }
}

set chained 0
set repeated 0
set spares_chained 0
foreach {flop count} [array get visits] {
  if {[string match $spare_prefix* [$flop getName]]} {
    incr spares_chained
    continue
  }
  incr chained
  if {$count > 1} {
    incr repeated
  }
}
result chains_complete [expr {$chained == [llength $scan_flops] && $repeated == 0 && $spares_chained == 0}] \
  "$chained of [llength $scan_flops] scan flops on a chain, $repeated on more than one, $spares_chained spare flops on a chain"

# balanced lengths among the chains of each clock
dict for {clock counts} $lengths {
  set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
  result chain_balance/$clock [expr {$spread <= 1}] "lengths [join $counts {, }]"
}

source scripts/check_spare_cells.tcl

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
