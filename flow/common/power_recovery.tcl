# Power recovery on a timed layout: each register, buffer and logic cell
# with setup slack to spare takes the lowest-leakage threshold allowed of
# its own size that keeps the margins below. A threshold swap keeps the
# footprint and pins, so no net is routed again.
#
#   recovery_setup_margin  setup slack at the slow corner that the cell's
#                          pins, its drivers' outputs, its loads and their
#                          outputs keep
#   recovery_hold_margin   hold slack that those pins keep, unless they
#                          were already under it
#   recovery_max_slew      slew at the outputs of the cell and its loads
#
# Clock buffers, clock gates, hold buffers, macros and dont_touch cells stay.
# Returns the names of the changed cells.

source [file join [file dirname [info script]] clock_walk.tcl]

# a cell's name without its threshold
proc cell_footprint {master} {
  return [regsub {_ASAP7_75t_[A-Z]+$} $master {}]
}

proc recovery_threshold_rank {master} {
  if {[string match *_ASAP7_75t_R $master]} { return 0 }
  if {[string match *_ASAP7_75t_L $master]} { return 1 }
  return 2
}

proc recovery_allowed {lib_cell} {
  return [expr {![get_property $lib_cell dont_use]}]
}

proc recovery_pins_meet {pins setup_margin hold_floor max_slew} {
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $setup_margin} { return 0 }
    if {[dict exists $hold_floor [get_full_name $pin]]} {
      set hold [get_property $pin slack_min]
      if {$hold ne "INF" && $hold < [dict get $hold_floor [get_full_name $pin]]} { return 0 }
    }
    if {[get_property $pin direction] ne "input" && [get_property $pin slew_max] > $max_slew} { return 0 }
  }
  return 1
}

proc recover_power {} {
  set setup_margin $::recovery_setup_margin
  set hold_margin $::recovery_hold_margin
  set max_slew $::recovery_max_slew
  sta::make_equiv_cells [get_libs *]

  set original {}
  set tried 0
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[get_property $inst is_macro] || [get_property $inst is_clock_gate]} continue
    if {![string match *_ASAP7_75t_* $master] || [cell_kind $master] in {fill gate slice}} continue
    set name [get_full_name $inst]
    if {[string match hold* $name] || [string match eco_* $name]} continue
    set db_inst [sta::sta_to_db_inst $inst]
    if {[$db_inst isDoNotTouch]} continue

    # pins that a change must keep within the margins
    set outputs {}
    set watched {}
    set clocked 0
    foreach pin [get_pins -of_objects $inst] {
      set direction [get_property $pin direction]
      if {[get_property $pin is_clock] && ![get_property $pin is_register_clock]} { set clocked 1 }
      if {$direction eq "output"} {
        if {[llength [get_property $pin clocks]] > 0} { set clocked 1 }
        lappend outputs $pin
        lappend watched $pin
        set net [get_property $pin net]
        if {$net ne ""} {
          # a slower edge at a side input also slows the gate's other arcs
          foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
            lappend watched $load
            foreach next [get_pins -quiet -of_objects [get_property $load instance] -filter "direction==output"] {
              lappend watched $next
            }
          }
        }
      } elseif {$direction eq "input" && ![get_property $pin is_register_clock]} {
        lappend watched $pin
        set net [get_property $pin net]
        if {$net ne ""} {
          foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] { lappend watched $driver }
        }
      }
    }
    if {$clocked || [llength $outputs] == 0} continue

    # only cells with slack to give
    set worst INF
    foreach pin $outputs {
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} { set worst $slack }
    }
    if {$worst eq "INF" || $worst < $setup_margin + 1.0} continue

    set current [get_lib_cells -quiet */$master]
    if {[llength $current] == 0} continue
    set current [lindex $current 0]
    set rank [recovery_threshold_rank $master]
    set choices {}
    foreach cell [sta::find_equiv_cells $current] {
      set cell_name [get_name $cell]
      if {[cell_footprint $cell_name] ne [cell_footprint $master] || ![recovery_allowed $cell]} continue
      set cell_rank [recovery_threshold_rank $cell_name]
      if {$cell_rank < $rank} {
        lappend choices [list $cell_rank $cell_name]
      }
    }
    if {[llength $choices] == 0} continue

    # hold keeps its margin where it had it
    set hold_floor {}
    foreach pin $watched {
      set hold [get_property $pin slack_min]
      if {$hold ne "INF"} {
        dict set hold_floor [get_full_name $pin] [expr {min($hold, $hold_margin)}]
      }
    }

    foreach choice [lsort -integer -index 0 $choices] {
      incr tried
      replace_cell $inst [lindex $choice 1]
      if {[recovery_pins_meet $watched $setup_margin $hold_floor $max_slew]} {
        dict set original $name [list $inst $master]
        break
      }
      replace_cell $inst $master
    }
  }
  puts [format "power recovery: %d cells changed, %d changes tried" [dict size $original] $tried]

  # changes that still meet each other's margins can together miss it: the
  # changed cells on and beside each path under the margin take their old
  # cells back
  for {set round 1} {$round <= 10} {incr round} {
    set paths [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 10000 -endpoint_path_count 1]
    if {[llength $paths] == 0} break
    set undo {}
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[catch {get_property $pin instance} inst] || $inst eq ""} continue
        set name [get_full_name $inst]
        if {[dict exists $original $name]} { dict set undo $name 1 }
        if {[get_property $pin direction] ne "input"} continue
        foreach side [get_pins -quiet -of_objects $inst -filter "direction==input"] {
          set net [get_property $side net]
          if {$net eq ""} continue
          foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            if {[catch {get_property $driver instance} driver_inst] || $driver_inst eq ""} continue
            set name [get_full_name $driver_inst]
            if {[dict exists $original $name]} { dict set undo $name 1 }
          }
        }
      }
    }
    puts [format "power recovery: round %d, %d paths under %.1f, %d cells back" $round [llength $paths] $setup_margin [dict size $undo]]
    if {[dict size $undo] == 0} break
    dict for {name _} $undo {
      replace_cell {*}[dict get $original $name]
      dict unset original $name
    }
  }
  set changed [dict keys $original]
  puts [format "power recovery: %d cells kept changed" [llength $changed]]
  report_worst_slack -max
  return $changed
}

