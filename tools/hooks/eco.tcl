# the router tool's own repair of a routed design
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
  -extract_args [list -ext_model_file $rc_rules] -route_args $eco_route_options
