source flow/load.tcl

# scan_en and other wide nets get buffer trees from the fanout limit
set_max_fanout $place_max_fanout [current_design]

buffer_ports -buffer_cell $port_buffer
global_placement -timing_driven -routability_driven -skip_initial_place -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin {*}$place_repair_options
detailed_placement
check_placement

estimate_parasitics -placement
report_stage place
save_stage
