read_db $::env(RESULTS_DIR)/cts.odb
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports scan_in*]
unset_path_exceptions -hold -to [get_ports scan_out*]
# repair aims 20 ps under the 320 ps slew limit, which extraction at sign-off can exceed
set_max_transition 300 [current_design]
source $::env(SET_RC_TCL)
source $::env(TOOL_HOOKS)/extraction_rules.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
source $::env(TOOL_HOOKS)/repair_settings.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* ICG* *_ASAP7_75t_R}
unset_dont_use {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R}

# global route, repair on its wires
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 8
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_db $::env(RESULTS_DIR)/groute.odb

# detailed route
detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt -verbose 1
set setup_margin 10
set hold_margin 10
source $::env(TOOL_HOOKS)/routed_repair.tcl

# The top repairs hold once more on sign-off's extraction and lists what is
# left for its ECO stage. The slice meets its hold margin without it.
if {[info exists ::env(SIGNOFF_HOLD)] && $::env(SIGNOFF_HOLD)} {
  # The router's own extraction reads the long clock trunks lighter than
  # sign-off's does, and hold at FF about 10 ps better on the crossbar's gated
  # branches. Hold is therefore repaired once more on sign-off's extraction.
  source flow/common/signoff_extraction.tcl
  source $::env(TOOL_HOOKS)/signoff_timing.tcl
  signoff_parasitics route_hold
  report_worst_slack -max
  report_worst_slack -min

  # only the new and resized cells move
  set block [ord::get_db_block]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental

  # power recovery on the same extraction, and hold buffers that the slower
  # cells no longer need
  source flow/common/power_recovery.tcl
  set recovery_setup_margin 45
  set recovery_hold_margin $hold_margin
  set recovery_max_slew 250
  # Resized cells' nets, routed again around the global route's overflow,
  # came out longer and lost up to 117 ps of setup (run 30), so the recovery
  # swaps thresholds only.
  recover_power
  set unbuffered [remove_spare_hold_buffers]

  repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
  set touched {}
  foreach name $unbuffered {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  set kept {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    # a threshold swap keeps the footprint and pins
    if {[dict exists $masters $name] && [cell_footprint [dict get $masters $name]] eq [cell_footprint [[$inst getMaster] getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  check_placement
  puts "hold on sign-off's extraction: [dict size $touched] nets routed again"

  # the touched nets lose their wires and are routed again
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/route_hold_drc.rpt -verbose 1
  signoff_parasitics route
  report_worst_slack -max
  report_worst_slack -min

  # endpoints left for the ECO stage, hold at FF under 5 ps on these parasitics
  set eco_list [open $::env(RESULTS_DIR)/eco_hold_pins.txt w]
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 -slack_max 5] {
    puts $eco_list [get_full_name [$path pin]]
  }
  close $eco_list
}

# fill the rows
filler_placement {DECAP*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
global_connect
check_placement
write_db $::env(RESULTS_DIR)/route.odb
