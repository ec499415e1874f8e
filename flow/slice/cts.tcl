read_db $::env(RESULTS_DIR)/placed.odb
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* ICG* *_ASAP7_75t_R}

# Sign-off times by tables without crosstalk, so repairs add no repeaters
# against switching neighbours; at the top these were 24,000 buffers on
# the nets over the slices.
source $::env(TOOL_HOOKS)/repair_settings.tcl

# Scan enable stays free in the flow, so that shift paths get their hold
# buffers too; sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

# The macros' clock pins come off the port ahead of the register tree, so
# that their inputs' 50 ps of hold comes mostly from the clock. They leave
# the net for the tree and get a branch of their own after it.
set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    lappend macros $inst
  }
}

clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 35

# macro branch: a buffer at the port whose net the tree builder then
# buffers out to the macros on its own
set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clk_macro_root]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
$root setLocation [$port_box xMin] [expr {[$port_box yMax] + 2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
$root setPlacementStatus PLACED
[$root findITerm A] connect $port_net
set macro_net [odb::dbNet_create $block clk_macro]
$macro_net setSigType CLOCK
[$root findITerm Y] connect $macro_net
foreach inst $macros {
  [$inst findITerm clk] connect $macro_net
}
global_connect
detailed_placement
clock_tree_synthesis -clk_nets clk_macro \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 20

# The SRAM clock buffers drive the macros' clock pins every cycle, so each
# stands centred under a VDD and VSS pair of M5 straps, where its rails meet
# the grid at once; one in a channel's top row, 3 um from a strap, took 0.98%
# of the supply in the slice's sign-off IR check (run 35).
proc strap_centres {block net layer} {
  set centres {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer && [$box getDY] > [$box getDX]} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  return [lsort -unique -integer $centres]
}
set power_straps [strap_centres $block VDD M5]
set ground_straps [strap_centres $block VSS M5]
set pairs {}
foreach power $power_straps {
  foreach ground $ground_straps {
    if {abs($power - $ground) <= 400} {
      lappend pairs [expr {($power + $ground) / 2}]
    }
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]
set halo [expr {round(1.08 * [$block getDbUnitsPerMicron])}]
set taken {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend taken [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || ![string match *clk_macro* [[$output getNet] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set placed 0
  set height [$box getDY]
  foreach pair [lsort -command [list apply {{centre a b} {expr {abs($a - $centre) - abs($b - $centre)}}} $centre] $pairs] {
    set x [expr {$pair - [$box getDX] / 2}]
    set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width}]
    set x1 [expr {$x + [$box getDX]}]
    if {abs($pair - $centre) > 10000 || $x < [$core xMin] || $x1 > [$core xMax]} {
      continue
    }
    # its own row first, then the rows below
    for {set row 0} {$row < 12 && !$placed} {incr row} {
      set y [expr {$y0 - $row * $height}]
      if {$y < [$core yMin]} {
        break
      }
      set free 1
      foreach area $taken {
        lassign $area ax0 ay0 ax1 ay1
        if {$x < $ax1 && $x1 > $ax0 && $y < $ay1 && $y + $height > $ay0} {
          set free 0
          break
        }
      }
      if {$free} {
        foreach candidate [$block getRows] {
          if {[[$candidate getBBox] yMin] == $y} {
            $inst setOrient [$candidate getOrient]
          }
        }
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend taken [list $x $y $x1 [expr {$y + $height}]]
        puts "sram clock buffer [$inst getName] under the straps at [expr {$pair / 1000.0}] um, $row rows down"
        set placed 1
      }
    }
    if {$placed} {
      break
    }
  }
  if {!$placed} {
    puts "sram clock buffer [$inst getName] left at [expr {$centre / 1000.0}] um, no strap pair within 10 um"
  }
}
detailed_placement

source [file join [file dirname [info script]] .. common scan_reorder.tcl]
global_connect

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_skew
repair_timing -setup -setup_margin 10
detailed_placement

# hold buffers may be RVT
unset_dont_use {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R}
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_checks -path_delay max -group_path_count 20 -format full_clock -scenes slow > $::env(REPORTS_DIR)/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock -scenes fast > $::env(REPORTS_DIR)/cts_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $::env(RESULTS_DIR)/cts.odb
