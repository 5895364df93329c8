source flow/common/spare_cells.tcl

# spare clusters of a placed level, by their prefix
set spare_block [ord::get_db_block]
set spare_micron [$spare_block getDbUnitsPerMicron]
set spare_clusters {}
set spare_flops {}
set spare_area 0.0
set functional_area 0.0
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $spare_micron / $spare_micron}]
  if {[regexp "^${spare_prefix}(\\d+)_(\\d+)_" [$inst getName] -> column line]} {
    dict lappend spare_clusters [list $column $line] $inst
    set spare_area [expr {$spare_area + $area}]
    if {[string match SDFH* [$master getName]]} {
      lappend spare_flops $inst
    }
  } elseif {![$master isBlock] && [$master getType] ne "CORE_WELLTAP" && ![string match ENDCAP* [$master getType]]} {
    set functional_area [expr {$functional_area + $area}]
  }
}

# every class in every cluster; the AO22 is the kit's nearest cell to a MUX2
set spare_classes {tie ^TIE inverter ^INV nand2 ^NAND2 nor2 ^NOR2 aoi ^AOI mux ^AO22 buffer ^BUF flop ^SDFH}
set incomplete {}
dict for {key insts} $spare_clusters {
  set names [lmap inst $insts {[$inst getMaster] getName}]
  dict for {class pattern} $spare_classes {
    if {[lsearch -regexp $names $pattern] < 0} {
      lappend incomplete "[join $key _] has no $class"
    }
  }
}
result spare_cells/classes [expr {[dict size $spare_clusters] > 0 && ![llength $incomplete]}] \
  "[dict size $spare_clusters] clusters, [llength $spare_flops] spare flops, classes [join [dict keys $spare_classes] {, }] [lrange $incomplete 0 2]"

# about 1% of the level's cells
set share [expr {$functional_area > 0 ? 100 * $spare_area / $functional_area : 0.0}]
result spare_cells/share [expr {$share >= 0.75 && $share <= 1.5}] \
  [format "%.1f um2, %.2f%% of %.1f um2 of cells, between 0.75%% and 1.5%%" $spare_area $share $functional_area]

set loose {}
dict for {key insts} $spare_clusters {
  foreach inst $insts {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend loose [$inst getName]
    }
  }
}
result spare_cells/fixed [expr {![llength $loose]}] "[llength $loose] spare cells not fixed [lrange $loose 0 2]"

# A cluster starts at its grid point and runs east along one row. The
# anchors must fit x = x0 + column * pitch and y = y0 + line * pitch within
# half a micron, which allows for the site and row snap and a tap inside.
proc spare_fit_line {points} {
  set count [llength $points]
  set index_sum 0.0
  set value_sum 0.0
  foreach point $points {
    lassign $point index value
    set index_sum [expr {$index_sum + $index}]
    set value_sum [expr {$value_sum + $value}]
  }
  set index_mean [expr {$index_sum / $count}]
  set value_mean [expr {$value_sum / $count}]
  set covariance 0.0
  set variance 0.0
  foreach point $points {
    lassign $point index value
    set covariance [expr {$covariance + ($index - $index_mean) * ($value - $value_mean)}]
    set variance [expr {$variance + ($index - $index_mean) ** 2}]
  }
  set pitch [expr {$variance > 0 ? $covariance / $variance : 0.0}]
  set worst 0.0
  foreach point $points {
    lassign $point index value
    set worst [expr {max($worst, abs($value - $value_mean - $pitch * ($index - $index_mean)))}]
  }
  return [list $pitch $worst]
}

set grid_tolerance 0.5
set cluster_length 8.0
set x_points {}
set y_points {}
set scattered {}
dict for {key insts} $spare_clusters {
  lassign $key column line
  set anchor [lindex [lsort -integer -index 0 [lmap inst $insts {list [lindex [$inst getLocation] 0] $inst}]] 0 1]
  lassign [$anchor getLocation] anchor_x anchor_y
  lappend x_points [list $column [expr {double($anchor_x) / $spare_micron}]]
  lappend y_points [list $line [expr {double($anchor_y) / $spare_micron}]]
  foreach inst $insts {
    lassign [$inst getLocation] x y
    if {$y != $anchor_y || $x - $anchor_x > $cluster_length * $spare_micron} {
      lappend scattered [$inst getName]
    }
  }
}
if {[llength $x_points]} {
  lassign [spare_fit_line $x_points] pitch_x off_x
  lassign [spare_fit_line $y_points] pitch_y off_y
  set on_grid [expr {$off_x <= $grid_tolerance && $off_y <= $grid_tolerance && $pitch_x >= 0 && $pitch_y >= 0 && ![llength $scattered]}]
  result spare_cells/grid $on_grid [format "pitch %.3f x %.3f um, anchors at most %.3f and %.3f um off, %d cells outside their cluster's row %s" \
    $pitch_x $pitch_y $off_x $off_y [llength $scattered] [lrange $scattered 0 2]]
} else {
  result spare_cells/grid 0 "no spare clusters"
}

