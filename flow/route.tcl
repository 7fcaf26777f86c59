set stage_corners {SS FF}
set ::clock_tree_built 1
source flow/load.tcl

set_routing_layers -signal $route_layers -clock $cts_layers
lassign [split $route_layers -] bottom top
detailed_route -output_drc $::results/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
  -droute_end_iter $route_iterations -verbose 1

# fill every row gap, as the rule deck wants, and tie the new cells to the supplies
filler_placement $fill_cells
global_connect
check_placement

save_stage
