yosys -import
source flow/common/platform.tcl

set design $::env(DESIGN)
set netlist $::env(NETLIST)
set reports $::env(REPORT_DIR)
file mkdir $reports [file dirname $netlist]

# cells and macros as boxes
set liberty [concat [cell_liberty slow] [macro_liberty]]
foreach lib $liberty {
  read_liberty -lib -setattr liberty_cell $lib
}

# rtl
set slang_args [list -D SYNTHESIS --keep-hierarchy --top $design]
if {$::env(WINDOW_DEPTH) ne ""} {
  lappend slang_args -G WINDOW_DEPTH=$::env(WINDOW_DEPTH)
}
if {[info exists ::env(SELECT_COPIES)] && $::env(SELECT_COPIES) ne ""} {
  lappend slang_args -G SELECT_COPIES=$::env(SELECT_COPIES)
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# assertions are for simulation only
chformal -remove

# every unit stays a module of its own, so its cells keep its name
setattr -mod -set keep_hierarchy 1 A:!liberty_cell

# generic synthesis
synth -top $design -booth -noabc -extra-map +/choices/kogge-stone.v
opt_clean -purge

# flops take the name of the register they hold
yosys rename -wire t:*DFF*

# flops, then logic
set seq_lib [lsearch -inline -glob [cell_liberty slow [lindex $flavours 0]] *SEQ*]
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# abc's driver, and a load of four buffer inputs
set constraints [file dirname $netlist]/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_$primary_tag"
puts $channel "set_load 3.9"
close $channel

set liberty_args {}
foreach lib [cell_liberty slow] {
  lappend liberty_args -liberty $lib
}
setundef -zero

# ABC maps for a delay target well under the period, since its model has no
# wires, setup time, uncertainty or derates (see the Makefile).
abc -D $::env(ABC_TARGET) {*}$liberty_args {*}$dont_use_args -constr $constraints

# clean up for the back end
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
check -assert -mapped

# reports
set stat_args {}
foreach lib $liberty {
  lappend stat_args -liberty $lib
}
tee -q -o $reports/synth_stat.txt stat -top $design {*}$stat_args
tee -q -o $reports/synth_check.txt check

write_verilog -noattr -noexpr -nohex -nodec $netlist
