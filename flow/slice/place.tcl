read_db $::env(RESULTS_DIR)/pins.odb
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_routing_layers -signal M2-M6 -clock M4-M6

# repair uses LVT and SLVT like synthesis; RVT stays for hold buffers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* ICG* *_ASAP7_75t_R}

# scan flops in place of plain ones
source [file join [file dirname [info script]] .. common scan_swap.tcl]
global_connect

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# chains by location, once the flops have their places
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
global_connect

# scan_en and test_mode are held by case analysis here, yet need their trees
estimate_parasitics -placement
source $::env(TOOL_HOOKS)/case_port_repair.tcl
detailed_placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock -fields {slew capacitance fanout input_pin} > $::env(REPORTS_DIR)/placed_setup.rpt
report_checks -path_delay min -group_path_count 5 > $::env(REPORTS_DIR)/placed_hold.rpt
source $::env(TOOL_HOOKS)/failing_paths.tcl
report_wns
report_tns
report_worst_slack -max
report_design_area
report_design_area > $::env(REPORTS_DIR)/placed_area.rpt

write_db $::env(RESULTS_DIR)/placed.odb
write_def $::env(RESULTS_DIR)/placed.def
