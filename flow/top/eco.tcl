read_db $::env(RESULTS_DIR)/route.odb
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
source $::env(TOOL_HOOKS)/extraction_rules.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# Each endpoint that the route stage left under 5 ps of hold at FF, on
# sign-off's extraction, gets one more buffer ahead of its pin.
remove_fillers

# only the new buffers move
set kept {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
set touched {}
# Each input pin that slews over 300 ps on sign-off's extraction of the
# routed top, 20 ps under sign-off's 320 ps limit as in the route stage's
# repair, gets a repeater halfway along the wire from its driver. The route
# stage's repair sees only the router's own wire estimate (run 25: one pin at
# 349 ps behind a BUFx8 with 144 um of wire to a single load).
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/route.spef
}
set slow_pins {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "no slew at [get_full_name $pin]: '$slew'"
  }
  if {$slew > 300.0} {
    lappend slow_pins $pin
  }
}
foreach pin $slow_pins {
  set name [get_full_name $pin]
  if {[get_property $pin is_clock]} {
    error "clock pin $name slews [get_property $pin slew_max] ps; the tree must be mended, not repeated"
  }
  set load [sta::sta_to_db_pin $pin]
  set net [$load getNet]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend driver $iterm
    }
  }
  if {[llength $driver] != 1} {
    error "$name: [llength $driver] drivers on [$net getName]"
  }
  lassign [$load getAvgXY] ok load_x load_y
  lassign [[lindex $driver 0] getAvgXY] ok driver_x driver_y
  puts [format "slew repeater: %s %.1f ps, driver %s, %.1f um" $name [get_property $pin slew_max] \
    [[[lindex $driver 0] getInst] getName] [expr {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / double([$block getDbUnitsPerMicron])}]]
  lappend touched $net
  set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $pin -buffer_name eco_slew -net_name eco_slew]
  $buffer setLocation [expr {($load_x + $driver_x) / 2}] [expr {($load_y + $driver_y) / 2}]
  lappend touched [[$buffer findITerm Y] getNet]
}
puts "slew repeaters: [llength $slow_pins]"

# Port delays count from the register clock pin nearest the mean clock
# arrival. This session picks another pin among near-ties than sign-off's
# timer, so the route stage read hold on input ports better than sign-off
# (run 35a: 10 ps of margin in the route stage, -4.7 ps at desc0_data[66] in
# sign-off). The port delays are therefore taken at FF from the
# constraints that the hand-off script writes in a session like sign-off's,
# and every endpoint under 5 ps of hold at FF with them gets a buffer too.
set hold_names {}
set pins [open $::env(RESULTS_DIR)/eco_hold_pins.txt]
while {[gets $pins name] >= 0} {
  if {![string match "#*" $name]} {
    lappend hold_names $name
  }
}
close $pins

# the port delays of one corner as sign-off's timer sets them, on SPEF
proc signoff_port_delays {corner libs spef} {
  set name eco_ports_[string tolower $corner]
  set def $::env(RESULTS_DIR)/$name.def
  write_def $def
  set ::env(DESIGN_DEF) $def
  set ::env(SPEF_FILE) $spef
  set ::env(LEF_FILES) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  set ::env(SDC_IN) $::env(SDC_FILE)
  set ::env(SDC_OUT) $::env(RESULTS_DIR)/$name.sdc
  set ::env(CORNER) $corner
  set ::env(LIB_FILES) $libs
  exec openroad -threads $::env(THREADS) -no_init -no_splash -exit scripts/handoff_sdc.tcl \
    > $::env(REPORTS_DIR)/$name.log 2>@1
  file delete $def
  set stream [open $::env(SDC_OUT)]
  set delays 0
  foreach line [split [read $stream] \n] {
    if {[regexp {^set_(input|output)_delay } $line]} {
      uplevel #0 $line
      incr delays
    }
  }
  close $stream
  puts "port delays at sign-off's $corner reference pins: $delays"
}

signoff_port_delays FF $::env(FAST_LIB_FILES) $::env(RESULTS_DIR)/route.spef
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 -slack_max 5] {
  lappend hold_names [get_full_name [$path pin]]
}
set hold_names [lsort -unique $hold_names]
puts "hold buffers: [llength $hold_names]"

foreach name $hold_names {
  if {[llength [get_ports -quiet $name]]} {
    # an output port's buffer goes on the net from its register
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    lappend touched $net
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -buffer_name eco_hold -net_name eco_hold]
  } else {
    set pin [get_pins $name]
    lappend touched [[sta::sta_to_db_pin $pin] getNet]
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name eco_hold -net_name eco_hold]
  }
  lappend touched [[$buffer findITerm Y] getNet]
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement

# the nets at the buffers lose their wires and are routed again
global_route -start_incremental
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
filler_placement {DECAP*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
global_connect
check_placement

# Setup paths under 45 ps at SS on sign-off's extraction of this layout take
# faster thresholds, which keep every footprint and wire, with the port delays
# that sign-off sets at SS. The route stage's
# recovery keeps 45 ps on its own extraction, but the routing after it left
# one slice input at +39.1 ps in sign-off (run 32). Read before this stage's
# own wires, the same pass still left a slice input at +34.5 ps (run 33).
source flow/common/signoff_extraction.tcl
signoff_parasitics eco
signoff_port_delays SS $::env(SLOW_LIB_FILES) $::env(RESULTS_DIR)/eco.spef
source $::env(TOOL_HOOKS)/signoff_timing.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* ICG* *_ASAP7_75t_R}
unset_dont_use {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R}
repair_timing -setup -sequence vt_swap -setup_margin 45 -skip_last_gasp
report_worst_slack -max
report_worst_slack -min
write_db $::env(RESULTS_DIR)/eco.odb
