# one corner a session (FLOW_CORNER), from constraints without port drivers (FLOW_SDC)
source flow/load.tcl

set views [file dirname $::env(FLOW_OUT)]
estimate_parasitics -placement
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  write_verilog $views/$top.v
}
