# cell kinds by name prefix, which scripts/power_groups.py reads too
set cell_kinds_file [open [file join [file dirname [info script]] cell_kinds.txt]]
set cell_kinds [split [string trim [read $cell_kinds_file]] \n]
close $cell_kinds_file

proc cell_kind {master} {
  foreach line $::cell_kinds {
    foreach prefix [lrange $line 1 end] {
      if {[string match $prefix* $master]} {
        return [lindex $line 0]
      }
    }
  }
  return other
}

# The clock port at the root of a clock net, through clock gates (CLK) and
# buffers (A), or "" where a net has no driver. With stop gate the walk
# takes A pins only and ends at the first clock gate, giving its name, or
# "port" where there is none.
proc clock_source {net {stop port}} {
  set gated [expr {$stop eq "gate"}]
  set pins [expr {$gated ? "A" : "CLK A"}]
  while {$gated || ![llength [$net getBTerms]]} {
    set step ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {$gated && [cell_kind [[$inst getMaster] getName]] eq "gate"} {
        set step [list gate [$inst getName]]
        continue
      }
      foreach pin $pins {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set step [list net [$input getNet]]
          break
        }
      }
    }
    lassign $step kind next
    if {$kind eq "gate"} {
      return $next
    }
    if {$kind eq ""} {
      return [expr {$gated ? "port" : ""}]
    }
    set net $next
  }
  [lindex [$net getBTerms] 0] getName
}
