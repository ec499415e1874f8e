read_db $::env(RESULTS_DIR)/pdn.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

proc port_bits {name} {
  set bits {}
  set count 0
  while {[[ord::get_db_block] findBTerm "${name}\[$count\]"] ne "NULL"} {
    lappend bits "${name}\[$count\]"
    incr count
  }
  return $bits
}

proc place_row {names layer edge first last} {
  set pitch [expr {floor(($last - $first) / ([llength $names] - 1) / 0.048) * 0.048}]
  set position [expr {floor($first / 0.048) * 0.048 + 0.012}]
  foreach name $names {
    if {$edge eq "south"} {
      place_pin -pin_name $name -layer $layer -location [list $position 0] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list 0 $position] -force_to_die_boundary
    }
    set position [expr {$position + $pitch}]
  }
}

# the band is the space below the lowest slice
set band_top [ord::dbu_to_microns [$die yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "nat_slice"} {
    set band_top [expr {min($band_top, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
  }
}

# south edge: descriptors, then verdicts, port 0 and port 1 byte by byte
set south {}
foreach stream {desc verdict} {
  set data0 [port_bits ${stream}0_data]
  set data1 [port_bits ${stream}1_data]
  for {set bit 0} {$bit < [llength $data0]} {incr bit 8} {
    if {$bit == 0} {
      lappend south ${stream}0_valid ${stream}0_ready
    }
    lappend south {*}[lrange $data0 $bit [expr {$bit + 7}]]
    if {$bit == 0} {
      lappend south ${stream}1_valid ${stream}1_ready
    }
    lappend south {*}[lrange $data1 $bit [expr {$bit + 7}]]
  }
}
place_row $south M5 south [expr {$core_left + 2}] [expr {$core_right - 2}]

# west edge, beside the band: register port, clocks and resets, scan
set west {}
foreach channel {aw w b ar r} {
  set names {}
  foreach port [$block getBTerms] {
    if {[regexp "^cfg_${channel}(valid|ready|addr|data|strb|resp)" [$port getName]]} {
      lappend names [$port getName]
    }
  }
  lappend west {*}[lsort -dictionary $names]
}
lappend west cfg_rst_n cfg_clk clk rst_n scan_en test_mode
foreach scan_in [port_bits scan_in] scan_out [port_bits scan_out] {
  lappend west $scan_in $scan_out
}
place_row $west M4 west [expr {$core_bottom + 2}] [expr {$band_top - 2}]

# every port must have a place
foreach port [$block getBTerms] {
  if {[$port getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$port getName] has no place on the south or west edge"
  }
}

write_db $::env(RESULTS_DIR)/pins.odb
write_def $::env(RESULTS_DIR)/pins.def
