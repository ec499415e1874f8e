# extraction rules for the estimates of routed wires
set_extraction_rules_file $::env(RCX_RULES)
