# LEVEL, FLOW_IN (a stage database), FLOW_OUT, CHECK_MODE (func or shift),
# CHECK_DESIGN (1 where the layout itself is judged too) and CHECK_RESULTS

# From the clock tree stage on, clocks are propagated and hold counts at the
# fast corner too.
regexp {(\d+)_\w+\.odb$} $::env(FLOW_IN) -> stage_number
set tree_built [expr {[info exists stage_number] && $stage_number >= 9}]
if {$tree_built} {
  set stage_corners {SS FF}
  set ::clock_tree_built 1
}
source flow/load.tcl
source checks/common.tcl

set mode $::env(CHECK_MODE)
set block [ord::get_db_block]

# The constraints of the mode are read again on their own, since the flow
# lifts the case analysis on scan_en. Every warning of the reading counts,
# so a name that matches nothing fails here.
set_mode $mode
set sdc constraints/${level}_$mode.sdc
if {[catch {tee -variable reading [list read_sdc $sdc]} failure]} {
  verdict $mode.unmatched 0 "$sdc stops: $failure"
} else {
  set warnings [lsearch -all -inline -regexp [split $reading \n] {\[(WARNING|ERROR) }]
  verdict $mode.unmatched [expr {[llength $warnings] == 0}] "[llength $warnings] warnings reading $sdc [some $warnings 3]"
}

# Unconstrained endpoints and outputs, clocks and loops are the gaps that
# check_setup counts. An input without a delay is a gap too unless some
# exception bounds its paths, as set_max_delay does for the resets. The
# tool's notes on the partitions' timing models tell of no gap and are
# only passed on.
tee -quiet -variable gaps {check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks -clock_gating}
tee -quiet -variable undelayed {check_setup -verbose -no_input_delay}

# An input port whose net reaches no pin ends no path. Once the port budgets
# count from a register's clock pin (-reference_pin), the timer still lists
# such a port as an unconstrained endpoint, so it is noted and not failed.
proc unread_input {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} { return 0 }
  set net [$bterm getNet]
  expr {$net eq "NULL" || ([llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 1)}
}

set listed {}
set passed {}
set unread {}
set remarks {}
set warning ""
foreach line [split $gaps \n] {
  if {[regexp {^Warning} $line]} {
    set warning $line
    dict set listed $warning {}
  } elseif {[regexp {^  (\S+)} $line -> name]} {
    if {[regexp {unconstrained endpoint} $warning] && [unread_input $name]} {
      lappend unread $name
      dict set passed $warning 1
    } else {
      dict lappend listed $warning $name
    }
  } elseif {[regexp {^\[WARNING } $line]} {
    lappend remarks $line
  }
}
set warnings {}
set names {}
dict for {warning gap_names} $listed {
  if {[llength $gap_names] == 0 && [dict exists $passed $warning]} continue
  if {$warning ne ""} { lappend warnings $warning }
  lappend names {*}$gap_names
}
set untimed {}
foreach line [split $undelayed \n] {
  if {![regexp {^  (\S+)} $line -> port]} continue
  if {[llength [find_timing_paths -from [get_ports $port] -path_delay max]] == 0} { lappend untimed $port }
}
if {[llength $untimed]} { lappend warnings "[llength $untimed] inputs have no delay and no bounded path [some $untimed]." }
if {[llength $warnings]} {
  verdict $mode.unconstrained 0 "check_setup: [join $warnings { }] [some $names]"
} else {
  verdict $mode.unconstrained 1 "check_setup is clean but for inputs that exceptions bound"
}
if {[llength $unread]} { note $mode.unconstrained "[llength $unread] inputs that nothing reads are listed as endpoints and passed [some $unread]" }
if {[llength $remarks]} { note $mode.unconstrained "check_setup also says: [join [lsort -unique $remarks] { }]" }

# setup at the slow corner and hold, with wires extracted once routed and
# estimated from the placement before
set routed [expr {[[$block findNet clk] getWire] ne "NULL"}]
if {$routed} {
  extract_parasitics -ext_model_file $rc_rules -for_timing
  set wires extracted
} else {
  estimate_parasitics -placement
  set wires "estimated from the placement"
}
# the port budgets count from the mean clock arrival with these wires
if {$tree_built} {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
set worst [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
verdict $mode.setup [expr {$worst >= 0}] [format "worst setup slack %.1f ps, total %.1f ps, wires %s" $worst $total $wires]
if {$tree_built} {
  set worst [sta::worst_slack -min]
  set total [sta::total_negative_slack -min]
  verdict $mode.hold [expr {$worst >= 0}] [format "worst hold slack %.1f ps, total %.1f ps, corners %s" $worst $total $stage_corners]
}

# the router's own count of rule violations, from its report, which a
# change-order stage writes under its own name
if {$::env(CHECK_DESIGN) && $routed} {
  set report [file join [file dirname $::env(FLOW_IN)] route_drc.rpt]
  if {![file exists $report]} { set report [file rootname $::env(FLOW_IN)]_drc.rpt }
  if {![file exists $report]} {
    verdict route_drc 0 "no report $report"
  } else {
    set handle [open $report]
    set violations [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    verdict route_drc [expr {$violations == 0}] "$violations router rule violations in $report"
  }
}

if {$::env(CHECK_DESIGN)} { source checks/layout_check.tcl }

verdicts_end
