# What the project's own checks in OpenROAD and OpenSTA share: a line for each
# result, the failures counted in ::failures, and a stop that fails on what
# cannot be read.
set failures 0

proc result {name passed detail} {
  puts [format "%-4s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc give_up {name detail} {
  result $name 0 $detail
  puts "$::failures checks failed"
  exit 1
}

proc needed {path} {
  if {![file readable $path]} {
    give_up read "missing $path"
  }
  return $path
}

# sign-off keeps its own copies of the sequential libraries, in which a clock
# gate with its enable held still passes the clock; read those where they
# exist, or gated registers lose their arrivals
proc library {signoff_dir path} {
  set copy [file join $signoff_dir liberty [string trimleft $path /]]
  if {[file readable $copy]} {
    return $copy
  }
  needed $path
}

# the timer reads a divider other than / wrongly without OpenSTA's own commands
proc check_divider {spef} {
  set stream [open $spef]
  set divider ""
  while {[gets $stream line] >= 0 && $divider eq ""} {
    regexp {^\*DIVIDER\s+(\S+)} $line -> divider
  }
  close $stream
  if {$divider ne "/"} {
    give_up read "$spef has divider '$divider', only / is read"
  }
}
