set script_dir [file dirname [file normalize [info script]]]
set design $::env(CHECK_DESIGN)

# design, from a database or from DEF with its LEFs
if {[file extension $design] eq ".def"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set level [$block getName]
source [file join $script_dir level_checks.tcl]

proc microns {value} {
  ord::dbu_to_microns $value
}

proc width_of {box} {
  microns [expr {[$box xMax] - [$box xMin]}]
}

proc height_of {box} {
  microns [expr {[$box yMax] - [$box yMin]}]
}

# targets by level
switch $level {
  nat_slice {
    set top_layer M6
    set macro_masters {fakeram_256x128 fakeram_256x64}
    set utilization_range {57 65}
    set chains 4
  }
  nat_top {
    set top_layer M7
    set macro_masters {nat_slice}
    set chains 16
  }
  default {
    error "no floorplan targets for $level"
  }
}
set die [$block getDieArea]
set core [$block getCoreArea]

# utilization
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] in $macro_masters} {
    lappend macros $inst
    set cell_area [expr {$cell_area + $area}]
  } elseif {![$master isFiller] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
# the core as the rows and macros span it, which a database and its DEF give alike
set low_x [$core xMax]
set low_y [$core yMax]
set high_x [$core xMin]
set high_y [$core yMin]
foreach box [concat [lmap row [$block getRows] {$row getBBox}] [lmap macro $macros {$macro getBBox}]] {
  set low_x [expr {min($low_x, [$box xMin])}]
  set low_y [expr {min($low_y, [$box yMin])}]
  set high_x [expr {max($high_x, [$box xMax])}]
  set high_y [expr {max($high_y, [$box yMax])}]
}
set core_area [expr {[microns [expr {$high_x - $low_x}]] * [microns [expr {$high_y - $low_y}]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
if {$level eq "nat_slice"} {
  lassign $utilization_range low high
  result utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% of the %.0f um2 core (target 62%%, %s to %s%% before routing)" $utilization $core_area $low $high]
} else {
  # the top's rows lie in the band and the channel between the slice rows
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [width_of $box] * [height_of $box]}]
  }
  set macro_area 0.0
  foreach macro $macros {
    set macro_area [expr {$macro_area + [width_of [$macro getBBox]] * [height_of [$macro getBBox]]}]
  }
  set density [expr {100.0 * ($cell_area - $macro_area) / $row_area}]
  result utilization [expr {$density <= 60.0}] \
    [format "%.1f%% of the %.0f um2 core, cells fill %.1f%% of the rows (at most 60%%)" $utilization $core_area $density]
}

# outline
if {$level eq "nat_slice"} {
  set aspect [expr {[width_of $die] / [height_of $die]}]
  result outline [expr {abs($aspect - 1.6) <= 0.05}] [format "%.1f x %.1f um, %.2f:1 (target 1.6:1)" \
    [width_of $die] [height_of $die] $aspect]
}

# keep-outs around macros
set keepout [ord::microns_to_dbu 1.0]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $keepout}]
  set y0 [expr {[$box yMin] - $keepout}]
  set x1 [expr {[$box xMax] + $keepout}]
  set y1 [expr {[$box yMax] + $keepout}]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] getName] in $macro_masters} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr intruders
    }
  }
}
result keep-outs [expr {$intruders == 0}] "$intruders cells within 1.0 um of a macro"

