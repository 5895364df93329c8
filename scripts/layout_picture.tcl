read_db $::env(DATABASE)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set out [open $::env(BOXES) w]

proc microns {values} {
  global micron
  set coords {}
  foreach value $values {
    lappend coords [format %.3f [expr {double($value) / $micron}]]
  }
  return [join $coords]
}

proc box_line {kind name box} {
  set coords [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  return "$kind $name $coords"
}

puts $out [box_line die [$block getName] [$block getDieArea]]

# cells by first level of hierarchy, fillers, macros and blocks apart
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_WELLTAP"} {
    continue
  }
  if {[$master isBlock]} {
    set placement "[$inst getName] [$inst getOrient] [microns [$inst getOrigin]]"
    puts $out "[box_line macro [$master getName] [$inst getBBox]] $placement"
  } elseif {$type eq "CORE_SPACER"} {
    puts $out [box_line filler - [$inst getBBox]]
  } else {
    set group [lindex [split [$inst getName] /.] 0]
    puts $out [box_line cell $group [$inst getBBox]]
  }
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
