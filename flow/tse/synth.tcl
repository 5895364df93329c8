yosys -import
source flow/common/platform.tcl

set design $::env(DESIGN)
set netlist $::env(NETLIST)
set reports $::env(REPORT_DIR)
file mkdir $reports [file dirname $netlist]

# cells, macros and the hardened partition as boxes, the partition from its
# view; the SRAMs are read only because their wrappers are among the sources
set liberty [cell_liberty slow]
foreach lib [concat $liberty [macro_liberty] [list $::env(STATION_LIB)]] {
  read_liberty -lib -setattr liberty_cell $lib
}

# rtl, with the partition's body left out
read_slang -D SYNTHESIS --keep-hierarchy --top $design \
  --blackboxed-module tse_station {*}$::env(RTL_FILES)

# slang keeps the default parameters on a black box, which its view lacks
set parameters {}
foreach line [split [tee -q -s result.string dump t:tse_station] "\n"] {
  if {[regexp {^\s*parameter\s+\\(\S+)} $line -> name]} {
    lappend parameters $name
  }
}
foreach name [lsort -unique $parameters] {
  setparam -unset $name t:tse_station
}
hierarchy -check -top $design

# assertions are for simulation only
chformal -remove

# every spine unit stays a module of its own, so that placement finds its
# cells by instance name
setattr -mod -set keep_hierarchy 1 A:!liberty_cell

# generic synthesis
synth -top $design -booth -noabc -extra-map +/choices/kogge-stone.v
opt_clean -purge

# Both exchange outputs carry the same word from one register a bit, and the
# two groups' pins lie in opposite halves of the north edge, where the
# exchange leaves about 310 ps for clock-to-output and wire. Each register
# of the east group is copied for the west group, and both copies are kept,
# since opt_merge would otherwise merge them again.
proc copy_output_registers {unit from to} {
  set modules [regexp -all -inline -line "^  (${unit}\\\$\\S+)\$" [tee -q -s result.string ls]]
  if {[llength $modules] != 2} {
    error "expected one module of $unit, found [lmap {line name} $modules {set name}]"
  }
  set module [lindex $modules 1]
  set file [file join $::env(TMPDIR) $unit.[pid].il]
  select -module $module
  write_rtlil -selected $file
  select -clear
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel

  set alias "  connect \\$to \\$from"
  if {[lsearch -exact $lines $alias] < 0} {
    error "$module does not drive $to as a copy of $from"
  }
  set result {}
  set block {}
  set copies 0
  foreach line $lines {
    if {$line eq $alias} {
      continue
    }
    if {![llength $block] && ![regexp {^  cell } $line]} {
      lappend result $line
      continue
    }
    lappend block $line
    if {$line ne "  end"} {
      continue
    }
    set output [lsearch -regexp -inline $block [format {^    connect \\Q \\%s \[\d+\]$} $from]]
    if {$output ne "" && [regexp {^  cell \$_S?DFF} [lindex $block 0]]} {
      set copy [lreplace $block 0 0 "  [lindex [lindex $block 0] 0] [lindex [lindex $block 0] 1] \$exchange_copy\$$copies"]
      set copy [lmap entry $copy {expr {$entry eq $output ? [string map [list "\\$from " "\\$to "] $output] : $entry}}]
      lappend result "  attribute \\keep 1" {*}$block "" "  attribute \\keep 1" {*}$copy
      incr copies
    } else {
      lappend result {*}$block
    }
    set block {}
  }
  set width [lsearch -regexp -inline $lines [format {^  wire width \d+ output \d+ \\%s$} $from]]
  if {$copies != [lindex $width 2]} {
    error "$copies registers copied for the [lindex $width 2] bits of $from in $module"
  }

  set channel [open $file w]
  puts -nonewline $channel [join $result "\n"]
  close $channel
  delete $module
  read_rtlil $file
  file delete $file
  hierarchy -top $::env(DESIGN)
  puts "copied $copies registers of $module for $to"
}
copy_output_registers wheel_exchange xch_e_out xch_w_out

# flops take the name of the register they hold
yosys rename -wire t:*DFF*

# scan-ready flops from the first flavour, then logic from all
set seq_lib [lsearch -inline -glob [cell_liberty slow [lindex $flavours 0]] *SEQ*]
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

set constraints [file dirname $netlist]/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_$primary_tag"
puts $channel "set_load 3.9"
close $channel

set liberty_args {}
foreach lib $liberty {
  lappend liberty_args -liberty $lib
}
# as in the partitions, ABC maps for a delay target well under the period
setundef -zero
abc -D $::env(ABC_TARGET) {*}$liberty_args {*}$dont_use_args -constr $constraints

# clean up for the back end
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
check -assert -mapped

# reports
set stat_args {}
foreach lib [concat $liberty [list $::env(STATION_LIB)]] {
  lappend stat_args -liberty $lib
}
tee -q -o $reports/synth_stat.txt stat -top $design {*}$stat_args
tee -q -o $reports/synth_check.txt check

write_verilog -noattr -noexpr -nohex -nodec $netlist
