# Lists every cell of the top's clock networks with its place against the
# clock gates: a buffer or inverter 'above' runs every cycle, one 'below' a
# gate only when the gate's enable is on. Reads the database in DB and
# writes one row a cell to OUT: name, kind (buffer, gate, sink), level
# (above, below), depth from the port, cell.
source [file join [file dirname [info script]] .. flow common clock_walk.tcl]
read_db $::env(DB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]

proc walk {net level depth} {
  global out seen
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[info exists seen($name)]} {
      continue
    }
    set seen($name) 1
    set master [[$inst getMaster] getName]
    set kind [cell_kind $master]
    if {$kind eq "gate"} {
      puts $out "$name\tgate\t$level\t$depth\t$master"
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        walk $gated below [expr {$depth + 1}]
      }
    } elseif {$kind eq "buffer"} {
      puts $out "$name\tbuffer\t$level\t$depth\t$master"
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          walk [$output getNet] $level [expr {$depth + 1}]
        }
      }
    } else {
      puts $out "$name\tsink\t$level\t$depth\t$master"
    }
  }
}

foreach port $::env(CLOCK_PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no clock port $port"
  }
  walk [$bterm getNet] above 0
}
close $out
