set signoff_dir $::env(SIGNOFF_DIR)
set corners $::env(CORNERS)
set limit_ps 60.0
source [file join [file dirname [file normalize [info script]]] level_checks.tcl]

# libraries and netlist
define_corners {*}$corners
foreach corner $corners {
  if {![info exists ::env(LIB_FILES_$corner)]} {
    give_up read "no LIB_FILES_$corner for the corner $corner"
  }
  foreach lib $::env(LIB_FILES_$corner) {
    read_liberty -corner $corner [library $signoff_dir $lib]
  }
}
set netlist [needed [file join $signoff_dir layout final.v]]
set stream [open $netlist]
set level ""
while {[gets $stream line] >= 0 && $level eq ""} {
  regexp {^\s*module\s+([^\s(;]+)} $line -> level
}
close $stream
if {$level eq ""} {
  give_up read "no module in $netlist"
}
read_verilog $netlist
link_design $level

# parasitics
foreach corner $corners {
  set spef [needed [file join $signoff_dir parasitics $corner.spef]]
  check_divider $spef
  read_spef -corner $corner $spef
}

# only a driver with a load must have parasitics, and unused outputs have none
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  give_up read "no count in the annotation report: [string range [string trim $annotation] 0 200]"
}
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [$pin net]
  } else {
    set net [get_nets -quiet -of_objects [get_ports -quiet $name]]
  }
  if {$net eq ""} {
    lappend missing $name
  } elseif {$net ne "NULL" && [llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]]} {
    lappend missing $name
  }
}
result annotated [expr {![llength $missing]}] \
  "[llength $missing] loaded drivers without parasitics or with part of them [lrange $missing 0 2]"

# constraints, with the tree built
set ::clock_tree_built 1
read_sdc [needed $::env(SDC_FILE)]
set_propagated_clock [all_clocks]

# arrival of the active edge at each pin, midway between early and late, in ps
proc arrivals {pins clock corner} {
  set head "([get_name $clock] ^) r "
  set found {}
  set lost {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict set found [get_full_name $pin] [expr {($early + $late) / 2.0}]
    } else {
      lappend lost [get_full_name $pin]
    }
  }
  list $found $lost
}

proc spread {times} {
  set values [dict values $times]
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# skew over the flip-flops, memories apart
foreach clock [all_clocks] {
  set name [get_name $clock]
  set flops {}
  set memories {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_lib_cells -of_objects [$pin instance]] is_memory]} {
      lappend memories $pin
    } else {
      lappend flops $pin
    }
  }
  if {[llength [all_registers -fall_clock $clock -edge_triggered -clock_pins]]} {
    result falling/$name 0 "registers on the falling edge of $name, which this check does not measure"
  }
  if {![llength $flops]} {
    result skew/$name 0 "no flip-flop on $name"
    continue
  }
  foreach corner $corners {
    lassign [arrivals $flops $clock $corner] times lost
    result clocked/$corner/$name [expr {![llength $lost]}] \
      "[llength $lost] of [llength $flops] flip-flops without an arrival of $name [lrange $lost 0 2]"
    if {![dict size $times]} {
      continue
    }
    lassign [spread $times] early late mean
    set skew [expr {$late - $early}]
    result skew/$corner/$name [expr {$skew <= $limit_ps}] \
      [format "%.1f ps over %d flip-flops (arrivals %.1f to %.1f ps), at most %.0f ps" \
        $skew [dict size $times] $early $late $limit_ps]
    if {[llength $memories]} {
      lassign [arrivals $memories $clock $corner] memory_times memory_lost
      if {[llength $memory_lost]} {
        result clocked/$corner/$name 0 "[llength $memory_lost] memory clock pins without an arrival"
      }
      if {[dict size $memory_times]} {
        lassign [spread $memory_times] memory_early memory_late
        puts [format "INFO %-22s %d memory clock pins at %.1f to %.1f ps, %.1f to %.1f ps from the flip-flops' mean" \
          memories/$corner/$name [dict size $memory_times] $memory_early $memory_late \
          [expr {$memory_early - $mean}] [expr {$memory_late - $mean}]]
      }
    }
  }
}

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
puts "all checks passed"
exit 0
