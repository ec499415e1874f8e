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
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* ICG* *_ASAP7_75t_R}

# Sign-off times by tables without crosstalk, so repairs add no repeaters
# against switching neighbours; at the top these were 24,000 buffers on
# the nets over the slices.
source $::env(TOOL_HOOKS)/repair_settings.tcl

# Scan enable stays free in the flow, so that shift paths get their hold
# buffers too; sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

# The macros' clock pins come off the port ahead of the register tree, so
# that their inputs' 50 ps of hold comes mostly from the clock. They leave
# the net for the tree and get a branch of their own after it.
set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    lappend macros $inst
  }
}

clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 35

# macro branch: a buffer at the port whose net the tree builder then
# buffers out to the macros on its own
set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clk_macro_root]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
$root setLocation [$port_box xMin] [expr {[$port_box yMax] + 2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
$root setPlacementStatus PLACED
[$root findITerm A] connect $port_net
set macro_net [odb::dbNet_create $block clk_macro]
$macro_net setSigType CLOCK
[$root findITerm Y] connect $macro_net
foreach inst $macros {
  [$inst findITerm clk] connect $macro_net
}
global_connect
detailed_placement
clock_tree_synthesis -clk_nets clk_macro \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 20

source [file join [file dirname [info script]] .. common scan_reorder.tcl]
global_connect

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_skew
repair_timing -setup -setup_margin 10
detailed_placement

# hold buffers may be RVT
unset_dont_use {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R}
repair_timing -hold -hold_margin 10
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
