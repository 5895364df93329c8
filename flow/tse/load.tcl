set reports $::env(REPORT_DIR)
file mkdir $reports

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# the kit, and the partition's abstract and slow view
proc read_top_lefs {} {
  read_lefs
  read_lef $::env(STATION_LEF)
}

proc read_top_timing {} {
  read_timing
  read_liberty $::env(STATION_LIB)
}

# The kit's wire estimates with every capacitance scaled up. On the first
# routed top, extraction read 20% more wire capacitance than the global-route
# estimates on the track builder's nets and 10% more on the exchange and
# input banks, which cost the track builder's paths 35 ps on average and the
# worst path 51 ps. Scaled by 1.2, the estimate of that path came within
# 5 ps of the extracted slack, on the pessimistic side.
set estimate_scale 1.2

proc set_top_parasitic_estimates {} {
  global platform_dir estimate_scale
  set channel [open $platform_dir/setRC.tcl]
  set text [read $channel]
  close $channel
  set layers [regexp -all -inline -line \
    {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$} $text]
  set wires [regexp -all -inline -line \
    {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)$} $text]
  if {[llength $layers] / 4 != 7 || [llength $wires] / 4 != 2} {
    error "the kit's wire estimates no longer list M1 to M7 and the signal and clock wires"
  }
  set_parasitic_estimates
  foreach {-> layer resistance capacitance} $layers {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $estimate_scale}]
  }
  foreach {-> kind resistance capacitance} $wires {
    set_wire_rc -$kind -resistance $resistance -capacitance [expr {$capacitance * $estimate_scale}]
  }
}

# Scan chains are stitched after the partition is placed, so its early view
# has no arc to scan_out. Such an output is held at 0, as its RTL drives it,
# and is then no unconstrained endpoint.
proc read_top_constraints {} {
  read_constraints $::env(SDC)
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == tse_station"] -filter "direction == output"] {
    if {![llength [get_timing_edges -to $pin]]} {
      set_case_analysis 0 $pin
    }
  }
}

# both corners for the clock tree and routing, each with its partition view
proc read_top_corners {} {
  global macro_names
  suppress_message STA 1212
  define_corners slow fast
  set views [dict create slow $::env(STATION_LIB) fast $::env(STATION_FAST_LIB)]
  foreach corner {slow fast} {
    foreach lib [concat [cell_liberty $corner] [macro_liberty] [list [dict get $views $corner]]] {
      read_liberty -corner $corner $lib
    }
  }
}

# Synthesis maps no scan flop. Once the flops are swapped, repair may size
# the SDFH twins, so only the slow SDFL flops stay barred.
proc set_top_dont_use {} {
  global dont_use
  set patterns [lsearch -all -inline -not -exact $dont_use SDF*]
  lappend patterns SDFL*
  foreach pattern $patterns {
    set_dont_use [get_lib_cells $pattern]
  }
}

# Internal clock latency of the partition at one corner, from its view: the
# midpoint of the clock pin's earliest and latest clock tree path, rising.
proc station_insertion {liberty} {
  set channel [open $liberty]
  set lines [split [read $channel] "\n"]
  close $channel
  set start [lsearch -exact $lines "    pin(\"clk\") \{"]
  if {$start < 0} {
    error "$liberty has no clk pin"
  }
  set paths {}
  set kind ""
  foreach line [lrange $lines $start end] {
    if {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> found]} {
      set kind $found
    } elseif {$kind ne "" && [regexp {values\("([-0-9.e]+)"\)} $line -> value]} {
      dict set paths $kind $value
      set kind ""
    } elseif {$line eq "    \}"} {
      break
    }
  }
  if {[dict size $paths] != 2} {
    error "$liberty gives clk no clock tree path"
  }
  return [expr {([dict get $paths min] + [dict get $paths max]) / 2.0}]
}

