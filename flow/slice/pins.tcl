read_db $::env(RESULTS_DIR)/pdn.odb
source [file join [file dirname [info script]] .. common slice_pin_order.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer $slice_pin_layer]

# every signal port has exactly one place in the order
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set missing [lmap port $ports { expr {$port in $slice_pin_order ? [continue] : $port} }]
set extra [lmap port $slice_pin_order { expr {$port in $ports ? [continue] : $port} }]
if {[llength $missing] || [llength $extra] || [llength [lsort -unique $slice_pin_order]] != [llength $slice_pin_order]} {
  error "pin order and ports differ: missing {$missing}, unknown {$extra}"
}

# free tracks of the pin layer, clear of the supply straps on it
set keep_clear [expr {[$layer getSpacing] + [$layer getWidth]}]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $layer} {
        lappend straps [list [expr {[$box xMin] - $keep_clear}] [expr {[$box xMax] + $keep_clear}]]
      }
    }
  }
}
set grid [[$block findTrackGrid $layer] getGridX]
set core [$block getCoreArea]
set tracks {}
foreach x $grid {
  if {$x < [$core xMin] || $x > [$core xMax]} continue
  set free 1
  foreach strap $straps {
    if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
      set free 0
      break
    }
  }
  if {$free} {
    lappend tracks $x
  }
}

# spread over the south edge from west to east in the given order
set count [llength $slice_pin_order]
set step [expr {double([llength $tracks] - 1) / ($count - 1)}]
set index 0
foreach port $slice_pin_order {
  set x [lindex $tracks [expr {round($index * $step)}]]
  place_pin -pin_name $port -layer $slice_pin_layer -location [list [expr {double($x) / $dbu}] 0] -force_to_die_boundary
  incr index
}

write_db $::env(RESULTS_DIR)/pins.odb
write_def $::env(RESULTS_DIR)/pins.def
