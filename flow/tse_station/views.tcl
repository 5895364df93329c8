source flow/common/read_design.tcl

set code $::env(CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views

read_db $::env(FINAL)
set block [ord::get_db_block]
set name [$block getName]

# This corner's Liberty alone: with several corners loaded, every view
# would take the slow corner's clock-to-output.
set corner [lindex $corner_names [expr {[lsearch -exact $corner_names $code] - 1}]]
suppress_message STA 1212
foreach lib [concat [cell_liberty $corner] [macro_liberty]] {
  read_liberty $lib
}
read_spef $::env(PARASITICS)

# write_timing_model counts an input's driving cell into every arc, which
# would hide about 25 ps of hold at the top, so the constraints are read
# with set_driving_cell ignored.
rename set_driving_cell kit_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints $::env(SDC)
rename set_driving_cell {}
rename kit_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

write_timing_model -library_name ${name}_$code -cell_name $name $views/${name}_$code.lib

# The slow session also writes the abstract, whose obstructions must close
# every routing layer of the partition to the top.
if {$corner eq "slow"} {
  set lef $views/$name.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set channel [open $lef]
  set text [read $channel]
  close $channel
  foreach layer {M1 M2 M3 M4 M5 M6} {
    if {![regexp "\n  OBS\n.*LAYER $layer ;.*\n  END\n" $text]} {
      error "the abstract leaves $layer open over the partition"
    }
  }
}
