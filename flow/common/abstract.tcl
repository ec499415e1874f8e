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
set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(CORNER).lib
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(CORNER) $view

# The hand-off copy gives the cell the block's footprint as its area, so that
# a chip floorplan that reads it counts the whole block. The flow's own view
# keeps the standard-cell area, because the top's synthesis reads it for its
# layout estimate and the released top was built from that.
set die [[ord::get_db_block] getDieArea]
set microns [[ord::get_db_block] getDbUnitsPerMicron]
set footprint [format %.3f [expr {double([$die dx]) * [$die dy] / $microns / $microns}]]
set stream [open $view]
set text [read $stream]
close $stream
if {![regsub -line {^(\s*area\s*:\s*)[0-9.]+;} $text "\\1$footprint;" text]} {
  error "no area in $view"
}
set stream [open $::env(RESULTS_DIR)/handoff_$::env(CORNER).lib w]
puts -nonewline $stream $text
close $stream

if {$::env(CORNER) eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
