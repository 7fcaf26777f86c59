set typical_only {fakeregfile_128x64}
source [file join [file dirname [info script]] partition_func.sdc]

# allocation, straight through the top to its pins
set alloc_budget [expr {425 + $top_share}]
set_output_delay {*}$core -max $alloc_budget [get_ports {alloc_valid[*] alloc_buf[*]}]
set_output_delay {*}$core -min 0 [get_ports {alloc_valid[*] alloc_buf[*]}]
set_input_delay {*}$core -max $alloc_budget [get_ports {alloc_ready[*]}]
set_input_delay {*}$core -min 0 [get_ports {alloc_ready[*]}]

# bank writes from the bank queues
set_input_delay {*}$core -max $in_budget [get_ports {bwr_valid[*] bwr_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {bwr_valid[*] bwr_data[*]}]
set_output_delay {*}$core -max $out_budget [get_ports {bwr_ready[*]}]
set_output_delay {*}$core -min 0 [get_ports {bwr_ready[*]}]

# register access and reset from the top
set_input_delay {*}$core -max $in_budget [get_ports {reg_req_* rst_n}]
set_input_delay {*}$core -min 0 [get_ports {reg_req_* rst_n}]
set_output_delay {*}$core -max $out_budget [get_ports {reg_rsp_*}]
set_output_delay {*}$core -min 0 [get_ports {reg_rsp_*}]
