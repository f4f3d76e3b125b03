# Repair on extracted wires, with rerouting and extraction after each round;
# rounds that lose are undone
repair_routed_timing -setup_margin 0 -hold_margin $::hold_repair_margin \
  -extract_args [list -ext_model_file $::rcx_rules]
