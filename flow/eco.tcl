set stage_corners {SS FF}
set ::clock_tree_built 1
source flow/load.tcl

# The last misses are repaired on the extracted wires of the routed design,
# in rounds that route the touched nets again and are taken back where they
# lose. The router's report is written anew by each round's routing.
remove_fillers
set_routing_layers -signal $route_layers -clock $cts_layers
lassign [split $route_layers -] bottom top
set eco_route_options [list -output_drc $::results/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
  -droute_end_iter $route_iterations]
unset_dont_use $hold_cells
source tools/hooks/eco.tcl
set_dont_use $hold_cells

filler_placement $fill_cells
global_connect
check_placement

extract_parasitics -ext_model_file $rc_rules
read_constraints
report_stage eco
save_stage
