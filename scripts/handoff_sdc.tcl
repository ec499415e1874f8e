# The project's constraints are run here against the routed level, and each
# constraint command is written out as it was called, with its object lists
# as names and the clock reference pins that the sign-off helper chose. Loops,
# variables and the helper itself stay behind. Comments are copied in place,
# so every exception keeps its written reason.

# Sign-off times each corner in an OpenROAD session of its own, and the helper
# picks its reference pin from the corners that are loaded, so this session
# holds only the corner that the file is written for. In the router's session
# the helper takes another branch, which breaks near-ties between register
# clock pins differently, and in a bare sta session it has no database to
# leave the macros out of the mean with, so the layout is read as sign-off
# reads it.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
define_corners $::env(CORNER)

# Sign-off reads the clock gates without their condition ENA + !ENA SE,
# which the timer takes as false under case analysis, so the session reads
# the same copy.
set copies [file rootname $::env(SDC_OUT)]_liberty
file mkdir $copies
foreach lib $::env(LIB_FILES) {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    set lib [file join $copies [file tail $lib]]
    set stream [open $lib w]
    puts -nonewline $stream [string map {{when : "(ENA) + (!ENA * SE)";} {}} $text]
    close $stream
  }
  read_liberty -corner $::env(CORNER) $lib
}
read_def $::env(DESIGN_DEF)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1

namespace eval ::handoff {
  variable lines {}
  variable referenced {}
  variable all_ports {}
  foreach port [get_ports *] {
    lappend all_ports [get_full_name $port]
  }
}

# port names, with whole buses written as NAME[*]
proc ::handoff::port_pattern {names} {
  variable all_ports
  set width {}
  foreach name $all_ports {
    if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
      dict incr width $bus
    }
  }
  set given {}
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
      dict lappend given $bus $name
    }
  }
  set words {}
  set done {}
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
      if {$bus in $done} continue
      lappend done $bus
      set bits [lsort -unique [dict get $given $bus]]
      if {[llength $bits] == [dict get $width $bus]} {
        lappend words "$bus\[*\]"
      } else {
        lappend words {*}$bits
      }
    } else {
      lappend words $name
    }
  }
  return $words
}

# an argument that is a list of timing objects, written as a query
proc ::handoff::query {objects} {
  set type [sta::object_type [lindex $objects 0]]
  set names {}
  foreach object $objects {
    if {[sta::object_type $object] ne $type} {
      error "mixed objects in one argument: $type and [sta::object_type $object]"
    }
    switch $type {
      Port { lappend names [get_full_name $object] }
      Pin { lappend names [get_full_name $object] }
      Instance { lappend names [get_full_name $object] }
      Net { lappend names [get_full_name $object] }
      Clock { lappend names [get_name $object] }
      LibertyCell { lappend names "[[$object liberty_library] name]/[get_name $object]" }
      default { error "no query for objects of type $type" }
    }
  }
  set unique {}
  foreach name $names {
    if {$name ni $unique} {
      lappend unique $name
    }
  }
  set names $unique
  switch $type {
    Port { return "\[get_ports [list [port_pattern $names]]\]" }
    Pin { return "\[get_pins [list $names]\]" }
    Instance { return "\[get_cells [list $names]\]" }
    Net { return "\[get_nets [list $names]\]" }
    Clock { return "\[get_clocks [list $names]\]" }
    LibertyCell { return "\[get_lib_cells [list $names]\]" }
  }
}

proc ::handoff::is_objects {argument} {
  if {[catch {llength $argument} count] || $count == 0} {
    return 0
  }
  foreach word $argument {
    if {![regexp {^_[0-9a-f]+_p_[A-Za-z_]+$} $word]} {
      return 0
    }
  }
  return 1
}

# the clock arrival of a reference pin, midway between early and late, for
# the comment above its first use
proc ::handoff::arrival_note {pin} {
  set corner $::env(CORNER)
  with_output_to_variable report [list report_arrival -scene $corner -digits 1 $pin]
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $report -> clock_name early late]} {
    error "no rising clock arrival at [get_full_name $pin] at $corner"
  }
  set arrival [format %.1f [expr {($early + $late) / 2.0}]]
  return "# [get_full_name $pin] is the $clock_name register clock pin nearest the mean clock arrival at $corner: $arrival ps"
}

proc ::handoff::emit {command arguments} {
  variable lines
  variable referenced
  set words [list $command]
  set previous ""
  foreach argument $arguments {
    if {$previous eq "-reference_pin" && [is_objects $argument]} {
      set pin [lindex $argument 0]
      if {[get_full_name $pin] ni $referenced} {
        lappend referenced [get_full_name $pin]
        lappend lines [arrival_note $pin]
      }
    }
    if {[is_objects $argument]} {
      lappend words [query $argument]
    } else {
      lappend words [list $argument]
    }
    set previous $argument
  }
  lappend lines [join $words " "]
}

# constraint commands are written when the file calls them, not when the
# helper does. The timer reads each proc frame's command as a list when it
# records an exception's line, so the forwarding call is built with linsert,
# whose text is a list, not with {*}.
foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_propagated_clock
    set_case_analysis set_timing_derate set_driving_cell set_load set_input_transition set_input_delay
    set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups
    set_disable_timing set_max_transition set_max_capacitance set_max_fanout group_path} {
  if {[info commands ::$command] eq ""} continue
  rename ::$command ::handoff::run_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    if {[info level] == 1} {
      ::handoff::emit COMMAND $args
    }
    uplevel 1 [linsert $args 0 ::handoff::run_COMMAND]
  }]
}

set source [open $::env(SDC_IN)]
set text [read $source]
close $source
set chunk ""
foreach line [split $text \n] {
  append chunk $line \n
  if {![info complete $chunk]} continue
  set trimmed [string trim $chunk]
  if {$trimmed eq ""} {
    lappend ::handoff::lines ""
  } elseif {[string index $trimmed 0] eq "#"} {
    lappend ::handoff::lines [string trimright $chunk]
  } else {
    uplevel #0 $chunk
  }
  set chunk ""
}

set out [open $::env(SDC_OUT) w]
puts $out "# Generated by scripts/handoff_sdc.tcl from $::env(SDC_IN) and the routed layout at $::env(CORNER); do not edit."
puts $out "# For timing at $::env(CORNER) only: each clock reference pin is the one that sign-off picks at $::env(CORNER)."
puts $out "# Plain SDC in ps and fF: every query names ports, pins or clocks of the routed netlist."
puts $out ""
set blank 0
foreach line $::handoff::lines {
  if {$line eq ""} {
    if {$blank} continue
    set blank 1
  } else {
    set blank 0
  }
  puts $out $line
}
puts $out ""
puts $out "# the netlist holds the clock tree, so its latency is propagated"
puts $out "set_propagated_clock \[all_clocks\]"
close $out
puts "wrote $::env(SDC_OUT)"
