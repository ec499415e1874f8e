set slice_dir $::env(SLICE_SIGNOFF)
set top_dir $::env(TOP_SIGNOFF)
set corners $::env(CORNERS)
set skew_limit_ps 120.0
source [file join [file dirname [file normalize [info script]]] level_checks.tcl]

proc module_of {netlist} {
  set stream [open $netlist]
  set name ""
  while {[gets $stream line] >= 0 && $name eq ""} {
    regexp {^\s*module\s+([^\s(;]+)} $line -> name
  }
  close $stream
  if {$name eq ""} {
    give_up read "no module in $netlist"
  }
  return $name
}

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
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# libraries
define_corners {*}$corners
foreach corner $corners {
  if {![info exists ::env(LIB_FILES_$corner)]} {
    give_up read "no LIB_FILES_$corner for the corner $corner"
  }
  foreach lib $::env(LIB_FILES_$corner) {
    read_liberty -corner $corner [library $top_dir $lib]
  }
}
set memories {}
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_memory]} {
    lappend memories $cell
  }
}

# netlists of both levels
set slice_netlist [needed [file join $slice_dir layout final.v]]
set top_netlist [needed [file join $top_dir layout final.v]]
set slice_level [module_of $slice_netlist]
set top_level [module_of $top_netlist]
read_verilog $slice_netlist
read_verilog $top_netlist

set first_mode 1
foreach sdc $::env(SDC_FILES) {
  set mode [lindex [split [file rootname [file tail $sdc]] _] end]

  # relinking drops the previous mode's constraints
  link_design $top_level
  set slices [get_cells -quiet -filter "ref_name == $slice_level" *]
  if {![llength $slices]} {
    give_up read "$top_level holds no $slice_level"
  }

  # parasitics, each slice's under its instance
  foreach corner $corners {
    set top_spef [needed [file join $top_dir parasitics $corner.spef]]
    set slice_spef [needed [file join $slice_dir parasitics $corner.spef]]
    check_divider $top_spef
    check_divider $slice_spef
    read_spef -corner $corner $top_spef
    foreach slice $slices {
      read_spef -corner $corner -path [get_full_name $slice] $slice_spef
    }
  }

  # only a driver with a load must have parasitics, and unused outputs have none
  if {$first_mode} {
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
      "[llength $missing] loaded drivers without parasitics or with part of them [lrange $missing 0 2]\
       ([llength $slices] copies of $slice_level)"
  }

  # constraints, with the trees built
  set ::clock_tree_built 1
  read_sdc [needed $sdc]
  set_propagated_clock [all_clocks]
  # The slice's own constraints derate its memories by 10% because they have
  # a typical view only. The top's constraints do not reach them, so the same
  # derates are set here.
  if {[llength $memories]} {
    set_timing_derate -early 0.90 -cell_delay $memories
    set_timing_derate -late 1.10 -cell_delay $memories
  }

  # setup and hold
  foreach corner $corners {
    foreach {check side} {setup max hold min} {
      set slack [worst_slack -$side -scene $corner]
      result $check/$mode/$corner [expr {$slack >= 0.0}] [format "worst slack %.1f ps" $slack]
      if {$slack < 0.0} {
        report_checks -path_delay $side -scenes $corner -format end -group_path_count 5 -slack_max 0
      }
    }
  }

  # skew across the hierarchy, memories apart, in the main mode alone
  if {$first_mode} {
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set flops {}
      foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {![get_property [get_lib_cells -of_objects [$pin instance]] is_memory]} {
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
        lassign [spread $times] early late
        set skew [expr {$late - $early}]
        result skew/$corner/$name [expr {$skew <= $skew_limit_ps}] \
          [format "%.1f ps over %d flip-flops of both levels (arrivals %.1f to %.1f ps), at most %.0f ps" \
            $skew [dict size $times] $early $late $skew_limit_ps]
        set rest $times
        foreach slice $slices {
          set prefix "[get_full_name $slice]/"
          set own [dict filter $times script {pin time} {string equal -length [string length $prefix] $prefix $pin}]
          set rest [dict remove $rest {*}[dict keys $own]]
          if {[dict size $own]} {
            lassign [spread $own] own_early own_late
            puts [format "INFO %-24s %d flip-flops at %.1f to %.1f ps" \
              [get_full_name $slice]/$corner [dict size $own] $own_early $own_late]
          }
        }
        if {[dict size $rest]} {
          lassign [spread $rest] own_early own_late
          puts [format "INFO %-24s %d flip-flops at %.1f to %.1f ps" \
            $top_level/$corner [dict size $rest] $own_early $own_late]
        }
      }
    }
  }
  set first_mode 0
}

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
puts "all checks passed"
exit 0
