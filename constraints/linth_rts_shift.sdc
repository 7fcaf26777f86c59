# clk and ring_clk at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 26 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

set clock_ports {clk ring_clk}
set typical_only {}
source [file join [file dirname [info script]] common.sdc]
set_load 10 [get_ports {fdesc_valid[*] fdesc_data[*]}]

# shift mode: every flop takes its scan input, reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
source [file join [file dirname [info script]] linth_rts_bank_bits.sdc]

# every port at 40% of the shift period, on the clock of its domain
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set core_inputs [get_ports {frag_valid[*] frag_data[*] alloc_ready[*] fdesc_ready[*] efree_valid efree_head[*] efree_tail[*] efree_count[*] pon_tick scan_in[*]}]
set core_outputs [get_ports {frag_ready[*] alloc_valid[*] alloc_buf[*] fdesc_valid[*] fdesc_data[*] efree_ready scan_out[*]}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_node[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

# chain 78 holds the ring_clk registers
set core_inputs [delete_from_list $core_inputs [get_ports {scan_in[78]}]]
set core_outputs [delete_from_list $core_outputs [get_ports {scan_out[78]}]]
lappend ring_inputs {*}[get_ports {scan_in[78]}]
lappend ring_outputs {*}[get_ports {scan_out[78]}]

set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# The ring master's handshake crosses between clk and ring_clk through
# sync_2ff with held data, and hold is left unchecked as in the functional
# mode. In shift the handshake is idle and scan_mode passes the core reset
# around its ring-side synchronizer, so every crossing is bounded at the
# 10 ns shift period rather than at a core period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Resets have no clock. In shift both clocks run at 10 ns and the gated
# outputs carry a 4 ns output delay, so the resets are bounded at the shift
# period; a core period here would leave a negative budget to those outputs.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
