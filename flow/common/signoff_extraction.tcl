# Sign-off's extraction of a routed layout: OpenROAD's extractor in a session
# of its own, on the layout's DEF, with the platform's rules and its cut
# resistances, which the technology LEF lacks. One file serves both corners.
proc signoff_extraction {def spef log} {
  set commands {}
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    lappend commands "read_lef $lef"
  }
  lappend commands "read_def $def"
  set stream [open $::env(SET_RC_TCL)]
  set rc [read $stream]
  close $stream
  foreach {line layer kohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $rc] {
    lappend commands "\[\[ord::get_db_tech\] findLayer $layer\] setResistance [expr {$kohms * 1000.0}]"
  }
  lappend commands "define_process_corner -ext_model_index 0 X"
  lappend commands "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  lappend commands "write_spef $spef"
  file delete $spef
  exec openroad -no_splash -exit << [join $commands \n] > $log 2>@1
  if {![file exists $spef]} {
    error "the extraction wrote no parasitics, see $log"
  }
}

# The same extraction of the layout in this session, under NAME in the
# results folder, read at both corners.
proc signoff_parasitics {name} {
  set def $::env(RESULTS_DIR)/$name.def
  write_def $def
  signoff_extraction $def $::env(RESULTS_DIR)/$name.spef $::env(REPORTS_DIR)/${name}_extraction.log
  file delete $def
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}