# pins
proc edge_of {port} {
  set die [[ord::get_db_block] getDieArea]
  set box [$port getBBox]
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

proc bus_bits {name} {
  set bits {}
  for {set i 0} {[[ord::get_db_block] findBTerm "${name}\[$i\]"] ne "NULL"} {incr i} {
    lappend bits "${name}\[$i\]"
  }
  return $bits
}

set signal_ports {}
foreach port [$block getBTerms] {
  if {[$port getSigType] ni {POWER GROUND}} {
    lappend signal_ports $port
  }
}

if {$level eq "nat_slice"} {
  source $script_dir/../flow/common/slice_pin_order.tcl
  set expected_south $slice_pin_order
  set expected_west {}
  set pin_layer $slice_pin_layer
} else {
  set expected_south {}
  foreach stream {desc verdict} {
    set data0 [bus_bits ${stream}0_data]
    set data1 [bus_bits ${stream}1_data]
    for {set bit 0} {$bit < [llength $data0]} {incr bit 8} {
      if {$bit == 0} {
        lappend expected_south ${stream}0_valid ${stream}0_ready
      }
      lappend expected_south {*}[lrange $data0 $bit [expr {$bit + 7}]]
      if {$bit == 0} {
        lappend expected_south ${stream}1_valid ${stream}1_ready
      }
      lappend expected_south {*}[lrange $data1 $bit [expr {$bit + 7}]]
    }
  }
  set expected_west {}
  foreach port $signal_ports {
    if {[$port getName] ni $expected_south} {
      lappend expected_west [$port getName]
    }
  }
  set pin_layer M5
}

set misplaced {}
set south {}
foreach port $signal_ports {
  set name [$port getName]
  set side [edge_of $port]
  if {$name in $expected_south} {
    set wanted south
  } elseif {$name in $expected_west} {
    set wanted west
  } else {
    set wanted none
  }
  if {$side ne $wanted} {
    lappend misplaced "$name ($side)"
  }
  if {$side eq "south"} {
    lappend south [list [[$port getBBox] xMin] $name]
  }
}
result pin-sides [expr {[llength $misplaced] == 0}] \
  "[llength $signal_ports] signal pins, [llength $misplaced] off their edge [lrange $misplaced 0 4]"

set order [lmap pin [lsort -integer -index 0 $south] {lindex $pin 1}]
set first_wrong -1
for {set i 0} {$i < [llength $expected_south]} {incr i} {
  if {[lindex $order $i] ne [lindex $expected_south $i]} {
    set first_wrong $i
    break
  }
}
result pin-order [expr {$first_wrong < 0 && [llength $order] == [llength $expected_south]}] \
  [expr {$first_wrong < 0 ? "[llength $order] south pins in order" : \
    "position $first_wrong holds [lindex $order $first_wrong], expected [lindex $expected_south $first_wrong]"}]

set wrong_layer 0
foreach port $signal_ports {
  if {[edge_of $port] eq "south"} {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $pin_layer} {
          incr wrong_layer
        }
      }
    }
  }
}
result pin-layer [expr {$wrong_layer == 0}] "south pins on $pin_layer, $wrong_layer shapes elsewhere"

# macro orientation
if {$level eq "nat_slice"} {
  set columns {}
  foreach macro $macros {
    dict lappend columns [[$macro getBBox] xMin] [$macro getOrient]
  }
  set pattern {}
  foreach x [lsort -integer [dict keys $columns]] {
    lappend pattern [lsort -unique [dict get $columns $x]]
  }
  set paired [expr {[llength $pattern] % 2 == 0}]
  foreach {west east} $pattern {
    if {$west ne "MY" || $east ne "R0"} {
      set paired 0
    }
  }
  result macro-orient $paired "columns west to east: $pattern (pairs MY R0 face across a channel)"
} else {
  set turned {}
  foreach macro $macros {
    if {[$macro getOrient] ne "R0"} {
      lappend turned [$macro getName]
    }
  }
  result macro-orient [expr {[llength $macros] > 0 && [llength $turned] == 0}] \
    "[llength $macros] slices, [llength $turned] not R0"
}

# channels between slices
if {$level eq "nat_top"} {
  set widest 0.0
  set overlapping 0
  foreach slice $macros {
    set box [$slice getBBox]
    set nearest_x ""
    set nearest_y ""
    foreach other $macros {
      if {$other eq $slice} {
        continue
      }
      set other_box [$other getBBox]
      set beside [expr {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]}]
      set above [expr {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]}]
      if {$beside && [$other_box xMin] >= [$box xMax]} {
        set gap [microns [expr {[$other_box xMin] - [$box xMax]}]]
        if {$nearest_x eq "" || $gap < $nearest_x} {
          set nearest_x $gap
        }
      }
      if {$above && [$other_box yMin] >= [$box yMax]} {
        set gap [microns [expr {[$other_box yMin] - [$box yMax]}]]
        if {$nearest_y eq "" || $gap < $nearest_y} {
          set nearest_y $gap
        }
      }
      if {$beside && $above} {
        incr overlapping
      }
    }
    foreach gap [list $nearest_x $nearest_y] {
      if {$gap ne "" && $gap > $widest} {
        set widest $gap
      }
    }
  }
  result channels [expr {$widest <= 12.0 && $overlapping == 0}] \
    [format "widest channel %.2f um (at most 12), %d overlaps" $widest $overlapping]
}

# routing layers
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set highest 0
set highest_name none
if {[$block getMaxRoutingLayer] > 0} {
  set highest [$block getMaxRoutingLayer]
  set highest_name "setting M$highest"
}
foreach port $signal_ports {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $highest} {
        set highest [$layer getRoutingLevel]
        set highest_name "pin [$port getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] > $highest} {
        set highest [$layer getRoutingLevel]
        set highest_name "net [$net getName] on [$layer getName]"
      }
    }
  }
}
result layers [expr {$highest > 0 && $highest <= $top_level}] "highest signal layer: $highest_name (top $top_layer)"

# output net of a buffer or inverter, else NULL
proc repeater_output {inst} {
  set inputs 0
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  expr {$inputs == 1 && ![[$inst getMaster] isBlock] && ![[$inst getMaster] isSequential] ? $output : "NULL"}
}

