# core clock
create_clock -name clk -period 891 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift is timed in its own mode, so the enable is held low here.
set_case_analysis 0 [get_ports scan_en]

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

# A path between registers of two placements has 864 ps: 304 ps inside each
# partition and 256 ps for the top's wire, which is longest from MB2 to MB3.
set input_budget 560
set output_budget 560

# segments, frame strobe and reset from the spine
set spine_inputs [get_ports {seg_in0[*] seg_in1[*] seg_frame rst_n}]
set_input_delay {*}$outside -max $input_budget $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# configuration bus
set config_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set config_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$outside -max $input_budget $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs
set_output_delay {*}$outside -max $output_budget $config_outputs
set_output_delay {*}$outside -min 0 $config_outputs

# extrapolations to and from the neighbour stations
set extrap_inputs [get_ports {ext_from_inner0[*] ext_from_inner1[*] ext_from_outer0[*] ext_from_outer1[*]}]
set extrap_outputs [get_ports {ext_inner_out0[*] ext_inner_out1[*] ext_outer_out0[*] ext_outer_out1[*]}]
set_input_delay {*}$outside -max $input_budget $extrap_inputs
set_input_delay {*}$outside -min 0 $extrap_inputs
set_output_delay {*}$outside -max $output_budget $extrap_outputs
set_output_delay {*}$outside -min 0 $extrap_outputs

# match and seed records to the spine
set record_outputs [get_ports {mat_out0[*] mat_out1[*] mat_out2[*] mat_out3[*] seed_out0[*] seed_out1[*]}]
set_output_delay {*}$outside -max $output_budget $record_outputs
set_output_delay {*}$outside -min 0 $record_outputs

# scan ports
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max $input_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $output_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
