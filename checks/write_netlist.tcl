# LEVEL, FLOW_IN (a stage database), FLOW_OUT and NETLIST: the stage's
# netlist without the cells that have no Liberty view (taps, fill), which
# carry no logic for an equivalence proof
source flow/load.tcl

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[llength [get_lib_cells -quiet */[$master getName]]] == 0} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
