# The router's own repair on extracted wires: it repairs, routes and extracts again in rounds, and takes
# back a round that loses.
repair_routed_timing -rounds 4 -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] -hold_args [list -hold_missed_only] \
  -route_args [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer]
