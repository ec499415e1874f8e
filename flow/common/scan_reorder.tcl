# Once the tree is built, each chain is walked leaf by leaf: the flops of a
# leaf buffer follow one another, so that shift paths see almost no skew and
# need hold buffers only where the chain passes to the next leaf.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driven_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

# buffers left driving nothing
proc drop_dangling {block} {
  set dropped 1
  while {$dropped} {
    set dropped 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      set out [$inst findITerm Y]
      set net [$out getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        set dropped 1
      }
    }
  }
}

set chains {}
set source [open $::env(RESULTS_DIR)/scan_chains.txt]
foreach line [split [read $source] \n] {
  if {[llength $line] == 3} {
    lassign $line chain position name
    dict lappend chains $chain [list $position $name]
  }
}
close $source

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {chain entries} $chains {
  set flops [lmap entry [lsort -integer -index 0 $entries] { $block findInst [lindex $entry 1] }]
  set head [[[lindex $flops 0] findITerm SI] getNet]
  set end [[$block findInst scan_out_driver_$chain] findITerm A]

  # leaves in the order that the chain first reaches them
  set leaves {}
  foreach inst $flops {
    dict lappend leaves [[$inst findITerm CLK] getNet] $inst
  }
  set ordered {}
  set last [inst_centre [lindex $flops 0]]
  foreach {leaf members} $leaves {
    set remaining $members
    while {[llength $remaining]} {
      set best -1
      set best_distance 0
      set index 0
      foreach inst $remaining {
        lassign [inst_centre $inst] x y
        set distance [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
        if {$best < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set inst [lindex $remaining $best]
      lappend ordered $inst
      set last [inst_centre $inst]
      set remaining [lreplace $remaining $best $best]
    }
  }

  foreach inst $ordered {
    [$inst findITerm SI] disconnect
  }
  set previous $head
  set link 0
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous
    set previous [driven_net $inst]
    puts $report "$chain $link [$inst getName]"
    incr link
  }
  $end disconnect
  $end connect $previous
  puts "scan chain $chain: [llength $ordered] flops over [dict size $leaves] leaves"
}
close $report
drop_dangling $block
