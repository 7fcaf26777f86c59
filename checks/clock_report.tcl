# Clock insertion delay and skew of one level: LEVEL, FLOW_IN (a database
# with its clock tree), FLOW_OUT, CLOCK_REPORT (the text report) and
# CHECK_RESULTS. Clocks are propagated and the wires extracted where routed,
# estimated from the placement before. Each corner is read in a session of
# its own (FLOW_CORNER, SS by default).
#
# The report gives, for each clock, the arrival at every register's clock
# pin (the mean of the early and late arrival), its mean, least, greatest
# and spread; the same for the registers on port paths, whose spread the
# sign-off target bounds (5% of the period or 30 ps, the larger, about the mean on
# ASAP7); the memories' clock pins against the registers' mean; and the
# registers behind each clock gate, so that a branch that the tree left
# early or late shows by its gate.
set ::clock_tree_built 1
source flow/load.tcl
source checks/common.tcl

set block [ord::get_db_block]
if {[[$block findNet clk] getWire] ne "NULL"} {
  extract_parasitics -ext_model_file $rc_rules -for_timing
  set wires extracted
} else {
  estimate_parasitics -placement
  set wires "estimated from the placement"
}

set out [open $::env(CLOCK_REPORT) w]
proc line {text} { puts $::out $text; puts $text }
line "clock arrivals of $level at $corner, wires $wires, from $::env(FLOW_IN)"

proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e6} { return "" }
  return [expr {($early + $late) / 2.0}]
}

proc stats {values} {
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  set mean [expr {$sum / [llength $values]}]
  set least [tcl::mathfunc::min {*}$values]
  set most [tcl::mathfunc::max {*}$values]
  return [list $mean $least $most]
}

# registers whose data comes from an input port or goes to an output port,
# by the timer's own fan-in and fan-out
set port_registers {}
set inputs [lsearch -all -inline -not -regexp [lmap port [get_ports -filter "direction == input"] { get_name $port }] {^(clk|ring_clk|rst_n|ring_rst_n|scan_en|test_mode)$}]
foreach cell [get_cells -quiet [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells]] {
  dict set port_registers [get_name $cell] 1
}
foreach cell [get_cells -quiet [get_fanin -to [get_ports -filter "direction == output"] -startpoints_only -only_cells]] {
  dict set port_registers [get_name $cell] 1
}

set faults {}
set summary {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set all {}
  set on_ports {}
  set memories {}
  set by_gate {}
  foreach pin [get_pins -quiet [all_registers -clock $name -clock_pins]] {
    set time [arrival $pin]
    if {$time eq ""} continue
    set cell_name [get_name [get_cells -of_objects $pin]]
    set inst [$block findInst $cell_name]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      lappend memories [list $cell_name $time]
      continue
    }
    lappend all $time
    if {[dict exists $port_registers $cell_name]} { lappend on_ports $time }
    # the gate that clocks it: the nearest clock gate up the tree
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set gate none
    set seen 0
    set driver [[$iterm getNet] getFirstOutput]
    while {$driver ne "NULL" && $driver ne "" && $seen < 30} {
      set master [[$driver getInst] getMaster]
      if {[string match ICG* [$master getName]]} { set gate [[$driver getInst] getName]; break }
      set input ""
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm; break }
      }
      if {$input eq ""} break
      set driver [[$input getNet] getFirstOutput]
      incr seen
    }
    dict lappend by_gate $gate $time
  }
  if {[llength $all] == 0} {
    lappend faults "$name has no timed register"
    continue
  }
  lassign [stats $all] mean least most
  line [format "%s: %d registers, arrival mean %.1f ps, least %.1f, greatest %.1f, spread %.1f ps" \
    $name [llength $all] $mean $least $most [expr {$most - $least}]]
  set bound [expr {max(0.05 * $period, 30.0)}]
  if {[llength $on_ports]} {
    lassign [stats $on_ports] port_mean port_least port_most
    set off [expr {max($port_most - $mean, $mean - $port_least)}]
    line [format "%s: %d registers on port paths, arrival %.1f to %.1f ps, at most %.1f ps from the mean (sign-off bound %.1f)" \
      $name [llength $on_ports] $port_least $port_most $off $bound]
    if {$off > $bound} { lappend faults [format "%s port registers up to %.1f ps from the mean" $name $off] }
    lappend summary [format "%s mean %.1f ps, spread %.1f, port registers within %.1f of the mean (bound %.1f)" \
      $name $mean [expr {$most - $least}] $off $bound]
  }
  foreach entry [lsort -index 0 $memories] {
    lassign $entry memory time
    line [format "%s: memory %s clocked at %.1f ps, %+.1f ps from the registers' mean" $name $memory $time [expr {$time - $mean}]]
  }
  set rows {}
  dict for {gate times} $by_gate {
    lassign [stats $times] gate_mean gate_least gate_most
    lappend rows [list $gate [llength $times] $gate_mean $gate_least $gate_most]
  }
  line "$name: registers by clock gate, the furthest from the mean first"
  set shown 0
  foreach row [lsort -decreasing -real -index 5 [lmap row $rows { linsert $row end [expr {abs([lindex $row 2] - $mean)}] }]] {
    lassign $row gate count gate_mean gate_least gate_most
    if {[incr shown] > 25} break
    line [format "  %-60s %5d registers, mean %+6.1f ps from the clock's, %.1f to %.1f" $gate $count [expr {$gate_mean - $mean}] $gate_least $gate_most]
  }
}

close $out
verdict clock_report.$corner [expr {[llength $faults] == 0}] "[join [concat $faults $summary] {; }]"
verdicts_end
