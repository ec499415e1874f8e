source [file join [file dirname [info script]] clock_walk.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

proc pin_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# serpentine through a group, in bands of rows, west to east and back
proc serpentine {flops band upward} {
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set row [expr {$upward ? $y / $band : -($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set order [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  lmap entry $order { lindex $entry 2 }
}

# the tie cells and buffers that held a scan output low
proc drop_unloaded {net} {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} return
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      drop_unloaded $input
    }
  }
  odb::dbNet_destroy $net
}

# a chain for each scan input that drives nothing yet
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend chains $index
  }
}
set chains [lsort -integer $chains]

# scan flops still open at their scan input, grouped by the clock port
# behind them, west to east within a group
set groups {}
set ports {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    set clock [[$inst findITerm CLK] getNet]
    if {![dict exists $ports $clock]} {
      dict set ports $clock [clock_source $clock]
    }
    dict lappend groups [dict get $ports $clock] [list [lindex [centre $inst] 0] $inst]
  }
}

# each clock gets chains of its own in proportion to its flops, at least one,
# so that no chain crosses between clocks. The largest group takes what is left.
# Clocks go in name order, so at the top cfg_clk takes scan_in[0], which its
# constraints time against cfg_clk.
set count [llength $chains]
set clocks [lsort [dict keys $groups]]
set total 0
foreach clock $clocks {
  incr total [llength [dict get $groups $clock]]
}
set shares {}
set given 0
set largest ""
foreach clock $clocks {
  set members [dict get $groups $clock]
  set share [expr {max(1, int(round(double($count) * [llength $members] / $total)))}]
  dict set shares $clock $share
  incr given $share
  if {$largest eq "" || [llength $members] > [llength [dict get $groups $largest]]} {
    set largest $clock
  }
}
dict set shares $largest [expr {[dict get $shares $largest] + $count - $given}]

# strips of equal size within each clock, in chain order
set strips {}
foreach clock $clocks {
  set members [lsort -integer -index 0 [dict get $groups $clock]]
  set share [dict get $shares $clock]
  set position 0
  for {set part 0} {$part < $share} {incr part} {
    set size [expr {([llength $members] - $position) / ($share - $part)}]
    lappend strips [lmap entry [lrange $members $position [expr {$position + $size - 1}]] { lindex $entry 1 }]
    incr position $size
  }
}

# each chain takes one strip, up its west half and down its east half, so
# that it starts and ends near the south edge
set dbu [$block getDbUnitsPerMicron]
set band [expr {5 * $dbu}]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach chain $chains strip $strips {
  set size [llength $strip]
  set half [expr {$size / 2}]
  set ordered [serpentine [lrange $strip 0 [expr {$half - 1}]] $band 1]
  lappend ordered {*}[serpentine [lrange $strip $half end] $band 0]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set link 0
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous
    set previous [pin_net $block [$inst findITerm QN] "scan_chain${chain}_$link"]
    puts $report "$chain $link [$inst getName]"
    incr link
  }

  # SDFH has only QN, so every stage inverts. An odd chain ends in an
  # inverter so that each scan output gives its scan input back.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    drop_unloaded $tied
  }
  set master [expr {$size % 2 ? "INVx2_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
  set driver [odb::dbInst_create $block [$db findMaster $master] "scan_out_driver_$chain"]
  set out [odb::dbNet_create $block "scan_out_net_$chain"]
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $out
  $scan_out connect $out
  set last [lindex $ordered end]
  $driver setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
  $driver setPlacementStatus PLACED
  puts "scan chain $chain: $size flops, ends in $master"
}
close $report