# Hold buffers that the slower cells no longer need are taken out where the
# hold slack through them, less their own delay, keeps the margin with room
# to spare. A removal that still misses the margin is put back in place.
# Returns the names of the nets that lost or gained a connection, some of
# which later removals take out.
proc remove_spare_hold_buffers {} {
  set hold_margin $::recovery_hold_margin
  set touched {}
  set removed 0
  set restored 0
  foreach inst [get_cells -quiet hold*] {
    if {![get_property $inst is_buffer]} continue
    set input [get_pins -of_objects $inst -filter "direction==input"]
    set output [get_pins -of_objects $inst -filter "direction==output"]
    set hold [get_property $output slack_min]
    set setup [get_property $output slack_max]
    if {$hold eq "INF" || $setup eq "INF"} continue
    set delay [expr {[get_property $output arrival_min] - [get_property $input arrival_min]}]
    if {$hold - 1.5 * $delay < $hold_margin + 2.0} continue

    set db_inst [sta::sta_to_db_inst $inst]
    set master [[$db_inst getMaster] getName]
    lassign [$db_inst getLocation] x y
    set in_net [[sta::sta_to_db_pin $input] getNet]
    set out_net [[sta::sta_to_db_pin $output] getNet]

    # a hold buffer on an input port's net may be all that keeps the port off
    # logic, which sign-off's port check requires (run 35: cfg_arvalid)
    if {[llength [$in_net getBTerms]]} continue
    set net_names [list [$in_net getName] [$out_net getName]]
    set loads [get_pins -of_objects [get_property $output net] -filter "direction==input"]
    set load_names [lmap load $loads {get_full_name $load}]
    if {[llength $loads] == 0} continue
    remove_buffers [get_full_name $inst]

    set met 1
    foreach name $load_names {
      set slack [get_property [get_pins $name] slack_min]
      if {$slack ne "INF" && $slack < $hold_margin} { set met 0 }
    }
    if {!$met} {
      set buffer [insert_buffer -buffer_cell $master -load_pins [get_pins $load_names] -buffer_name hold_kept -net_name hold_kept]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend touched [[[$buffer findITerm Y] getNet] getName]
      incr restored
    } else {
      incr removed
    }
    lappend touched {*}$net_names
  }
  puts "hold buffers: $removed taken out, $restored put back"
  return $touched
}
