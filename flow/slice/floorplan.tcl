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

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell and macro area, with the scan flops that come in after the floorplan
set cell_area 0.0
set macro_area 0.0
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set scan_extra [expr {double([$scan_master getWidth] * [$scan_master getHeight]) / $dbu / $dbu}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth] * [$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFFHQN* [$master getName]]} {
      set cell_area [expr {$cell_area + $scan_extra - $area}]
    }
  }
}

# every macro input needs hold time, which about two buffers give once the
# macro clocks are taken early
set hold_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set hold_area [expr {2.0 * [$hold_buffer getWidth] * [$hold_buffer getHeight] / $dbu / $dbu}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      set cell_area [expr {$cell_area + $hold_area}]
    }
  }
}

# taps, repair buffers and the clock tree add about 15%, which the
# utilization target counts
set growth 1.15
set utilization 0.62
set aspect 1.6
set core_area [expr {($cell_area * $growth + $macro_area) / $utilization}]
set core_height [expr {sqrt($core_area / $aspect)}]
set core_width [expr {$core_height * $aspect}]

# macros by master, in name order
proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set tall [macros_of $block fakeram_256x128]
set short [macros_of $block fakeram_256x64]
set tall_master [$db findMaster fakeram_256x128]
set short_master [$db findMaster fakeram_256x64]
set macro_width [expr {double([$tall_master getWidth]) / $dbu}]
set macro_height [expr {double([$tall_master getHeight]) / $dbu}]
set short_height [expr {double([$short_master getHeight]) / $dbu}]

# ten columns in five facing pairs, the pins of the MY and R0 columns opening
# into the channel between them. The channel takes the width that the outline
# leaves, and below 7 um the outline grows instead.
set pairs 5
set least_channel 7.0
set grid 0.432
set least_width [expr {$pairs * (2 * ($macro_width + $grid) + $least_channel)}]
if {$core_width < $least_width} {
  set core_width $least_width
  set core_height [expr {$core_width / $aspect}]
}

# core on the row grid, an even number of rows, and a margin of two rows
set site_width 0.054
set row_height 0.27
set margin 0.54
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {2 * ceil($core_height / $row_height / 2) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t
source $::env(MAKE_TRACKS)

puts [format "floorplan: core %.3f x %.3f um, cells %.1f um2 (scan and hold), macros %.1f um2, planned utilization %.1f%%" \
  $core_width $core_height $cell_area $macro_area \
  [expr {100 * ($cell_area * $growth + $macro_area) / ($core_width * $core_height)}]]

# macro origins on a 0.432 um grid, which holds the sites and the M3, M4 and
# M5 tracks, so that every macro pin lies on an M4 track
set core_top [expr {$margin + $core_height}]
set row_y [expr {floor(($core_top - $macro_height) / $grid) * $grid}]

# the 256x64 pair in the middle, the 256x128 macros paired in name order
set columns {}
set next 0
foreach pair {0 1 2 3 4} {
  if {$pair == 2} {
    lappend columns [list MY [lrange $short 0 1]] [list R0 [lrange $short 2 3]]
  } else {
    lappend columns [list MY [lrange $tall $next $next]] [list R0 [lrange $tall $next+1 $next+1]]
    incr next 2
  }
}

# The 256x64 macros have their write enable 0.9 um below the top edge, too
# close to the macro above for the router, so a stack is opened by four grid
# steps at the bottom.
set stack_gap [expr {4 * $grid}]

# each pair fills a fifth of the core, its macros back to back with the next
set pair_width [expr {$core_width / $pairs}]
set column 0
foreach entry $columns {
  lassign $entry orient names
  set pair [expr {$column / 2}]
  if {$orient eq "MY"} {
    set x [expr {ceil(($margin + $pair * $pair_width) / $grid) * $grid}]
  } else {
    set x [expr {floor(($margin + ($pair + 1) * $pair_width - $macro_width) / $grid) * $grid}]
  }
  set y $row_y
  if {[llength $names] > 1} {
    set y [expr {$row_y - $stack_gap}]
  }
  foreach name $names {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
    set y [expr {$y + $short_height + $stack_gap}]
  }
  incr column
}

# Taps stand 50 um apart in every row, so that no cell is over 25 um from one
# against the kit's 30 um. Rows are cut around the macros.
tapcell \
  -distance 50 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 \
  -halo_width_y 1.08

set_routing_layers -signal M2-M6 -clock M4-M6

write_db $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
