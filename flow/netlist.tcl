# the routed netlist of every cell, taps and fill included
source flow/load.tcl
write_verilog $::env(FLOW_OUT)
