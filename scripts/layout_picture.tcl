read_db $::env(DATABASE)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set out [open $::env(BOXES) w]

proc box_line {kind name box} {
  global micron
  set coords {}
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    lappend coords [format %.3f [expr {double($value) / $micron}]]
  }
  return "$kind $name [join $coords]"
}

puts $out [box_line die - [$block getDieArea]]

# cells by first level of hierarchy, macros and blocks apart
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
    set group [$master getName]
  } elseif {[string match TAPCELL* [$master getName]]} {
    continue
  } else {
    set kind cell
    set group [lindex [split [$inst getName] /.] 0]
  }
  puts $out [box_line $kind $group [$inst getBBox]]
}

foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    puts $out [box_line pin [$term getName] [$pin getBBox]]
  }
}
close $out
