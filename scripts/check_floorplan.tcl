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

# scan chains: each scan input runs through scan flops to its scan output
set flops 0
set scan_flops 0
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  }
  if {[string match SDFH* $master] || [string match DFFHQN* $master]} {
    incr flops
  }
}
if {$scan_flops == 0} {
  puts "note chains: unstitched, $flops flops, no scan flop yet"
} else {
  set chained 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
      continue
    }
    set net [$bterm getNet]
    set length 0
    set ends ""
    while {$net ne "NULL" && $length <= $flops} {
      set next "NULL"
      set through "NULL"
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next [$iterm getInst]
        } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
          set through [$iterm getInst]
        }
      }
      if {$next ne "NULL"} {
        incr length
        set net [[$next findITerm QN] getNet]
      } elseif {$through ne "NULL"} {
        set net [[$through findITerm Y] getNet]
      } else {
        set ends [lmap port [$net getBTerms] {$port getName}]
        break
      }
    }
    result chain/$chain [expr {"scan_out\[$chain\]" in $ends}] "$length flops, ends at [expr {$ends eq "" ? "nothing" : $ends}]"
    incr chained $length
  }
  result chains_complete [expr {$chained == $flops}] "$chained of $flops flops in chains"
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