# inputs held by the cluster's tie cells, outputs open
proc spare_tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [regexp {^TIE(LO|HI)} [[[$other getInst] getMaster] getName]]
    }
  }
  return 0
}

set untied {}
set loaded {}
set touchable {}
set held_flops {}
dict for {key insts} $spare_clusters {
  foreach inst $insts {
    set tie [regexp {^TIE} [[$inst getMaster] getName]]
    set flop [string match SDFH* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && $pin ne "CLK" && ![spare_tied $iterm]} {
        lappend untied [$inst getName]/$pin
      }
      if {!$tie && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {[$net getITermCount] > 1 || [$net getBTermCount] > 0} {
          lappend loaded [$inst getName]/$pin
        }
      }
    }
    if {$flop && [$inst isDoNotTouch]} {
      lappend held_flops [$inst getName]
    } elseif {!$flop && ![$inst isDoNotTouch]} {
      lappend touchable [$inst getName]
    }
  }
}
result spare_cells/tied [expr {![llength $untied] && ![llength $loaded]}] \
  "[llength $untied] inputs not on a tie cell [lrange $untied 0 2], [llength $loaded] outputs loaded [lrange $loaded 0 2]"
result spare_cells/dont_touch [expr {![llength $touchable] && ![llength $held_flops]}] \
  "[llength $touchable] spare gates free to repair [lrange $touchable 0 2], [llength $held_flops] spare flops dont_touch [lrange $held_flops 0 2]"

# The clock port behind a clock pin, through buffers and inverters only, or
# the first cell of another kind on the way.
proc spare_clock_source {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return "no driver"
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return "[$inst getName] ([[$inst getMaster] getName])"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "no port"
}

set gated {}
foreach inst $spare_flops {
  set source [spare_clock_source [$inst findITerm CLK]]
  if {$source ne "clk"} {
    lappend gated "[$inst getName] from $source"
  }
}
result spare_cells/clock [expr {[llength $spare_flops] && ![llength $gated]}] \
  "[expr {[llength $spare_flops] - [llength $gated]}] of [llength $spare_flops] spare flops clocked from clk through buffers only [lrange $gated 0 1]"

# off the chains: SI tied above, and QN reaches no scan input or port
set chained {}
foreach inst $spare_flops {
  set net [[$inst findITerm QN] getNet]
  if {$net ne "NULL" && ([$net getBTermCount] > 0 || [$net getITermCount] > 1)} {
    lappend chained [$inst getName]
  }
  if {![spare_tied [$inst findITerm SI]]} {
    lappend chained [$inst getName]
  }
}
result spare_cells/off_chains [expr {![llength $chained]}] \
  "[llength [lsort -unique $chained]] spare flops joined to a chain [lrange [lsort -unique $chained] 0 2]"

# a cluster inside a region belongs to that region's group
set astray {}
set region_count 0
foreach group [$spare_block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} continue
  incr region_count
  foreach box [$region getBoundaries] {
    dict for {key insts} $spare_clusters {
      foreach inst $insts {
        set cell [$inst getBBox]
        set overlaps [expr {[$cell xMin] < [$box xMax] && [$box xMin] < [$cell xMax] && [$cell yMin] < [$box yMax] && [$box yMin] < [$cell yMax]}]
        if {$overlaps && [$inst getGroup] ne $group} {
          lappend astray [$inst getName]
        }
      }
    }
  }
}
result spare_cells/regions [expr {![llength $astray]}] \
  "$region_count regions, [llength $astray] spare cells in a region but not in its group [lrange $astray 0 2]"
