# scan clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The scan enable is held high, so every flop takes its scan input and every
# clock gate is open through its test enable.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The tester drives and samples every port at the scan clock, so each side
# gets 4.5 ns, as at the top.
set input_budget 4500
set output_budget 4500

set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max $input_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $output_budget $outputs
set_output_delay {*}$outside -min 0 $outputs
