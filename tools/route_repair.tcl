# Routed timing repair

# Repair setup, hold and limits on extracted wires
# Each round routes its changes and extracts again, and a round that loses is taken back.
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) -all_gains
