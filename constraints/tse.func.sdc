# clocks
create_clock -name clk -period 891 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Scan and the reset bypass are timed in the shift mode, so both controls are
# held low here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# segment inputs from the adjacent link receivers
set segment_inputs [get_ports {seg_mb*_* seg_frame}]
set_input_delay {*}$core -max 356 $segment_inputs
set_input_delay {*}$core -min 0 $segment_inputs

# tracks to the sorter beyond the north edge
set track_outputs [get_ports {trk_valid[*] trk_data0[*] trk_data1[*]}]
set_output_delay {*}$core -max 445 $track_outputs
set_output_delay {*}$core -min 0 $track_outputs

# exchange with the neighbour wheels across the die
set exchange_inputs [get_ports {xch_w_in[*] xch_e_in[*]}]
set exchange_outputs [get_ports {xch_w_out[*] xch_e_out[*]}]
set_input_delay {*}$core -max 580 $exchange_inputs
set_input_delay {*}$core -min 0 $exchange_inputs
set_output_delay {*}$core -max 580 $exchange_outputs
set_output_delay {*}$core -min 0 $exchange_outputs

# apb
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4500 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan ports carry data only in shift mode, where they have the tester's
# budget. Here they keep a nominal 100 ps, since a north partition's chain
# ends 200 um from its south-edge pin. Chain 9 is the spine's pclk chain, so
# its two ports are timed against pclk.
set scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core -max 100 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 100 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
set_input_delay {*}$apb -max 100 [get_ports {scan_in[9]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$apb -max 100 [get_ports {scan_out[9]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[9]}]

# Both resets are asserted asynchronously and released through their own
# synchronizers. Each pin is held to one core period to its synchronizer and
# has no hold check.
set reset_inputs [get_ports {rst_n presetn}]
set_input_delay {*}$core -max 0 [get_ports rst_n]
set_input_delay {*}$apb -max 0 [get_ports presetn]
set_max_delay 891 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# clk and pclk are asynchronous. Every crossing ends on a two-stage
# synchronizer or on a word that the handshake holds still, so each path is
# held to one core period without clock latency and has no hold check.
set_max_delay 891 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 891 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
