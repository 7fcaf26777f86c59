# The parasitics and netlists of a routed level, a corner a session
# (FLOW_CORNER), or its constraints, a mode a session (HANDOFF_MODE), into
# HANDOFF_DIR. The timing views and the abstract come from flow/views.tcl.
set ::clock_tree_built 1
if {[info exists ::env(HANDOFF_MODE)]} { set stage_corners {SS FF} }
source flow/load.tcl

set handoff $::env(HANDOFF_DIR)

if {![info exists ::env(HANDOFF_MODE)]} {
  # the sign-off run's extraction where it was copied here, else our own
  set spef $handoff/${top}_$corner.spef
  if {![file exists $spef]} {
    extract_parasitics -ext_model_file $rc_rules
    write_spef $spef
  }

  if {$corner eq "SS"} {
    write_verilog -include_pwr_gnd $handoff/$top.pg.v

    # taps and fill have no timing view and carry no logic
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[llength [get_lib_cells -quiet */[$master getName]]] == 0} { lappend physical [$master getName] }
      }
    }
    write_verilog -remove_cells $physical $handoff/$top.v
  }
} else {
  set mode $::env(HANDOFF_MODE)
  foreach name $stage_corners { read_spef -corner $name $handoff/${top}_$name.spef }

  # The constraints are read again on the extracted wires, so that each port
  # budget counts from the register clock pin that sign-off picks, and with
  # the mode's own case analysis on scan_en, which the flow lifts.
  read_sdc $constraints
  set_propagated_clock [all_clocks]

  # figures that the same SDC, read back alone, must give again
  set reference [open $::env(FLOW_OUT).reference w]
  puts $reference [format "setup %.4f %.4f" [sta::worst_slack -max] [sta::total_negative_slack -max]]
  puts $reference [format "hold %.4f %.4f" [sta::worst_slack -min] [sta::total_negative_slack -min]]
  close $reference

  # A driving cell is written with the library of the first corner loaded,
  # which an integrator's session at another corner does not have, so the
  # library name is taken out.
  write_sdc $::env(FLOW_OUT).sdc
  set channel [open $::env(FLOW_OUT).sdc]
  set text [read $channel]
  close $channel
  set channel [open $handoff/${top}_$mode.sdc w]
  puts -nonewline $channel [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
  close $channel
}
