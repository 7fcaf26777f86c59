# the router tool's own repair of a routed design, going on for any gain,
# since the change order's cells start far from their target
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin -all_gains -more_rounds \
  -extract_args [list -ext_model_file $rc_rules] -route_args $eco_route_options
