source scripts/read_flat.tcl
source scripts/check_results.tcl
package require json
suppress_msg 1010

set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# A path between registers of two placements has 864 ps of the 891 ps period
# after setup uncertainty. The partition's constraints keep 304 ps inside it
# and leave 560 ps outside, which the top's wire shares with a second
# partition as 256 + 304.
set inside_budget 304.0
set outside_budget 560.0
set wire_budget 256.0

set table [open $::env(TABLE) w]
puts $table "instance,direction,source,destination,startpoint,endpoint,ports,source_ps,top_ps,destination_ps,data_ps,available_ps,slack_ps,result"

set test_ports {scan_en scan_in scan_out test_mode}

proc owner {name} {
  global partitions
  foreach partition $partitions {
    if {[string first "[get_full_name $partition]/" $name] == 0} {
      return [get_full_name $partition]
    }
  }
  return tse
}

proc picoseconds {seconds} {
  return [expr {$seconds * 1e12}]
}

# The worst setup path through the pins, as the dictionary of its JSON
# report, or an empty list where none is timed.
proc worst_path {pins} {
  sta::redirect_string_begin
  set failed [catch {report_checks -path_delay max -through $pins -group_path_count 1 -format json} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  set start [string first "\{" $text]
  if {$start < 0} {
    return {}
  }
  set worst {}
  foreach check [dict get [json::json2dict [string range $text $start end]] checks] {
    if {$worst eq "" || [dict get $check slack] < [dict get $worst slack]} {
      set worst $check
    }
  }
  return $worst
}

# An input group that no path crosses passes only when every pin of it is
# driven by a tie cell at the top.
proc tied_off {pins} {
  foreach pin $pins {
    set drivers {}
    foreach other [get_pins -of_objects [sta::Pin_net $pin]] {
      if {[get_property $other direction] eq "output"} {
        lappend drivers [get_property [sta::Pin_instance $other] ref_name]
      }
    }
    if {![llength $drivers] || [llength [lsearch -all -inline -not $drivers TIE*]]} {
      return 0
    }
  }
  return 1
}

proc figure {value} {
  return [expr {$value eq "" ? "" : [format "%.1f" $value]}]
}

# A partition's share runs from the launch clock pin to its last cell pin on
# the path, or from its first cell pin to the capture check, setup included.
# The wire between them, through the partition's port, counts to the top.
proc split_path {instance direction check} {
  global table inside_budget outside_budget wire_budget
  set source [owner [dict get $check startpoint]]
  set destination [owner [dict get $check endpoint]]
  set launch 0.0
  if {[dict exists $check source_clock_path] && [llength [dict get $check source_clock_path]]} {
    set launch [picoseconds [dict get [lindex [dict get $check source_clock_path] end] arrival]]
  }
  set margin [picoseconds [dict get $check margin]]
  set finish [expr {[picoseconds [dict get $check data_arrival_time]] + $margin}]
  set available [expr {[picoseconds [dict get $check required_time]] + $margin - $launch}]

  set leave $launch
  set enter $finish
  set ports {}
  set entered 0
  foreach point [dict get $check source_path] {
    set pin [dict get $point pin]
    set arrival [picoseconds [dict get $point arrival]]
    if {[dict exists $point hier_pins]} {
      foreach port [dict get $point hier_pins] {
        if {[regexp {^[^/]+/[^/]+$} $port]} {
          lappend ports $port
        }
      }
    }
    if {$destination ne "tse" && [owner $pin] eq $destination} {
      set enter $arrival
      set entered 1
      break
    }
    if {$source ne "tse" && [owner $pin] eq $source} {
      set leave $arrival
    }
  }
  if {$destination ne "tse" && !$entered} {
    error "[dict get $check endpoint] is reached from no pin of $destination"
  }

  set inside_source [expr {$source eq "tse" ? "" : $leave - $launch}]
  set top [expr {$enter - $leave}]
  set inside_destination [expr {$destination eq "tse" ? "" : $finish - $enter}]
  set slack [picoseconds [dict get $check slack]]

  set top_budget [expr {$source ne "tse" && $destination ne "tse" ? $wire_budget : $outside_budget}]
  set parts {}
  set budgets {}
  set passed 1
  foreach value [list $inside_source $top $inside_destination] budget [list $inside_budget $top_budget $inside_budget] {
    if {$value eq ""} {
      continue
    }
    lappend parts [format "%.1f" $value]
    lappend budgets [format "%.0f" $budget]
    if {$value > $budget} {
      set passed 0
    }
  }
  set verdict [expr {$passed ? "pass" : "FAIL"}]

  puts $table [join [list $instance $direction $source $destination \
    [dict get $check startpoint] [dict get $check endpoint] [join [lsort -unique $ports] " "] \
    [figure $inside_source] [figure $top] [figure $inside_destination] \
    [figure [expr {$finish - $launch}]] [figure $available] [figure $slack] $verdict] ","]
  result budget/$instance/$direction $passed \
    [format "%s to %s, %s ps against %s ps, slack %.1f ps of %.1f ps, %s to %s" \
      $source $destination [join $parts " + "] [join $budgets " + "] $slack $available \
      [dict get $check startpoint] [dict get $check endpoint]]
}

# Scan ports carry data only in shift mode, and an extrapolation that a
# partition sends is timed as its neighbour's input, so neither forms a group.
foreach partition $partitions {
  set instance [get_full_name $partition]
  set groups {}
  foreach port [get_pins -of_objects $partition] {
    set name [regsub {\[.*} [sta::Pin_port_name $port] ""]
    if {$name in $test_ports || $name eq "clk" || [regexp {^ext_(inner|outer)_out} $name]} {
      continue
    }
    if {[string match ext_from_inner* $name]} {
      dict lappend groups from_inner $port
    } elseif {[string match ext_from_outer* $name]} {
      dict lappend groups from_outer $port
    } else {
      dict lappend groups [get_property $port direction] $port
    }
  }

  foreach direction {input output from_inner from_outer} {
    if {![dict exists $groups $direction]} {
      result budget/$instance/$direction 0 "no ports in this group"
      continue
    }
    set pins [dict get $groups $direction]
    set check [worst_path $pins]
    if {$check ne ""} {
      split_path $instance $direction $check
    } elseif {$direction in {from_inner from_outer} && [tied_off $pins]} {
      puts $table "$instance,$direction,,$instance,,,,,,,,,,tied off"
      result budget/$instance/$direction 1 "[llength $pins] pins tied off at the top, no path"
    } else {
      result budget/$instance/$direction 0 "no timed path through [llength $pins] pins"
    }
  }
}
close $table
