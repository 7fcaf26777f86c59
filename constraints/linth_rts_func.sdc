# clk and ring_clk
create_clock -name clk -period 851 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 26 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

set clock_ports {clk ring_clk}
set typical_only {}
source [file join [file dirname [info script]] common.sdc]
set_load 10 [get_ports {fdesc_valid[*] fdesc_data[*]}]

# functional mode: scan shift off, reset synchronizers in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
source [file join [file dirname [info script]] linth_rts_bank_bits.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# fragment descriptors, straight to the slices
set_input_delay {*}$core -max 340 [get_ports {frag_valid[*] frag_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {frag_valid[*] frag_data[*]}]
set_output_delay {*}$core -max 340 [get_ports {frag_ready[*]}]
set_output_delay {*}$core -min 0 [get_ports {frag_ready[*]}]

# allocation, straight from the buffer manager
set_output_delay {*}$core -max 425 [get_ports {alloc_valid[*] alloc_buf[*]}]
set_output_delay {*}$core -min 0 [get_ports {alloc_valid[*] alloc_buf[*]}]
set_input_delay {*}$core -max 425 [get_ports {alloc_ready[*]}]
set_input_delay {*}$core -min 0 [get_ports {alloc_ready[*]}]

# frame descriptors, straight from the slices
set_output_delay {*}$core -max 465 [get_ports {fdesc_valid[*] fdesc_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {fdesc_valid[*] fdesc_data[*]}]
set_input_delay {*}$core -max 465 [get_ports {fdesc_ready[*]}]
set_input_delay {*}$core -min 0 [get_ports {fdesc_ready[*]}]

# egress free, into the bank queues
set_input_delay {*}$core -max 425 [get_ports {efree_valid efree_head[*] efree_tail[*] efree_count[*]}]
set_input_delay {*}$core -min 0 [get_ports {efree_valid efree_head[*] efree_tail[*] efree_count[*]}]
set_output_delay {*}$core -max 425 [get_ports efree_ready]
set_output_delay {*}$core -min 0 [get_ports efree_ready]

# PON frame tick
set_input_delay {*}$core -max 425 [get_ports pon_tick]
set_input_delay {*}$core -min 0 [get_ports pon_tick]

# The chain ends carry no data in this mode, but the last flop of a chain
# still drives its scan_out. They take a token 100 ps, since each stands by
# the partition or the top logic whose chain it ends, and the shift mode
# holds them to its own budget.
# Chain 78 holds the ring_clk registers and is timed on ring_clk.
set core_chain_ins [delete_from_list [get_ports {scan_in[*]}] [get_ports {scan_in[78]}]]
set core_chain_outs [delete_from_list [get_ports {scan_out[*]}] [get_ports {scan_out[78]}]]
set_input_delay {*}$core -max 100 $core_chain_ins
set_input_delay {*}$core -min 0 $core_chain_ins
set_output_delay {*}$core -max 100 $core_chain_outs
set_output_delay {*}$core -min 0 $core_chain_outs
set_input_delay {*}$ring -max 100 [get_ports {scan_in[78]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[78]}]
set_output_delay {*}$ring -max 100 [get_ports {scan_out[78]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[78]}]

# register ring
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_valid ring_in_data[*] ring_node[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*] ring_node[*]}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# The ring master's handshake crosses between clk and ring_clk through
# sync_2ff with held data. Bound every crossing at one core period so that the
# held data settles before the synchronized request is seen, and leave hold
# unchecked because the two clocks have no phase relation.
set_max_delay 851 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 851 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# The resets are asserted asynchronously at their reset_sync, and rst_n also
# gates frag_ready, alloc_valid and efree_ready as it falls. Bound both resets
# at one core period and leave hold unchecked, since neither has a clock.
set_max_delay 851 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
