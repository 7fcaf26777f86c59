# one corner a session (FLOW_CORNER), from constraints without port drivers (FLOW_SDC)
set ::clock_tree_built 1
source flow/load.tcl

set views [file dirname $::env(FLOW_OUT)]
if {[[[ord::get_db_block] findNet clk] getWire] ne "NULL"} {
  extract_parasitics -ext_model_file $rc_rules
} else {
  estimate_parasitics -placement
}
read_constraints
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  write_verilog $views/$top.v
}
