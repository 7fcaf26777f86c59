set typical_only {fakeram_256x128 fakeram7_256x32 fakeram7_64x21}
source [file join [file dirname [info script]] partition_func.sdc]

# fragment descriptors
set_input_delay {*}$core -max $in_budget [get_ports {frag_valid[*] frag_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {frag_valid[*] frag_data[*]}]
set_output_delay {*}$core -max $in_budget [get_ports {frag_ready[*]}]
set_output_delay {*}$core -min 0 [get_ports {frag_ready[*]}]

# frame descriptors
set_output_delay {*}$core -max $out_budget [get_ports {fdesc_valid fdesc_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {fdesc_valid fdesc_data[*]}]
set_input_delay {*}$core -max $out_budget [get_ports fdesc_ready]
set_input_delay {*}$core -min 0 [get_ports fdesc_ready]

# link writes and chain reclaims to the bank queues
set_output_delay {*}$core -max $out_budget [get_ports {lnk_valid lnk_data[*] rcl_valid rcl_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {lnk_valid lnk_data[*] rcl_valid rcl_data[*]}]
set_input_delay {*}$core -max $in_budget [get_ports {lnk_ready rcl_ready}]
set_input_delay {*}$core -min 0 [get_ports {lnk_ready rcl_ready}]

# register access, tick, reset and strap from the top
set_input_delay {*}$core -max $in_budget [get_ports {reg_req_* tick_* rst_n slice_id[*]}]
set_input_delay {*}$core -min 0 [get_ports {reg_req_* tick_* rst_n slice_id[*]}]
set_output_delay {*}$core -max $out_budget [get_ports {reg_rsp_*}]
set_output_delay {*}$core -min 0 [get_ports {reg_rsp_*}]
