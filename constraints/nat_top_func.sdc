# clocks
create_clock -name clk -period 833 [get_ports clk]
# cfg_clk is divided from the same source outside the block and rises on every other clk edge,
# so it is created in phase with clk and paths between the two are timed as synchronous
create_clock -name cfg_clk -period 1666 -waveform {0 833} [get_ports cfg_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode holds the test controls low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# descriptor and verdict streams
set clk_outside [at_mean_arrival clk]
set stream_inputs [get_ports {desc*_valid desc*_data* verdict*_ready}]
set stream_outputs [get_ports {desc*_ready verdict*_valid verdict*_data*}]
set_input_delay {*}$clk_outside -max 330 $stream_inputs
set_input_delay {*}$clk_outside -min 0 $stream_inputs
set_output_delay {*}$clk_outside -max 375 $stream_outputs
set_output_delay {*}$clk_outside -min 0 $stream_outputs

# axi4-lite
set cfg_outside [at_mean_arrival cfg_clk]
set axi_inputs [get_ports {cfg_awvalid cfg_awaddr* cfg_wvalid cfg_wdata* cfg_wstrb* cfg_bready cfg_arvalid cfg_araddr* cfg_rready}]
set axi_outputs [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_bresp* cfg_arready cfg_rvalid cfg_rdata* cfg_rresp*}]
set_input_delay {*}$cfg_outside -max 830 $axi_inputs
set_input_delay {*}$cfg_outside -min 0 $axi_inputs
set_output_delay {*}$cfg_outside -max 830 $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs

# resets
# both resets are asserted asynchronously and released through reset_sync, so only the wire
# to the synchronizer is bounded, to one period of its clock, and it has no hold check
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 1666 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# scan ports
# The chains are timed at 10 ns in the shift constraints. In functional mode
# scan_en holds every scan flop on its data input, so nothing from scan_in
# reaches a register's state and scan_out is not observed; the slices' chains
# also cross the die from the west edge, which one 833 ps cycle cannot carry.
# The paths keep their port delays and are cut in this mode alone. The
# equivalence check, which holds scan_en at 0 against RTL without scan, is
# the proof that no scan input reaches a register or an output here. Chain 0
# holds the register domain's flops, so its ports count from cfg_clk.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set clk_scan_inputs {}
foreach port $scan_inputs {
  if {[get_full_name $port] ne "scan_in\[0\]"} {
    lappend clk_scan_inputs $port
  }
}
set clk_scan_outputs {}
foreach port $scan_outputs {
  if {[get_full_name $port] ne "scan_out\[0\]"} {
    lappend clk_scan_outputs $port
  }
}
set_input_delay {*}$clk_outside -max 100 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 100 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$cfg_outside -max 100 [get_ports {scan_in[0]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$cfg_outside -max 100 [get_ports {scan_out[0]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[0]}]
set_false_path -from $scan_inputs
set_false_path -to $scan_outputs
