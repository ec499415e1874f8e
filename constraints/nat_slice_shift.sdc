create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan shift: every flop takes its scan input and the test bypasses are on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# drive and load at the slice edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chains
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports, held to the same tester budget
set_input_delay {*}$outside -max 3000 [get_ports {req_valid req_data[*] rst_n time_now[*] cfg_timeout_est[*] cfg_timeout_trans[*] cnt_select[*]}]
set_input_delay {*}$outside -min 0 [get_ports {req_valid req_data[*] rst_n time_now[*] cfg_timeout_est[*] cfg_timeout_trans[*] cnt_select[*]}]
set_output_delay {*}$outside -max 3000 [get_ports {req_ready res_valid res_data[*] recirc_credit cnt_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {req_ready res_valid res_data[*] recirc_credit cnt_data[*]}]
