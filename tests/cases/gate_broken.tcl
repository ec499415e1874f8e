# a routed slice with one open net, which the routed gate must reject
read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]

# the first routed net of the request stream loses its wire
set net [$block findNet {req_data[0]}]
odb::dbWire_destroy [$net getWire]

write_db $::env(CHECK_DESIGN)
