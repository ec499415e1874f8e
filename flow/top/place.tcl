read_db $::env(RESULTS_DIR)/pins.odb
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_routing_layers -signal M2-M7 -clock M4-M7
# repair uses LVT and SLVT like synthesis; RVT stays for hold buffers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* ICG* *_ASAP7_75t_R}
set common [file join [file dirname [info script]] .. common]

# scan flops in place of plain ones
source $common/scan_swap.tcl
global_connect

# Logic stays in the band. The rows above it, in the channel between the slice rows, are
# blocked while the cells are spread and then left to the repeaters of the north row's pins.
set block [ord::get_db_block]
set band_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "nat_slice"} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
  }
}
set core [$block getCoreArea]
set channel [odb::dbBlockage_create $block [$core xMin] $band_top [$core xMax] [$core yMax]]

# port buffers on the inputs, so that no port meets logic and a hold buffer side by side
buffer_ports -inputs -buffer_cell BUFx4_ASAP7_75t_L

# Setup repair takes out buffers it finds slow, port buffers too (cfg_awaddr[8] in run 37a),
# so each port buffer is kept as it is through every later repair.
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "BUFx4_ASAP7_75t_L"} {
      lappend port_buffers [$inst getName]
    }
  }
}
set_dont_touch [get_cells $port_buffers]
puts "port buffers kept: [llength $port_buffers]"

global_placement -timing_driven -density $::env(PLACE_DENSITY)
odb::dbBlockage_destroy $channel

# the top's own 16 chains by location; the slices' chains already run from port to port
source $common/scan_stitch.tcl
global_connect

# scan_en and test_mode are held by case analysis here, yet need their trees
estimate_parasitics -placement
source $::env(TOOL_HOOKS)/case_port_repair.tcl
detailed_placement
repair_timing -setup
detailed_placement
improve_placement
check_placement

# timing at ss
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock -fields {slew capacitance fanout input_pin} > $::env(REPORTS_DIR)/placed_setup.rpt
report_checks -path_delay min -group_path_count 5 > $::env(REPORTS_DIR)/placed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/placed_drv.rpt
report_wns
report_tns
report_worst_slack -max
report_design_area
report_design_area > $::env(REPORTS_DIR)/placed_area.rpt

write_db $::env(RESULTS_DIR)/placed.odb
write_def $::env(RESULTS_DIR)/placed.def
