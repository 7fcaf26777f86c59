# the layout items of flow_check.tcl, sourced once per level

# macros inside the core, apart and on the manufacturing grid
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set faults {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend faults "$name unplaced"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { lappend faults "$name off the manufacturing grid" }
}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "[$first getName] overlaps [$second getName]"
    }
  }
}
verdict macros [expr {[llength $faults] == 0}] "[llength $macros] macros, [llength $faults] faults [some $faults]"

# every supply pin on a supply net, and each supply net in one piece
set open {}
foreach inst [$block getInsts] {
  foreach term [[$inst getMaster] getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} continue
    set net [[$inst findITerm [$term getName]] getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$term getSigType]} { lappend open "[$inst getName]/[$term getName]" }
  }
}
set broken {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName]} failure]} { lappend broken "[$net getName] ($failure)" }
}
verdict supply [expr {[llength $open] + [llength $broken] == 0}] \
  "[llength $open] supply pins off their net [some $open], [llength $broken] supply nets in pieces [some $broken 2]"

# every instance placed, and legally
set unplaced {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { lappend unplaced [$inst getName] }
}
verdict unplaced [expr {[llength $unplaced] == 0}] "[llength $unplaced] of [llength [$block getInsts]] instances unplaced [some $unplaced]"
if {[catch {tee -quiet -variable legality {check_placement -verbose}} failure]} {
  verdict legal 0 "check_placement: $failure"
} else {
  verdict legal 1 "check_placement is clean"
}

# Routing is judged from the first stage that wires a signal net. Before
# that the two items are only noted.
set signals {}
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  lappend signals $net
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted] == [llength $signals]} {
  note unrouted "no signal net is wired yet, so routing and its DRC are judged from the first routed stage"
} else {
  verdict unrouted [expr {[llength $unrouted] == 0}] "[llength $unrouted] of [llength $signals] signal nets have no wires [some $unrouted]"
  set report $::results/[file rootname [file tail $::env(FLOW_IN)]]_drc.rpt
  drt::check_drc -output_file $report -marker_name ci_check
  set markers 0
  foreach category [$block getMarkerCategories] {
    if {[$category getName] eq "ci_check"} { set markers [$category getMarkerCount] }
  }
  verdict drc [expr {$markers == 0}] "$markers router DRC violations, listed in $report"
}
