# requests sit on the west half and results on the east half of the south edge,
# because descriptors enter the band from the west and verdicts leave it to the east
set slice_pin_layer M5

proc slice_bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "${name}\[$i\]"
  }
  return $bits
}

set slice_pin_order {}

# request stream
lappend slice_pin_order req_valid req_ready
lappend slice_pin_order {*}[slice_bus req_data 240]

# shared state, sampled next to the request register
lappend slice_pin_order {*}[slice_bus time_now 16]
lappend slice_pin_order {*}[slice_bus cfg_timeout_est 16]
lappend slice_pin_order {*}[slice_bus cfg_timeout_trans 16]
lappend slice_pin_order rst_n

# test and clock, near the middle of the edge
lappend slice_pin_order scan_en test_mode
lappend slice_pin_order {*}[slice_bus scan_in 4]
lappend slice_pin_order clk
lappend slice_pin_order {*}[slice_bus scan_out 4]

# counter read-out
lappend slice_pin_order {*}[slice_bus cnt_select 3]
lappend slice_pin_order {*}[slice_bus cnt_data 32]

# result stream
lappend slice_pin_order recirc_credit res_valid
lappend slice_pin_order {*}[slice_bus res_data 231]
