# Both clocks come from the tester at the scan rate, in phase, so they are
# timed together and no crossing needs an exception in this mode.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Shift with the reset synchronizers bypassed, so the tester's reset reaches
# every register directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# APB ports, presetn and the ports of chain 9 (the spine's pclk chain)
# belong to pclk, every other port to clk
set apb_inputs [get_ports {presetn apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*] scan_in[9]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[9]}]
set_input_delay {*}$apb -max 4500 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

set core_inputs [get_ports {rst_n seg_frame seg_mb*_* xch_w_in[*] xch_e_in[*] scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_outputs [get_ports {trk_valid[*] trk_data0[*] trk_data1[*] xch_w_out[*] xch_e_out[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core -max 4500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4500 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