# Repair can leave buffers and tie cells beside a partition pin, over the
# partition's edge, and gives a new buffer its driver's unit even where it
# lies far from that unit's region; detailed placement keeps every other
# cell out of a region. So each movable cell is pulled into the spine and
# then takes the region that it stands in, or none.
proc regroup_by_location {} {
  set block [ord::get_db_block]
  set rows [[lindex [$block getRows] 0] getBBox]
  set regions {}
  foreach group [$block getGroups] {
    lappend regions $group [lindex [[$group getRegion] getBoundaries] 0]
  }
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} continue
    set box [$inst getBBox]
    set y [lindex [$inst getLocation] 1]
    if {[$box xMin] < [$rows xMin]} {
      $inst setLocation [$rows xMin] $y
    } elseif {[$box xMax] > [$rows xMax]} {
      $inst setLocation [expr {[$rows xMax] - [$box getDX]}] $y
    }

    set found "NULL"
    foreach {group region} $regions {
      if {$y >= [$region yMin] && $y < [$region yMax]} {
        set found $group
      }
    }
    set current [$inst getGroup]
    if {$current eq $found} continue
    if {$current ne "NULL"} {
      $current removeInst $inst
    }
    if {$found ne "NULL"} {
      $found addInst $inst
    }
  }
}

# {corner ps} of a clock pin, midway between early and late
proc pin_arrival {name clock} {
  set found [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise 1]
  set times {}
  dict for {corner seconds} [dict get $found $clock] {
    dict set times $corner [expr {1e12 * $seconds}]
  }
  return $times
}

# {corner mean_ps} over the clock pins of the named instances
proc mean_arrival {names clock {pin CLK}} {
  sta::worst_slack_cmd max
  set sums {}
  foreach name $names {
    dict for {corner time} [pin_arrival $name/$pin $clock] {
      set sum [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
      dict set sums $corner [expr {$sum + $time}]
    }
  }
  return [dict map {corner sum} $sums {expr {$sum / [llength $names]}}]
}

# {min mean max} of a list
proc spread {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# Insertion delay of the spine's registers for each clock and corner, the
# registers on port paths against their mean, and the partitions' registers
# as their clock pins' arrival plus the views' insertion.
proc report_clock_arrival {report corners} {
  set partitions {}
  foreach inst [get_cells -filter "ref_name == tse_station"] {
    lappend partitions [get_full_name $inst]
  }
  set views [dict create slow $::env(STATION_LIB) fast $::env(STATION_FAST_LIB)]

  set port_registers {}
  set data_inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk pclk scan_en test_mode}} {
      lappend data_inputs $port
    }
  }
  foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      dict set port_registers [get_full_name [$pin instance]] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      dict set port_registers [get_full_name [$pin instance]] 1
    }
  }

  set channel [open $report w]
  set pins [mean_arrival $partitions clk clk]
  foreach corner $corners {
    set insertion [station_insertion [dict get $views $corner]]
    puts $channel [format "clk %s: partition clock pins %.1f ps, their registers %.1f ps (views' insertion %.1f ps)" \
      $corner [dict get $pins $corner] [expr {[dict get $pins $corner] + $insertion}] $insertion]
  }
  dict for {clock registers} [::clock_arrival::latencies [::clock_arrival::macros]] {
    foreach corner $corners {
      set all {}
      set ports {}
      dict for {pin times} $registers {
        set latency [expr {1e12 * [dict get $times $corner]}]
        lappend all $latency
        if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
          lappend ports $latency
        }
      }
      lassign [spread $all] least mean most
      set apart 0.0
      foreach latency $ports {
        set apart [expr {max($apart, abs($latency - $mean))}]
      }
      puts $channel [format "%s %s: %d registers, insertion %.1f / %.1f / %.1f ps (min / mean / max), skew %.1f ps" \
        $clock $corner [llength $all] $least $mean $most [expr {$most - $least}]]
      puts $channel [format "%s %s: %d port registers, at most %.1f ps from the mean" \
        $clock $corner [llength $ports] $apart]
    }
  }
  close $channel
}

# Hold repair keeps a margin on functional paths and a smaller one on scan
# paths, whose scan inputs the kit's flop checks whatever the scan enable.
# The scan inputs are left unchecked for the first pass, and the second
# runs with the test controls free.
proc repair_top_hold {margin scan_margin} {
  set scan_flops [get_lib_cells */SDFH*]
  set_disable_timing -from CLK -to SI $scan_flops
  repair_timing -hold -hold_margin $margin
  unset_disable_timing -from CLK -to SI $scan_flops
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_timing -hold -hold_margin $scan_margin
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
