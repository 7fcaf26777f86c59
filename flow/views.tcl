# one corner a session (FLOW_CORNER), from constraints without port drivers (FLOW_SDC)
set ::clock_tree_built 1
source flow/load.tcl

set views [file dirname $::env(FLOW_OUT)]
if {[[[ord::get_db_block] findNet clk] getWire] ne "NULL"} {
  extract_parasitics -ext_model_file $rc_rules -for_timing
} else {
  estimate_parasitics -placement
}
read_constraints

write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib

# The mean early and late arrival at the registers' clock pins, with the
# clock slew that the top's tree gives at a partition's pin (18 to 29 ps on
# the routed top). They go into the timing view as the clock pin's
# insertion delay, which the top's tree builder allows for, and into a file
# of their own for the top's clock balance.
proc mean_arrival {property} {
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set arrival [get_property $pin $property]
    if {$arrival ne "" && abs($arrival) < 1e6} { lappend arrivals $arrival }
  }
  format %.1f [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set_input_transition 25 [get_ports clk]
set early [mean_arrival arrival_min_rise]
set late [mean_arrival arrival_max_rise]
set insertion [open $views/${top}_$corner.insertion w]
puts $insertion "$late $early"
close $insertion

set file [open $views/${top}_$corner.lib]
set library [read $file]
close $file
set tree_paths ""
foreach {kind value} [list max $late min $early] {
  append tree_paths "      timing() {\n        related_pin : \"clk\";\n        timing_type : ${kind}_clock_tree_path;\n        timing_sense : positive_unate;\n"
  append tree_paths "        cell_rise(scalar) { values(\"$value\"); }\n        cell_fall(scalar) { values(\"$value\"); }\n      }\n"
}
set clock_pin "    pin(\"clk\") {\n      direction : input;\n      clock : true;\n"
if {[string first $clock_pin $library] < 0} { error "views: no clock pin group in ${top}_$corner.lib" }
set file [open $views/${top}_$corner.lib w]
puts -nonewline $file [string map [list $clock_pin $clock_pin$tree_paths] $library]
close $file
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  write_verilog $views/$top.v
}
