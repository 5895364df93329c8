lassign $argv source target

set input [open $source]
set output [open $target.tmp w]
# Sign-off adds the specification's power figure for each SRAM to what its
# Liberty gives, so the internal_power groups are left out of this copy.
set depth 0
while {[gets $input line] >= 0} {
  if {$depth == 0 && [regexp {^\s*internal_power\s*\(\s*\)\s*\{} $line]} {
    set depth 1
    continue
  }
  if {$depth > 0} {
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    continue
  }
  puts $output $line
}
close $input
close $output
file rename -force $target.tmp $target
