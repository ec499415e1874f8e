# Once the tree is built, each chain is walked leaf by leaf: the flops of a
# leaf buffer follow one another, so that shift paths see almost no skew and
# need hold buffers only where the chain passes to the next leaf. With
# scan_order_by_gate set, the leaves are also taken clock gate by clock gate.
# A link between the subtrees of two gates is clocked through two uncommon
# paths from above both gates and needs hold buffers in both modes, so those
# links are kept few.
if {![info exists ::scan_order_by_gate]} {
  set ::scan_order_by_gate 0
}
source [file join [file dirname [info script]] clock_walk.tcl]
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
      if {[cell_kind [[$inst getMaster] getName]] ne "buffer"} continue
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

set heads {}
dict for {chain entries} $chains {
  set first [$block findInst [lindex [lsort -integer -index 0 $entries] 0 1]]
  dict set heads $chain [[$first findITerm SI] getNet]
}

# With scan_order_by_gate, the chains of one clock share out their flops
# again, gate by gate along a path through the gates' centres, and each
# chain keeps its length, so that its parity and its scan ports stay as
# stitched. Each gate's flops then sit in one chain, or two where a chain
# ends.
if {$::scan_order_by_gate} {
  set domains {}
  dict for {chain entries} $chains {
    set first [$block findInst [lindex $entries 0 1]]
    dict lappend domains [clock_source [[$first findITerm CLK] getNet]] $chain
  }
  set shared {}
  dict for {root members} $domains {
    set flops_of {}
    set sizes {}
    foreach chain [lsort -integer $members] {
      set entries [lsort -integer -index 0 [dict get $chains $chain]]
      lappend sizes [llength $entries]
      foreach entry $entries {
        set inst [$block findInst [lindex $entry 1]]
        dict lappend flops_of [clock_source [[$inst findITerm CLK] getNet] gate] $inst
      }
    }

    set centres {}
    dict for {gate insts} $flops_of {
      set x_sum 0
      set y_sum 0
      foreach inst $insts {
        lassign [inst_centre $inst] x y
        incr x_sum $x
        incr y_sum $y
      }
      dict set centres $gate [list [expr {$x_sum / [llength $insts]}] [expr {$y_sum / [llength $insts]}]]
    }

    # from the westmost gate, each time to the nearest gate left
    set left [dict keys $centres]
    set gate [lindex [lsort -integer -index 1 [lmap name $left { list $name [lindex [dict get $centres $name] 0] }]] 0 0]
    set tour {}
    while {[llength $left]} {
      lappend tour $gate
      set left [lsearch -all -inline -not -exact $left $gate]
      lassign [dict get $centres $gate] x y
      set best ""
      set best_distance 0
      foreach name $left {
        lassign [dict get $centres $name] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $name
          set best_distance $distance
        }
      }
      set gate $best
    }

    set pool {}
    foreach gate $tour {
      lappend pool {*}[dict get $flops_of $gate]
    }
    set position 0
    foreach chain [lsort -integer $members] size $sizes {
      set link 0
      foreach inst [lrange $pool $position [expr {$position + $size - 1}]] {
        dict lappend shared $chain [list $link [$inst getName]]
        incr link
      }
      incr position $size
    }
    puts "scan chains [lsort -integer $members] of $root: [llength $tour] clock gates"
  }
  set chains $shared
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {chain entries} $chains {
  set flops [lmap entry [lsort -integer -index 0 $entries] { $block findInst [lindex $entry 1] }]
  set head [dict get $heads $chain]
  set end [[$block findInst scan_out_driver_$chain] findITerm A]

  # gates, and leaves under each gate, in the order that the chain first
  # reaches them
  set leaves {}
  foreach inst $flops {
    dict lappend leaves [[$inst findITerm CLK] getNet] $inst
  }
  set gates {}
  foreach leaf [dict keys $leaves] {
    dict lappend gates [expr {$::scan_order_by_gate ? [clock_source $leaf gate] : "any"}] $leaf
  }
  set grouped {}
  foreach {gate gate_leaves} $gates {
    foreach leaf $gate_leaves {
      lappend grouped $leaf [dict get $leaves $leaf]
    }
  }
  set ordered {}
  set last [inst_centre [lindex $flops 0]]
  foreach {leaf members} $grouped {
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

  # a shared-out chain's output buffer follows its last flop
  if {$::scan_order_by_gate} {
    set driver [$end getInst]
    set last_box [[lindex $ordered end] getBBox]
    $driver setLocation [$last_box xMin] [$last_box yMin]
  }
  puts "scan chain $chain: [llength $ordered] flops over [dict size $leaves] leaves under [dict size $gates] clock gates"
}
close $report
drop_dangling $block
