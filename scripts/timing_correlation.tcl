set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set timing_dir $::env(SIGNOFF_DIR)/timing/func
set endpoint_count 100

# Sign-off's slacks come first, so that a run without them stops before the
# long steps and exits non-zero.
proc signoff_slacks {file side} {
  if {![file readable $file]} {
    puts "Error: no sign-off timing at $file"
    exit 1
  }
  set stream [open $file]
  set slacks {}
  set worst ""
  set ended 0
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      slack {
        if {[lindex $fields 1] ne $side} continue
        set pin [lindex $fields 5]
        set slack [expr {[lindex $fields 4] * 1000.0}]
        if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
          dict set slacks $pin $slack
        }
      }
      worst {
        if {[lindex $fields 1] eq $side} {
          set worst [expr {[lindex $fields 2] * 1000.0}]
        }
      }
      end {
        set ended 1
      }
    }
  }
  close $stream
  if {!$ended || [dict size $slacks] == 0 || $worst eq ""} {
    puts "Error: $file holds no complete $side slacks"
    exit 1
  }
  return [list $worst $slacks]
}

set checks {
  setup_slow max slow SS
  hold_fast min fast FF
  hold_slow min slow SS
  setup_fast max fast FF
}
set reference {}
foreach {name side scene corner} $checks {
  dict set reference $name [signoff_slacks $timing_dir/$corner/sta.tsv $side]
}

# the route stage's session
read_db $::env(DB)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The route stage frees scan_en and the scan ports' hold exceptions, which
# sign-off's functional mode holds. SCAN_FREE=1 times as the stage does.
if {[info exists ::env(SCAN_FREE)] && $::env(SCAN_FREE)} {
  unset_case_analysis [get_ports scan_en]
  unset_path_exceptions -hold -from [get_ports scan_in*]
  unset_path_exceptions -hold -to [get_ports scan_out*]
}
source $::env(SET_RC_TCL)
source $::env(TOOL_HOOKS)/extraction_rules.tcl
source $::env(TOOL_HOOKS)/signoff_timing.tcl

# whether this is the layout that sign-off exported, comment lines aside
write_def $out_dir/routed.def
set layout "not compared"
if {[file exists $::env(SIGNOFF_DIR)/layout/final.def]} {
  set ours [lindex [exec grep -v {^#} $out_dir/routed.def | md5sum] 0]
  set theirs [lindex [exec grep -v {^#} $::env(SIGNOFF_DIR)/layout/final.def | md5sum] 0]
  set layout [expr {$ours eq $theirs ? "same DEF as sign-off's" : "DEF differs from sign-off's"}]
}

# parasitics: sign-off's extraction, or the router's own (EXTRACTION=tool)
set extraction signoff
if {[info exists ::env(EXTRACTION)] && $::env(EXTRACTION) ne ""} {
  set extraction $::env(EXTRACTION)
}
if {$extraction eq "tool"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $out_dir/tool.spef
  write_spef $spef
} else {
  set spef $out_dir/signoff_rules.spef
  source flow/common/signoff_extraction.tcl
  if {[catch {signoff_extraction $out_dir/routed.def $spef $out_dir/extraction.log} message]} {
    puts "Error: $message"
    exit 1
  }
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# worst endpoints, flow against sign-off
set summary [open $out_dir/summary.txt w]
puts $summary "layout: $layout; parasitics: $extraction extraction"
puts "layout: $layout; parasitics: $extraction extraction"
foreach {name side scene corner} $checks {
  lassign [dict get $reference $name] signoff_worst signoff
  set flow {}
  foreach end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 10000000] {
    set pin [get_full_name [$end pin]]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $flow $pin] || $slack < [dict get $flow $pin]} {
      dict set flow $pin $slack
    }
  }
  set ranked [lsort -real -stride 2 -index 1 $signoff]
  set table [open $out_dir/$name.tsv w]
  puts $table "endpoint\tsignoff_ps\tflow_ps\tdifference_ps"
  set total 0.0
  set largest 0.0
  set matched 0
  set missing 0
  foreach {pin slack} [lrange $ranked 0 [expr {2 * $endpoint_count - 1}]] {
    if {![dict exists $flow $pin]} {
      puts $table [format "%s\t%.2f\t-\t-" $pin $slack]
      incr missing
      continue
    }
    set difference [expr {[dict get $flow $pin] - $slack}]
    puts $table [format "%s\t%.2f\t%.2f\t%+.2f" $pin $slack [dict get $flow $pin] $difference]
    set total [expr {$total + abs($difference)}]
    set largest [expr {max($largest, abs($difference))}]
    incr matched
  }
  close $table
  set flow_worst [tcl::mathfunc::min {*}[dict values $flow]]
  set line [format "%-10s worst %d endpoints: max |difference| %.2f ps, mean |difference| %.2f ps, %d not timed; worst slack flow %.2f ps, sign-off %.2f ps" \
    $name $endpoint_count $largest [expr {$matched ? $total / $matched : 0.0}] $missing $flow_worst $signoff_worst]
  puts $summary $line
  puts $line
}
close $summary
