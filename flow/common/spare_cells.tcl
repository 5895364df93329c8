# Every spare cell's name starts with this prefix, which the scan stitch and
# the scan checks use to keep spare flops off the chains.
set spare_prefix spare_

# One cluster, west to east: each tie cell stands before the cells whose
# inputs it holds low. The kit has no MUX2, so the cluster's 2:1 mux is the
# AO22x1, with one of the inverters on its select.
set spare_cluster {
  tie0 TIELOx1 {}
  inv0 INVx2 tie0
  inv1 INVx2 tie0
  nand0 NAND2x1 tie0
  nand1 NAND2x1 tie0
  nor0 NOR2x1 tie0
  nor1 NOR2x1 tie0
  buf BUFx4 tie0
  tie1 TIELOx1 {}
  aoi21 AOI21x1 tie1
  aoi22 AOI22x1 tie1
  mux AO22x1 tie1
  tie2 TIELOx1 {}
  flop SDFHx1 tie2
}
set spare_share 0.01

proc spare_um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc spare_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc spare_inside {inner outer} {
  lassign $inner ax0 ay0 ax1 ay1
  lassign $outer bx0 by0 bx1 by1
  return [expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}]
}

proc spare_box {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The cells of one cluster from the grid point x y (dbu) eastwards in the
# row that holds y, stepping over taps and other placed cells. Returns the
# row and each cell's x, or nothing where the row ends first.
proc spare_fit {x y rows occupied masters} {
  foreach row $rows {
    lassign [spare_box [$row getBBox]] x0 y0 x1 y1
    if {$y < $y0 || $y >= $y1 || $x < $x0 || $x >= $x1} continue
    set site [[$row getSite] getWidth]
    set cursor [expr {$x0 + ($x - $x0) / $site * $site}]
    set taken [expr {[dict exists $occupied $y0] ? [dict get $occupied $y0] : {}}]
    set places {}
    foreach master $masters {
      set width [$master getWidth]
      set moved 1
      while {$moved} {
        set moved 0
        foreach span $taken {
          lassign $span from to
          if {$cursor < $to && $from < $cursor + $width} {
            set cursor [expr {$x0 + ($to - $x0 + $site - 1) / $site * $site}]
            set moved 1
          }
        }
      }
      if {$cursor + $width > $x1} {
        return {}
      }
      lappend places $cursor
      set cursor [expr {$cursor + $width}]
    }
    return [list $row $places]
  }
  return {}
}

# Spare clusters on a regular grid over the rows, before global placement.
# Grid points whose cluster would leave its row, touch a macro or partition
# with its halo or a placement blockage, or straddle a region's edge are
# skipped; the grid is made finer until the kept points reach the planned
# share of the level's cell area. A cluster inside a region joins its group.
proc place_spare_cells {clock_port report} {
  global spare_prefix spare_cluster spare_share primary_tag tie_low
  set db [ord::get_db]
  set block [ord::get_db_block]

  set masters {}
  foreach {kind name tie} $spare_cluster {
    set master [$db findMaster ${name}_ASAP7_75t_$primary_tag]
    if {$master eq "NULL"} {
      error "no master ${name}_ASAP7_75t_$primary_tag"
    }
    lappend masters $master
  }
  set cluster_width 0
  set cluster_area 0.0
  foreach master $masters {
    incr cluster_width [$master getWidth]
    set cluster_area [expr {$cluster_area + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
  }

  # cell area of the level, taps and macros aside
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match ENDCAP* [$master getType]]} continue
    if {[string match $spare_prefix* [$inst getName]]} {
      error "[$inst getName] exists already"
    }
    set cell_area [expr {$cell_area + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
  }
  set wanted [expr {int(ceil($spare_share * $cell_area / $cluster_area))}]

  # rows, keep-outs and regions by query
  set rows [$block getRows]
  if {![llength $rows]} {
    error "the block has no rows"
  }
  lassign [spare_box [[lindex $rows 0] getBBox]] left bottom right top
  foreach row $rows {
    lassign [spare_box [$row getBBox]] x0 y0 x1 y1
    set left [expr {min($left, $x0)}]
    set bottom [expr {min($bottom, $y0)}]
    set right [expr {max($right, $x1)}]
    set top [expr {max($top, $y1)}]
  }
  set keep_outs {}
  set occupied {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    lassign [spare_box [$inst getBBox]] x0 y0 x1 y1
    if {[[$inst getMaster] isBlock]} {
      set halo [$inst getHalo]
      if {$halo ne "NULL"} {
        set x0 [expr {$x0 - [$halo xMin]}]
        set y0 [expr {$y0 - [$halo yMin]}]
        set x1 [expr {$x1 + [$halo xMax]}]
        set y1 [expr {$y1 + [$halo yMax]}]
      }
      lappend keep_outs [list $x0 $y0 $x1 $y1]
    } else {
      dict lappend occupied $y0 [list $x0 $x1]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend keep_outs [spare_box [$blockage getBBox]]
  }
  set regions {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
      lappend regions [list $group [spare_box $box]]
    }
  }

  set width [expr {$right - $left}]
  set height [expr {$top - $bottom}]
  set columns [expr {max(1, round($width / sqrt(double($width) * $height / $wanted)))}]
  set lines [expr {int(ceil(double($wanted) / $columns))}]
  while 1 {
    set pitch_x [expr {double($width) / $columns}]
    set pitch_y [expr {double($height) / $lines}]
    set clusters {}
    set skipped 0
    for {set column 0} {$column < $columns} {incr column} {
      for {set line 0} {$line < $lines} {incr line} {
        set x [expr {round($left + ($column + 0.5) * $pitch_x)}]
        set y [expr {round($bottom + ($line + 0.5) * $pitch_y)}]
        set fit [spare_fit $x $y $rows $occupied $masters]
        if {![llength $fit]} {
          incr skipped
          continue
        }
        lassign $fit row places
        lassign [spare_box [$row getBBox]] -> y0 -> y1
        set box [list [lindex $places 0] $y0 [expr {[lindex $places end] + [[lindex $masters end] getWidth]}] $y1]
        set clear 1
        foreach keep_out $keep_outs {
          if {[spare_overlap $box $keep_out]} {
            set clear 0
          }
        }
        set group NULL
        foreach entry $regions {
          lassign $entry region_group region_box
          if {[spare_inside $box $region_box]} {
            set group $region_group
          } elseif {[spare_overlap $box $region_box]} {
            set clear 0
          }
        }
        if {!$clear} {
          incr skipped
          continue
        }
        lappend clusters [list $column $line $row $places $group]
      }
    }
    if {[llength $clusters] >= $wanted} break
    if {$pitch_y > $pitch_x} {
      incr lines
    } else {
      incr columns
    }
    if {$width / $columns < 2 * $cluster_width} {
      error "[llength $clusters] of $wanted spare clusters fit on the rows"
    }
  }

  # cells, ties and the clock of each spare flop
  set clock_net [[$block findBTerm $clock_port] getNet]
  if {$clock_net eq "NULL"} {
    error "no net on port $clock_port"
  }
  set tie_pin [lindex $tie_low 1]
  set spare_area 0.0
  set cells 0
  set held {}
  foreach cluster $clusters {
    lassign $cluster column line row places group
    set stem $spare_prefix${column}_$line
    set ties {}
    foreach {kind name tie} $spare_cluster master $masters x $places {
      set inst [odb::dbInst_create $block $master ${stem}_$kind]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [lindex [$row getOrigin] 1]
      $inst setPlacementStatus FIRM
      if {$group ne "NULL"} {
        $group addInst $inst
      }
      incr cells
      set spare_area [expr {$spare_area + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]

      if {$tie eq ""} {
        # Yosys refuses a net that shares a cell's name.
        set net [odb::dbNet_create $block ${stem}_${kind}_low]
        [$inst findITerm $tie_pin] connect $net
        dict set ties $kind $net
        lappend held $inst
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect [dict get $ties $tie]
        }
      }

      # The tree builder stops on a flop that it may not touch (ODB-0370),
      # so only the other spares are held against repair.
      if {[$inst findITerm CLK] eq "NULL"} {
        lappend held $inst
      }
    }
    foreach net [dict values $ties] {
      $net setDoNotTouch 1
    }
  }
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }

  set unpowered 0
  foreach inst [$block getInsts] {
    if {![string match $spare_prefix* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unpowered
      }
    }
  }
  if {$unpowered} {
    error "$unpowered spare supply pins on no net"
  }

  set channel [open $report w]
  puts $channel [format "%d clusters of %d cells, %d cells, %.1f um2, %.2f%% of %.1f um2 of cells" \
    [llength $clusters] [llength $masters] $cells $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area]
  puts $channel [format "grid %d x %d, pitch %.3f x %.3f um from %.3f %.3f um, %d points skipped" \
    $columns $lines [spare_um $pitch_x] [spare_um $pitch_y] [spare_um $left] [spare_um $bottom] $skipped]
  foreach {kind name tie} $spare_cluster {
    puts -nonewline $channel " $kind=$name"
  }
  puts $channel ""
  close $channel
  puts [format "spare cells: %d clusters, %d cells, %.1f um2, %.2f%% of the cell area" \
    [llength $clusters] $cells $spare_area [expr {100 * $spare_area / $cell_area}]]
}
