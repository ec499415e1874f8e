read_db $::env(RESULTS_DIR)/final.odb
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# the top gives the slice its own drivers, so the views must not carry the
# slow library's driving cell
set source [open $::env(SDC_FILE)]
set sdc [open $::env(RESULTS_DIR)/abstract_$::env(CORNER).sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $sdc $line
  }
}
close $source
close $sdc
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/abstract_$::env(CORNER).sdc
read_spef $::env(RESULTS_DIR)/final.spef
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(CORNER) $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(CORNER).lib

if {$::env(CORNER) eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
