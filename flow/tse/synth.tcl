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

# every spine unit stays a module of its own, so that placement finds its
# cells by instance name
setattr -mod -set keep_hierarchy 1 A:!liberty_cell

# generic synthesis
synth -top $design -booth -noabc -extra-map +/choices/kogge-stone.v
opt_clean -purge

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
