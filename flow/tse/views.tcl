source flow/common/read_design.tcl

set code $::env(CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views

read_db $::env(STATION_ODB)
set block [ord::get_db_block]
set name [$block getName]

# Liberty of this corner for the flavours that the partition holds
set codes {}
dict for {flavour tag} $flavour_tags {
  dict set codes $tag $flavour
}
set held {}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> tag]} {
    dict set held [dict get $codes $tag] 1
  }
}
dict for {role role_code} $corner_names {
  if {$role_code eq $code} {
    set corner $role
  }
}
suppress_message STA 1212
foreach lib [concat [cell_liberty $corner [dict keys $held]] [macro_liberty]] {
  read_liberty $lib
}

# write_timing_model counts an input's driving cell into every arc, which
# would hide about 25 ps of hold at the top, so the partition constraints
# are read with set_driving_cell ignored
rename set_driving_cell kit_set_driving_cell
proc set_driving_cell {args} {}
read_constraints $::env(STATION_SDC)
rename set_driving_cell {}
rename kit_set_driving_cell set_driving_cell

set_parasitic_estimates
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

set liberty $views/${name}_$code.lib
write_timing_model -library_name ${name}_$code -cell_name $name $liberty

# This OpenSTA writes a clock tree path for an ideal clock too, and a top
# with ideal clocks takes that path off every arc of the partition, so that
# its outputs would switch before the clock edge. The partition has no tree
# yet, so the path is left out of the view.
set channel [open $liberty]
set lines [split [read $channel] "\n"]
close $channel
set kept {}
set group {}
foreach line $lines {
  if {[llength $group] || $line eq "      timing() \{"} {
    lappend group $line
    if {$line eq "      \}"} {
      if {![string match *_clock_tree_path* [join $group]]} {
        lappend kept {*}$group
      }
      set group {}
    }
  } else {
    lappend kept $line
  }
}
set channel [open $liberty w]
puts -nonewline $channel [join $kept "\n"]
close $channel

# The slow session also writes the abstract. Its obstructions reach only as
# far as the placed shapes, so they are widened to the whole outline on
# every layer, since the partition routes up to its edges later.
if {$corner eq "slow"} {
  set lef $views/$name.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set channel [open $lef]
  set text [read $channel]
  close $channel

  set die [$block getDieArea]
  set outline [format "RECT  %.3f %.3f %.3f %.3f ;" [ord::dbu_to_microns [$die xMin]] \
    [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  regexp -indices {\n  OBS\n.*?\n  END\n} $text span
  set obstructions [string range $text {*}$span]
  regsub -all {RECT [^;]*;} $obstructions $outline obstructions
  foreach layer {M1 M2 M3 M4 M5 M6} {
    if {![regexp "LAYER $layer ;" $obstructions]} {
      error "the abstract leaves $layer open over the partition"
    }
  }
  set channel [open $lef w]
  puts -nonewline $channel [string replace $text {*}$span $obstructions]
  close $channel
}
