set stage_corners {SS FF}
set ::clock_tree_built 1
source flow/load.tcl

set_routing_layers -signal $route_layers -clock $cts_layers
set_global_routing_layer_adjustment $route_layers $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::results/grt_congestion.rpt

# repair on the global routes, then the touched nets again
estimate_parasitics -global_routing
read_constraints
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin {*}$place_repair_options
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $route_hold_margin
set_dont_use $hold_cells
# Hold cells are weak: one of the buffer manager drove 16 fF with a slew of
# 368 ps at SS, over the limit of 320. They are sized or buffered here.
repair_design -slew_margin $route_slew_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::results/grt_congestion_after_repair.rpt
check_placement

estimate_parasitics -global_routing
read_constraints
report_stage grt
report_clock_skew >> $::results/grt_report.txt
save_stage
