# laypnr's repair of a routed design: it repairs on extracted wires, reroutes and extracts again,
# and takes back a round that made things worse. Hold may use the HB delay cells here too.
unset_dont_use $::env(HOLD_CELLS)
repair_routed_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
set_dont_use $::env(HOLD_CELLS)
