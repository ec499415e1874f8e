read_db $::env(RESULTS_DIR)/placed.odb
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* ICG* *_ASAP7_75t_R}

# Sign-off times by tables without crosstalk, so repairs add no repeaters
# against switching neighbours; at the top these were 24,000 buffers on
# the nets over the slices.
source $::env(TOOL_HOOKS)/repair_settings.tcl

# Scan enable stays free in the flow, so that shift paths get their hold
# buffers too; sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

# The scan ports are cut in functional mode. Their hold checks come back
# here, so that the chain ends get the buffers that shift mode needs.
unset_path_exceptions -hold -from [get_ports scan_in*]
unset_path_exceptions -hold -to [get_ports scan_out*]

# The slices' clock pins are sinks with the insertion delay of their timing
# views, which the tree balances against the band's registers.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -max_skew 25

# Nearly every top register sits under a clock gate, so the chains follow
# the gates. The slice keeps the leaf order alone.
set scan_order_by_gate 1
source [file join [file dirname [info script]] .. common scan_reorder.tcl]
global_connect

# The shared-out chains run from their ports to flops anywhere in the band,
# so their long scan nets get repeaters here.
estimate_parasitics -placement
repair_design

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports scan_in*]
unset_path_exceptions -hold -to [get_ports scan_out*]
estimate_parasitics -placement

# The register clock's tree is far deeper than that of cfg_clk, whose
# registers exchange data with it every other cycle. cfg_clk is delayed at
# its root until the two mean arrivals meet within one buffer's delay.
set block [ord::get_db_block]
set config_net [[$block findBTerm cfg_clk] getNet]
for {set step 0} {$step < 6} {incr step} {
  set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival cfg_clk slow]}]
  puts [format "cfg_clk balance: step %d, clk later by %.1f ps" $step $gap]
  if {$gap < 12.0} break
  for {set count [expr {max(1, int($gap / 30.0))}]} {$count > 0} {incr count -1} {
    insert_buffer -net [$config_net getName] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name cfg_clk_delay -net_name cfg_clk_delay
  }
  detailed_placement
  estimate_parasitics -placement
}

repair_timing -setup -setup_margin 10
detailed_placement

# Hold buffers may be RVT. With a 10 ps margin here, the paths through this
# stage's buffers kept a median slack of 24 to 38 ps at FF in sign-off's
# timing of the routed top (run 21). This stage therefore mends only what
# misses on placement parasitics, and the route stage, which repairs on the
# router's wires and then on sign-off's extraction, keeps the margin.
unset_dont_use {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R}
repair_timing -hold -hold_margin 0
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_checks -path_delay max -group_path_count 20 -format full_clock -scenes slow > $::env(REPORTS_DIR)/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock -scenes fast > $::env(REPORTS_DIR)/cts_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $::env(RESULTS_DIR)/cts.odb
