read_db $::env(RESULTS_DIR)/final.odb
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
set block [ord::get_db_block]
set failures {}
proc fail {what} {
  global failures
  lappend failures $what
  puts "FAIL $what"
}

# pending rows of this level
set pending {}
if {[file exists signoff/pending]} {
  foreach line [split [read [open signoff/pending]] \n] {
    if {[regexp {^(\S+:\S+)\s} $line -> key]} {
      lappend pending $key
    }
  }
}
proc listed {item} {
  global pending
  foreach key $pending {
    if {[string match $key $item] || [string match $key:* $item]} {
      return 1
    }
  }
  return 0
}

# constraints: every name matches, every endpoint is timed
set ::clock_tree_built 1
set messages [with_output_to_variable output {read_sdc $::env(MODE_SDC)}]
foreach line [split $output \n] {
  if {[regexp {not found|does nothing|matches nothing} $line]} {
    fail "constraint: $line"
  }
}
set_propagated_clock [all_clocks]
# Sign-off's extraction, as the hand-off has it. The router's own extraction
# read one top endpoint 68 ps worse than sign-off did (run 33).
read_spef $::env(RESULTS_DIR)/extracted.spef
# In functional mode the scan inputs are false paths, so the first flop of
# each chain, and each slice's scan inputs, have no check to constrain.
set scan_ends {}
if {$::env(MODE) eq "func"} {
  foreach pin [get_fanout -from [get_ports scan_in*] -endpoints_only] {
    dict set scan_ends [get_full_name $pin] 1
  }
}
set unconstrained [with_output_to_variable output {check_setup -verbose -unconstrained_endpoints}]
set open 0
foreach line [split $output \n] {
  set line [string trim $line]
  if {$line eq "" || [string match {*There are * unconstrained endpoints*} $line]} continue
  if {[dict exists $scan_ends $line]} continue
  if {[string match {\[INFO*} $line]} continue
  puts "unconstrained: $line"
  incr open
}
if {$open} {
  fail "$open unconstrained endpoints in mode $::env(MODE)"
}

# macros inside the core, apart from each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "PLACED"} {
    fail "macro [$inst getName] is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] leaves the core"
  }
  foreach other $macros {
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      fail "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {[catch {check_placement} message]} {
  fail "placement: $message"
}

# supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "supply $net: $message"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

# every signal net routed, clean by metal and by rule
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 10} {
      puts "unrouted: [$net getName]"
    }
  }
}
if {$unrouted} {
  fail "$unrouted nets are unrouted"
}
source $::env(TOOL_HOOKS)/wiring_faults.tcl
if {$faults} {
  fail "$faults wiring faults"
}
drt::check_drc -output_file $::env(REPORTS_DIR)/gate_drc.rpt
set violations [regexp -all {violation type} [read [open $::env(REPORTS_DIR)/gate_drc.rpt]]]
if {$violations} {
  fail "$violations router rule violations"
}

# slack at both corners
foreach corner {slow fast} {
  foreach {side check} {max setup min hold} {
    set slack [lindex [lsort -real [lmap path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {$path slack}]] 0]
    if {$slack eq ""} continue
    set item "$::env(DESIGN_NAME):slack:$check/$::env(MODE)/$corner"
    puts [format "slack %s %.1f ps" $item [sta::time_sta_ui $slack]]
    if {$slack < 0 && ![listed $item]} {
      report_checks -path_delay $side -scenes $corner -format full_clock
      fail "$check slack in mode $::env(MODE) at $corner corner"
    }
  }
}

if {[llength $failures]} {
  error "[llength $failures] gate failures"
}
puts "gate passed: mode $::env(MODE)"
