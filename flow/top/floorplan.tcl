read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(RESULTS_DIR)/synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

# slices
set block [ord::get_db_block]
set named {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "nat_slice"} {
    lappend named [list [$inst getName] $inst]
  }
}
set slices [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
set slice_master [[lindex $slices 0] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set columns 4
set rows [expr {([llength $slices] + $columns - 1) / $columns}]

proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}
proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

# die and core
# slice x positions step on 0.432 um, so the slices' M5 pins land on the top's M5 tracks
# and their rows on whole sites; the pitch is rounded down so no channel exceeds 12 um
set row_height 0.27
set x_grid 0.432
set core_margin 2.16
set side_gap 4.32
set channel 12.0
# About 3,000 nets cross the band between the second and third columns, and the band offers
# about 36 usable M2, M4 and M6 tracks per um of height; above it only M7 runs, upright.
set band_height [snap_up 100.0 $row_height]
set column_pitch [snap_down [expr {$slice_width + $channel}] $x_grid]
set row_pitch [snap_down [expr {$slice_height + $channel}] $row_height]
set core_width [snap_up [expr {2 * $side_gap + ($columns - 1) * $column_pitch + $slice_width}] $x_grid]
set core_height [snap_up [expr {$band_height + ($rows - 1) * $row_pitch + $slice_height}] $row_height]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(MAKE_TRACKS)

# slice placement, south row first, west to east
set index 0
foreach inst $slices {
  set column [expr {$index % $columns}]
  set row [expr {$index / $columns}]
  set x [expr {$core_margin + $side_gap + $column * $column_pitch}]
  set y [expr {$core_margin + $band_height + $row * $row_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  incr index
}

# Rows stay in the band and in the channel between the slice rows, which holds repeaters for
# the north row's pins; the placement script keeps logic out of that channel.
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst $slices {
    set slice [$inst getBBox]
    if {[$box yMax] > [$slice yMin] && [$box yMin] < [$slice yMax]} {
      odb::dbRow_destroy $row
      break
    }
  }
}

# taps, rows kept clear of the slices
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 \
  -halo_width_y 1.08

set_routing_layers -signal M2-M7 -clock M4-M7

write_db $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
