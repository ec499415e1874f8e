# Capacitance that each part of the top's clock network drives, from a
# database after the tree stage with placement parasitics (clock wires on
# M5): the nets of the buffers above the gates by their loads (gates,
# registers, buffers, slices), those of the buffers below the gates, and the
# gates' own outputs. DB the database, LEVELS the table of
# scripts/clock_levels.tcl for it, LIB_FILES the slow corner's libraries,
# SDC_FILE the constraints. Diagnosis of runs 26 to 28; no make target.
source [file join [file dirname [info script]] .. flow common clock_walk.tcl]
read_db $::env(DB)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]

set sums [dict create]
proc add {part cap} {
  global sums
  lassign [expr {[dict exists $sums $part] ? [dict get $sums $part] : {0 0.0}}] nets total
  dict set sums $part [list [incr nets] [expr {$total + $cap}]]
}
set levels [open $::env(LEVELS)]
while {[gets $levels line] >= 0} {
  lassign [split $line \t] name kind level depth master
  if {$kind eq "sink"} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set net [[$inst findITerm [expr {$kind eq "gate" ? "GCLK" : "Y"}]] getNet]
  set cap [get_property [get_nets [$net getName]] capacitance]
  if {$kind eq "gate"} {
    add "gate outputs" $cap
    continue
  }
  if {$level eq "below"} {
    add "buffers below the gates" $cap
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    switch [cell_kind [[[$iterm getInst] getMaster] getName]] {
      gate { lappend loads gates }
      slice { lappend loads slices }
      buffer { lappend loads buffers }
      default { lappend loads registers }
    }
  }
  foreach kind {gates registers slices buffers} {
    if {$kind in $loads} {
      add "buffers above the gates, driving $kind" $cap
      break
    }
  }
}
close $levels
foreach part [lsort [dict keys $sums]] {
  lassign [dict get $sums $part] nets total
  puts [format "%-48s %5d nets %9.1f fF" $part $nets $total]
}
