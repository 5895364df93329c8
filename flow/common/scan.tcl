source flow/common/spare_cells.tcl

proc scan_signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc scan_cell_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# The clock port behind a clock pin, through clock gates and buffers, or
# nothing where the clock starts elsewhere.
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    if {[info exists ::scan_roots($net)]} {
      return $::scan_roots($net)
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set ::scan_roots($net) [$bterm getName]
        return [$bterm getName]
      }
    }
    set driver [scan_cell_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set through [$inst findITerm CLK]
    if {$through eq "NULL"} {
      set inputs [scan_signal_inputs $inst]
      if {[llength $inputs] != 1} {
        break
      }
      set through [lindex $inputs 0]
    }
    set net [$through getNet]
  }
  return ""
}

# Whether a flop's data input comes, through logic, from a register of
# another clock, as at a synchronizer's first stage.
proc scan_captures_crossing {inst clock} {
  set pending [list [[$inst findITerm D] getNet]]
  array set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [info exists seen($net)]} {
      continue
    }
    set seen($net) 1
    set driver [scan_cell_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    set source_clock "NULL"
    foreach name {CLK clk} {
      if {$source_clock eq "NULL"} {
        set source_clock [$source findITerm $name]
      }
    }
    if {$source_clock ne "NULL"} {
      if {[scan_clock_root $source_clock] ne $clock} {
        return 1
      }
      continue
    }
    foreach input [scan_signal_inputs $source] {
      lappend pending [$input getNet]
    }
  }
  return 0
}

# Every DFFHQN flop becomes the SDFH flop of the same drive and flavour,
# with SE on the enable port and SI left open for the stitch. The reset
# synchronizers' DFFASRHQN stages have no scan twin and stay as they are.
proc scan_swap_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [scan_port_net $enable_port]

  set swaps {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(SL|L|R)$} $name -> drive flavour]} {
      lappend swaps $inst [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name] && ![regexp {^(DFFASRHQN|SDFH)} $name]} {
      error "[$inst getName] is a $name, which has no scan twin"
    }
  }

  # The kit's scan flop has two pins more than the plain one, so the
  # instance is made anew under the same name.
  foreach {inst twin} $swaps {
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set status [$inst getPlacementStatus]
    set origin [$inst getOrigin]
    set orient [$inst getOrient]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    if {$status ne "NONE"} {
      $scan setOrient $orient
      $scan setOrigin {*}$origin
      $scan setPlacementStatus $status
    }
    if {$group ne "NULL"} {
      $group addInst $scan
    }
  }
  return [expr {[llength $swaps] / 2}]
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_port_centre {port} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# flops in horizontal stripes, each run the other way from the one below
proc scan_serpentine {flops stripe} {
  set keyed {}
  foreach inst $flops {
    lassign [scan_centre $inst] x y
    set row [expr {$y / $stripe}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap entry $sorted {lindex $entry 2}]
}

# A chain that ended on a synchronizer's first stage would give that stage a
# second load, the scan output, and fail the crossing check. The last flop
# that captures nothing from another clock is moved to the end instead.
proc scan_safe_end {members clock} {
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $members $index]
    if {![scan_captures_crossing $inst $clock]} {
      return [concat [lreplace $members $index $index] [list $inst]]
    }
  }
  error "every flop on $clock captures from another clock"
}

# A net left without loads is removed, with the ties and buffers that drove
# only it.
proc scan_remove_unloaded {net} {
  while {$net ne "NULL" && [$net getBTermCount] == 0} {
    set driver [scan_cell_driver $net]
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} {
        return
      }
    }
    odb::dbNet_destroy $net
    set net NULL
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    set outputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        incr outputs
      }
    }
    set inputs [scan_signal_inputs $inst]
    if {$outputs != 1 || [llength $inputs] > 1} {
      return
    }
    if {[llength $inputs]} {
      set net [[lindex $inputs 0] getNet]
    }
    odb::dbInst_destroy $inst
  }
}

# SI of each flop from the QN before it, the first from the input port, and
# the last QN on the output port, where the RTL ties it low.
proc scan_connect {members scan_in scan_out} {
  set block [ord::get_db_block]
  set net [scan_port_net $scan_in]
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $net
    }
  }
  set bterm [$block findBTerm $scan_out]
  if {$bterm eq "NULL"} {
    error "no port $scan_out"
  }
  set tied [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$tied ne "NULL"} {
    scan_remove_unloaded $tied
  }
}

# Chains are {scan_in scan_out clock}. Each holds scan flops of its own
# clock alone, in a serpentine through their places, and the chains of one
# clock differ in length by one flop at most. The kit's SDFH has QN only,
# so a chain of odd length inverts. The report has one row a chain, then
# its flops from scan_in to scan_out, one a line.
proc scan_stitch {chains report} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  array unset ::scan_roots

  # Scan flops by clock port. Spare flops join no chain: their D, SI and SE
  # are tied, so that a metal-only change can take one without breaking a
  # chain.
  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match $::spare_prefix* [$inst getName]]} {
      continue
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      error "[$inst getName] is stitched already"
    }
    set clock [scan_clock_root [$inst findITerm CLK]]
    if {$clock eq ""} {
      error "the clock of [$inst getName] comes from no port"
    }
    dict lappend domains $clock $inst
  }

  set by_clock {}
  foreach chain $chains {
    lassign $chain scan_in scan_out clock
    dict lappend by_clock $clock [list $scan_in $scan_out [lindex [scan_port_centre $scan_in] 1]]
  }
  dict for {clock flops} $domains {
    if {![dict exists $by_clock $clock]} {
      error "[llength $flops] scan flops on $clock, and no chain for it"
    }
  }

  set channel [open $report w]
  puts $channel "scan_in scan_out clock flops wire_um"
  set core [$block getCoreArea]
  dict for {clock clock_chains} $by_clock {
    if {![dict exists $domains $clock]} {
      error "no scan flop on $clock"
    }
    set flops [dict get $domains $clock]
    set count [llength $flops]

    # Stripes as tall as three flop spacings keep a link about as long
    # across a stripe as along it.
    set stripe [expr {max(1, round(sqrt(3.0 * [$core dx] * [$core dy] / $count)))}]
    set order [scan_serpentine $flops $stripe]

    # The serpentine is cut into equal parts, the southern part to the chain
    # whose input pin is furthest south.
    set parts [llength $clock_chains]
    set start 0
    set index 0
    foreach chain [lsort -integer -index 2 $clock_chains] {
      lassign $chain scan_in scan_out
      incr index
      set end [expr {$count * $index / $parts}]
      set members [lrange $order $start [expr {$end - 1}]]
      set start $end

      set in_pin [scan_port_centre $scan_in]
      set out_pin [scan_port_centre $scan_out]
      set first [scan_centre [lindex $members 0]]
      set last [scan_centre [lindex $members end]]
      if {[scan_distance $in_pin $last] + [scan_distance $first $out_pin] <
          [scan_distance $in_pin $first] + [scan_distance $last $out_pin]} {
        set members [lreverse $members]
      }
      set members [scan_safe_end $members $clock]
      scan_connect $members $scan_in $scan_out

      set wire 0
      set from $in_pin
      foreach inst $members {
        set to [scan_centre $inst]
        incr wire [scan_distance $from $to]
        set from $to
      }
      incr wire [scan_distance $from $out_pin]
      set row [format "%s %s %s %d %.1f" $scan_in $scan_out $clock [llength $members] [expr {double($wire) / $micron}]]
      puts $channel $row
      foreach inst $members {
        puts $channel "  [$inst getName]"
      }
      puts "scan chain $row"
    }
  }
  close $channel
}