# the next element of a chain: a flop's SI, a slice's scan_in or a scan_out port,
# looked for through the buffers and inverters that repair puts on chain nets
proc chain_step {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets] && $i < 64} {incr i} {
    set current [lindex $nets $i]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return [list flop [[$inst findITerm QN] getNet] $inst]
      }
      if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        return [list block [[$inst findITerm "scan_out\[$index\]"] getNet] $inst]
      }
    }
    foreach port [$current getBTerms] {
      if {[regexp {^scan_out\[\d+\]$} [$port getName]]} {
        return [list end [$port getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal]} {
        set output [repeater_output [$iterm getInst]]
        if {$output ne "NULL" && $output ni $nets} {
          lappend nets $output
        }
      }
    }
  }
  return {stop ""}
}

# flops on a chain, the port it ends at, and its first and last flop or slice
proc follow_chain {net} {
  set flops 0
  set first ""
  set last ""
  while {$net ne "NULL" && $flops < 100000} {
    lassign [chain_step $net] kind next inst
    switch $kind {
      flop { incr flops }
      block {}
      end { return [list $flops $next $first $last] }
      default { return [list $flops "" $first $last] }
    }
    if {$first eq ""} {
      set first $inst
    }
    set last $inst
    set net $next
  }
  return [list $flops "" $first $last]
}

# scan chains
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
  } elseif {[regexp {^DFF(HQ|LQ)} $master]} {
    incr plain_flops
  }
}
set complete 0
set lengths {}
set chain_ends {}
foreach port [bus_bits scan_in] {
  set index [regsub {.*\[(\d+)\]$} $port {\1}]
  if {$index >= $chains} {
    continue
  }
  lassign [follow_chain [[$block findBTerm $port] getNet]] length end first last
  dict set chain_ends $index [list $first $last]
  if {$end eq "scan_out\[$index\]" && $length > 0} {
    incr complete
    lappend lengths $length
  }
}
set through 0
foreach port [bus_bits scan_in] {
  set index [regsub {.*\[(\d+)\]$} $port {\1}]
  if {$index < $chains} {
    continue
  }
  lassign [follow_chain [[$block findBTerm $port] getNet]] length end first last
  dict set chain_ends $index [list $first $last]
  if {$end eq "scan_out\[$index\]"} {
    incr through
  }
}
set expected_through [expr {[llength [bus_bits scan_in]] - $chains}]
set stitched [expr {[tcl::mathop::+ 0 {*}$lengths]}]
result scan-flops [expr {$plain_flops == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain_flops plain flops"
# the longest chain sets the shift time, so it may exceed an even share by 10% at most
set balanced [expr {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] <= 1.1 * $scan_flops / $chains}]
result scan-chains [expr {$complete == $chains && $stitched == $scan_flops && $through == $expected_through && $balanced}] \
  "$complete of $chains own chains from scan_in to scan_out holding $stitched flops\
   (lengths [expr {[llength $lengths] ? "[tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]" : "none"}]),\
   $through of $expected_through chains through slices"

# scan port delays against the clock at their end of each chain, in each mode
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set mismatched {}
set compared 0
foreach sdc $::env(SDC_FILES) {
  set mode [regsub "^${level}_" [file rootname [file tail $sdc]] {}]
  set_mode $mode
  read_sdc $sdc
  define_scene $mode -mode $mode -liberty $::env(LIB_FILES)

  # Port delays are read back from the timer, not from a path report, because
  # the functional constraints cut every path from and to the scan ports.
  close [file tempfile written .sdc]
  write_sdc $written
  set stream [open $written]
  set port_clocks {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* \[get_ports \{(scan_(?:in|out)\[\d+\])\}\]$} \
        $line -> clock port]} {
      dict set port_clocks $port $clock 1
    }
  }
  close $stream
  file delete $written

  set register_clocks {}
  foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -cells] {
      dict set register_clocks [[sta::sta_to_db_inst $cell] getName] [get_name $clock] 1
    }
  }

  dict for {index ends} $chain_ends {
    foreach port [list "scan_in\[$index\]" "scan_out\[$index\]"] inst $ends {
      set port_clock [expr {[dict exists $port_clocks $port] ? [lsort [dict keys [dict get $port_clocks $port]]] : "none"}]
      set end_clock none
      if {$inst ne "" && [dict exists $register_clocks [$inst getName]]} {
        set end_clock [lsort [dict keys [dict get $register_clocks [$inst getName]]]]
      }
      incr compared
      if {$port_clock ne $end_clock || $port_clock eq "none"} {
        lappend mismatched "$port ($mode: $port_clock, chain $end_clock)"
      }
    }
  }
}
result scan-clocks [expr {$compared > 0 && ![llength $mismatched]}] \
  "[llength $mismatched] of $compared scan port delays in [llength $::env(SDC_FILES)] modes on another clock than the flop or slice at their end of the chain [lrange $mismatched 0 3]"

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
puts "all checks passed"
exit 0
