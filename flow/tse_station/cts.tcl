source flow/common/read_design.tcl

set reports $::env(REPORT_DIR)
read_db $::env(PLACEMENT)
set block [ord::get_db_block]

# slow and fast corners, the SRAMs' typical view in both
suppress_message STA 1212
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat [cell_liberty $corner] [macro_liberty]] {
    read_liberty -corner $corner $lib
  }
}
read_constraints $::env(SDC)
foreach pattern $dont_use {
  set_dont_use [get_lib_cells $pattern]
}

# The kit estimates clock wires at 51 ohm/um, an average over all layers.
# The tree routes on M4 to M6, so it is estimated on M5 (19 ohm/um).
set_parasitic_estimates
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the flops, so their clock pins are taken off the net here and
# joined to the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin
    $pin disconnect
  }
}

# tree
set trunk_buffer BUFx12_ASAP7_75t_$primary_tag
set branch_buffers [list BUFx8_ASAP7_75t_$primary_tag $trunk_buffer]
clock_tree_synthesis -root_buf $trunk_buffer -buf_list $branch_buffers \
  -sink_clustering_enable -balance_levels -repair_clock_nets -dont_use_dummy_load

# leaf buffers of the ungated tree
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc from_clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} {
        return 1
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {[from_clock_port [[$inst findITerm A] getNet]]} {
    lappend leaves $output
  }
}
if {![llength $leaves]} {
  error "no leaf buffer of the clk tree found"
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each SRAM clock pin gets a buffer of its own beside it, fed from the tree
# two levels above its nearest leaf buffer, which clocks it near the flops'
# mean. On a leaf net its 25 fF would slow every flop there, and one level
# above the leaves it came 20 ps late, on the read path that limits setup.
set sram_buffer BUFx8_ASAP7_75t_$primary_tag
set micron [$block getDbUnitsPerMicron]
set index 0
foreach pin $sram_clocks {
  lassign [centre [$pin getBBox]] x y
  set nearest {}
  foreach output $leaves {
    lassign [centre [[$output getInst] getBBox]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {![llength $nearest] || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $output]
    }
  }
  set feed [[[[lindex $nearest 1] getInst] findITerm A] getNet]
  set feed [[[[driver_of $feed] getInst] findITerm A] getNet]
  $pin connect $feed

  # just east of the SRAM's keep-out
  set location [list [expr {double($x) / $micron + 3.0}] [expr {double($y) / $micron}]]
  set name [[$pin getInst] getName]
  insert_buffer -buffer_cell $sram_buffer -load_pins [get_pins $name/clk] -location $location \
    -buffer_name clkbuf_sram_$index -net_name clknet_sram_$index
  puts "$name/clk fed from [$feed getName]"
  incr index
}

# Port budgets count from the registers' mean arrival once the tree is
# built, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair, setup first, then hold with 10 ps kept for flat timing
repair_timing -setup -setup_margin 15 -skip_last_gasp
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose -report_file_name $reports/cts_place_check.rpt
write_stage $::env(DATABASE)
estimate_parasitics -placement

# insertion delay at every flop and SRAM clock pin
proc spread {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

set port_registers {}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk scan_en}} {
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

set channel [open $reports/cts_clock.txt w]
dict for {clock pins} [::clock_arrival::latencies {}] {
  foreach corner {slow fast} {
    set flops {}
    set srams {}
    set ports {}
    dict for {pin corners} $pins {
      set latency [expr {1e12 * [dict get $corners $corner]}]
      if {[[[$pin instance] cell] name] in $macro_names} {
        lappend srams $latency
      } else {
        lappend flops $latency
      }
      if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
        lappend ports $latency
      }
    }
    lassign [spread $flops] least mean most
    lassign [spread $srams] sram_least sram_mean sram_most
    set all [concat $flops $srams]
    set apart 0.0
    foreach latency $ports {
      set apart [expr {max($apart, abs($latency - $mean))}]
    }
    puts $channel [format "%s %s: flops %d, insertion %.1f / %.1f / %.1f ps (min / mean / max)" \
      $clock $corner [llength $flops] $least $mean $most]
    puts $channel [format "%s %s: SRAM clock pins %d, %.1f to %.1f ps" $clock $corner [llength $srams] $sram_least $sram_most]
    puts $channel [format "%s %s: skew %.1f ps over flops and SRAMs" $clock $corner \
      [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    puts $channel [format "%s %s: %d port registers, at most %.1f ps from the mean" $clock $corner [llength $ports] $apart]
  }
}
close $channel
report_clock_skew > $reports/cts_skew.rpt

# timing at both corners
set channel [open $reports/cts.txt w]
foreach corner {slow fast} {
  puts $channel [format "%s: setup wns %.1f ps, tns %.1f ps; hold wns %.1f ps, tns %.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
puts $channel [format "endpoints failing: setup %d, hold %d" [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
close $channel
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} > $reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/cts_hold.rpt
