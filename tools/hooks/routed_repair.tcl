# setup and hold repair on extracted wires, margins from the route stage
repair_routed_timing -extract_args "-ext_model_file $::env(RCX_RULES)" \
  -setup_margin $::setup_margin -hold_margin $::hold_margin
