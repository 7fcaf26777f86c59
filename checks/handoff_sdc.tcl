# LEVEL, FLOW_IN (the routed database), FLOW_SDC (a hand-off SDC),
# HANDOFF_MODE, HANDOFF_DIR (its parasitics), HANDOFF_REFERENCE (the figures
# of the constraints it was written from) and CHECK_RESULTS
set ::clock_tree_built 1
set stage_corners {SS FF}
source flow/load.tcl
source checks/common.tcl

set mode $::env(HANDOFF_MODE)
set sdc $::env(FLOW_SDC)

# An integrator reads the file alone, so it must be plain SDC: no sourced
# file, no Tcl of its own and no call of the sign-off installation's
# procedures.
set channel [open $sdc]
set lines [split [read $channel] \n]
close $channel
set tcl {}
foreach line $lines {
  if {[regexp {^\s*(source|proc|namespace|package|foreach|for|while|if|set)\s} $line] ||
      [regexp {at_mean_arrival|mean_clock_arrival|sdc\.tcl|\[expr} $line]} {
    lappend tcl [string range [string trim $line] 0 60]
  }
}
verdict handoff_$mode.plain [expr {[llength $tcl] == 0}] "[llength $tcl] lines of Tcl or sign-off procedure calls in [file tail $sdc] [some $tcl 2]"

foreach name $stage_corners { read_spef -corner $name $::env(HANDOFF_DIR)/${top}_$name.spef }

# Load read it once to open the design. Read again, it restores the mode's
# case analysis on scan_en, and every warning counts.
if {[catch {tee -variable reading [list read_sdc $sdc]} failure]} {
  verdict handoff_$mode.read 0 "[file tail $sdc] stops: $failure"
} else {
  set warnings [lsearch -all -inline -regexp [split $reading \n] {\[(WARNING|ERROR) }]
  verdict handoff_$mode.read [expr {[llength $warnings] == 0}] "[llength $warnings] warnings reading [file tail $sdc] [some $warnings 3]"
}

# An input that nothing reads is listed as an unconstrained endpoint once
# its delay names a reference pin, and is passed.
proc unread_input {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} { return 0 }
  set net [$bterm getNet]
  expr {$net eq "NULL" || ([llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 1)}
}

tee -quiet -variable gaps {check_setup -verbose -unconstrained_endpoints}
set open {}
set unread 0
foreach line [split $gaps \n] {
  if {![regexp {^  (\S+)} $line -> name]} continue
  if {[unread_input $name]} { incr unread } else { lappend open $name }
}
verdict handoff_$mode.unconstrained [expr {[llength $open] == 0}] \
  "[llength $open] unconstrained endpoints [some $open], $unread unread inputs passed"

# the same slack as the constraints that it was written from, on the same wires
set channel [open $::env(HANDOFF_REFERENCE)]
set expected [read $channel]
close $channel
set faults {}
foreach line [split [string trim $expected] \n] {
  lassign $line check worst total
  set side [expr {$check eq "setup" ? "-max" : "-min"}]
  foreach label {worst total} want [list $worst $total] value [list [sta::worst_slack $side] [sta::total_negative_slack $side]] {
    if {abs($value - $want) > 0.05} { lappend faults [format "%s %s %.2f ps against %.2f" $check $label $value $want] }
  }
}
verdict handoff_$mode.slack [expr {[llength $faults] == 0}] \
  "[llength $faults] figures differ from the source constraints by more than 0.05 ps [some $faults]"

verdicts_end
