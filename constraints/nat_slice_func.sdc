create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# functional mode holds scan shift and the test bypasses off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# drive and load at the slice edge. The outputs see up to 250 um of top
# wiring (about 35 fF), so they are loaded with 40 fF to size their drivers.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 40 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# request stream
set_input_delay {*}$outside -max 500 [get_ports {req_valid req_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {req_valid req_data[*]}]
set_output_delay {*}$outside -max 500 [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# result stream
set_output_delay {*}$outside -max 500 [get_ports {res_valid res_data[*] recirc_credit}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data[*] recirc_credit}]

# shared state and reset
set_input_delay {*}$outside -max 500 [get_ports {rst_n time_now[*] cfg_timeout_est[*] cfg_timeout_trans[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n time_now[*] cfg_timeout_est[*] cfg_timeout_trans[*]}]

# counter read-out
set_input_delay {*}$outside -max 500 [get_ports {cnt_select[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cnt_select[*]}]
set_output_delay {*}$outside -max 500 [get_ports {cnt_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cnt_data[*]}]

# scan chains
set_input_delay {*}$outside -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
