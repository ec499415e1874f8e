# a placed slice with two south pins swapped and one macro turned, which the
# floorplan check must reject
read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]

set first [$block findBTerm req_valid]
set second [$block findBTerm req_ready]
set first_pin [lindex [$first getBPins] 0]
set second_pin [lindex [$second getBPins] 0]
set first_box [lindex [$first_pin getBoxes] 0]
set second_box [lindex [$second_pin getBoxes] 0]
set first_layer [$first_box getTechLayer]
set second_layer [$second_box getTechLayer]
set first_rect [list [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
set second_rect [list [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
odb::dbBox_destroy $first_box
odb::dbBox_destroy $second_box
odb::dbBox_create $first_pin $second_layer {*}$second_rect
odb::dbBox_create $second_pin $first_layer {*}$first_rect

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    break
  }
}

write_db $::env(CHECK_DESIGN)
