set top_dir $::env(TOP_SIGNOFF)
set slice_dir $::env(SLICE_SIGNOFF)
set out_dir $::env(OUT_DIR)
set limit_pct 1.0
set volts 0.7
source [file join [file dirname [file normalize [info script]]] level_checks.tcl]

proc lines_of {path} {
  set stream [open [needed $path]]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  return $lines
}

read_db [needed $::env(ODB)]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# sheet resistances from the platform's layer RC (ohms a micron at minimum
# width); M8 and M9, which the platform leaves out, take M7's
set per_micron {}
set per_cut {}
foreach line [lines_of $::env(SET_RC_TCL)] {
  if {[regexp {set_layer_rc\s+-layer\s+(M\d)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    dict set per_micron $layer $kilohms
  }
  if {[regexp {set_layer_rc\s+-via\s+(V\d)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    dict set per_cut $layer $kilohms
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8} {
  if {![dict exists $per_micron $layer] && ![dict exists $per_cut $layer]} {
    give_up read "no resistance for $layer in $::env(SET_RC_TCL)"
  }
}
dict set per_cut V9 [dict get $per_cut V8]
set sheet {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set width [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]]
  dict set sheet $layer [expr {1000.0 * [dict get $per_micron $layer] * $width}]
}
dict set sheet M8 [dict get $sheet M7]
dict set sheet M9 [dict get $sheet M7]
dict for {layer ohms} $sheet {
  [$tech findLayer $layer] setResistance $ohms
}
dict for {layer kilohms} $per_cut {
  [$tech findLayer $layer] setResistance [expr {1000.0 * $kilohms}]
}
puts [format "INFO sheet              M7 %.3f, M8 and M9 %.3f ohm a square" [dict get $sheet M7] [dict get $sheet M9]]

# each slice copy draws the power of the slice's own sign-off run
set report [join [lines_of $slice_dir/report.json] \n]
if {![regexp {"power_mw":\s*([0-9.eE+-]+)} $report -> slice_mw]} {
  give_up read "no power_mw in $slice_dir/report.json"
}

# every other instance draws its power from the top's sign-off run
set missing 0
set top_watts 0.0
foreach line [lrange [lines_of $top_dir/power/instances.tsv] 1 end] {
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    give_up read "unread line in instances.tsv: $line"
  }
  set inst [$block findInst [lindex $fields 0]]
  if {$inst eq "NULL"} {
    incr missing
    continue
  }
  set watts [lindex $fields 5]
  if {[[$inst getMaster] getName] eq "nat_slice"} {
    set watts [expr {$slice_mw * 1e-3}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set top_watts [expr {$top_watts + $watts}]
}
if {$missing} {
  give_up read "$missing instances of instances.tsv are not in $::env(ODB)"
}
puts [format "INFO power              %.1f mW, %.1f mW in each slice" [expr {1e3 * $top_watts}] $slice_mw]

set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
file mkdir $out_dir/ir
foreach net {VDD VSS} {
  set rail [expr {$net eq "VDD" ? $volts : 0}]

  # the bump list of the grid: 1.6 um squares on the M9 straps under each pad
  set sources $out_dir/$net.vsrc
  set stream [open $sources w]
  set count 0
  foreach line [lrange [lines_of $::env(BUMPS)] 1 end] {
    lassign [split $line ,] name site_x site_y x y
    if {$name eq $net} {
      puts $stream "$x, $y, 1.6, $rail"
      incr count
    }
  }
  close $stream
  if {!$count} {
    give_up read "no source of $net in $::env(BUMPS)"
  }

  set voltages $out_dir/ir/$net.voltage.csv
  file delete $voltages
  analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages

  set worst 0.0
  set where ""
  set slices {}
  foreach line [lrange [lines_of $voltages] 1 end] {
    set fields [split $line ,]
    set drop [expr {abs([lindex $fields end] - $rail)}]
    if {$drop > $worst} {
      set worst $drop
      set where [lindex $fields 0]
    }
    if {[string match "*u_slice" [lindex $fields 0]]} {
      lappend slices $drop
    }
  }
  if {[llength $slices] == 0} {
    give_up read "no slice in $voltages"
  }
  set pct [expr {100.0 * $worst / $volts}]
  result drop/$net [expr {$pct <= $limit_pct}] \
    [format "%.3f%% (%.2f mV) at %s from %d sources, at most %g%%; slices %.2f mV at worst" \
      $pct [expr {1e3 * $worst}] $where $count $limit_pct [expr {1e3 * [tcl::mathfunc::max {*}$slices]}]]
}

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
puts "all grid drop checks passed"
