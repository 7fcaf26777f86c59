# clk
create_clock -name clk -period 851 [get_ports clk]
set_clock_uncertainty -setup 26 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set clock_ports clk
source [file join [file dirname [info script]] common.sdc]

# functional mode: scan shift off, clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# Every port of a partition is registered on the partition's side. A port
# that passes through the top to a pin takes the top's budget plus the top's
# share, and a port that meets a register of the top takes the delays of a
# slice's frag_* inputs or fdesc_* outputs.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set top_share 60
set in_budget [expr {340 + $top_share}]
set out_budget [expr {465 + $top_share}]

# The chain ends carry no data in this mode, but the last flop of a chain
# still drives its scan_out. They take a token 100 ps, which leaves the top
# room to carry a chain end from any partition to the east edge, and the
# shift mode holds them to its own budget.
set_input_delay {*}$core -max 100 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
