# opens, dangling wires and unconnected pins of the routed design
set ::faults [check_wiring]
