read_db $::env(RESULTS_DIR)/floorplan.odb
set block [ord::get_db_block]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the platform gives M8 and M9 no resistance, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# band grid, rails to M7
# M6 straps are kept sparse because the band's horizontal tracks carry the crossbar
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 5.4 -offset 2.0

# mesh, 1.6 um straps 5.2 um apart for each net
# 31% of M8 and of M9 for each net gives about 1.1 ohm a square
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 5.2 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 5.2 -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# cuts at the default pitch break the via spacing rules above M6
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices, M7 down to their M6 strap pins. Their signal pins stand on M5 at
# the south edge, so the band's M5 straps stop a micron short of every slice
# to leave the router room at the pins (end-of-line rules).
define_pdn_grid -macro -name slice -cells nat_slice -voltage_domains CORE -halo 1.08
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# bump sites, 50 um apart and alternating VDD and VSS
# Each site feeds its net at three points along every M9 strap of that net under its 16 um
# pad. Points at the pad's centre alone read about a third more drop at the slices.
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set bump_pitch 50.0
set pad 16.0
set columns [expr {int(($die_width - $pad) / $bump_pitch) + 1}]
set rows [expr {int(($die_height - $pad) / $bump_pitch) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        dict lappend straps $net_name [expr {([$wire xMin] + [$wire xMax]) / 2}]
      }
    }
  }
}

set bumps [open $::env(RESULTS_DIR)/bumps.csv w]
puts $bumps "net,site_x,site_y,x,y"
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {$first_x + $column * $bump_pitch}]
    set y [expr {$first_y + $row * $bump_pitch}]
    foreach center [lsort -unique -integer [dict get $straps $net_name]] {
      set strap_x [ord::dbu_to_microns $center]
      if {abs($strap_x - $x) <= $pad / 2} {
        foreach offset {-6.0 0.0 6.0} {
          puts $bumps [format "%s,%.3f,%.3f,%.3f,%.3f" $net_name $x $y $strap_x [expr {$y + $offset}]]
        }
      }
    }
  }
}
close $bumps

write_db $::env(RESULTS_DIR)/pdn.odb
write_def $::env(RESULTS_DIR)/pdn.def
