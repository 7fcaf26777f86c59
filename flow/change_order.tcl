set stage_corners {SS FF}
set ::clock_tree_built 1
source flow/load.tcl
source flow/change_order_logic.tcl

set block [ord::get_db_block]

# every cell at the start, with its place and size, and the clock net of
# each register
set start {}
set start_clocks {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL"} { dict set start_clocks [$inst getName] [[$clock getNet] getName] }
}

set spares [llength [spare_cells]]

remove_fillers
set_routing_layers -signal $route_layers -clock $cts_layers
set_global_routing_layer_adjustment $route_layers $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# The router tool takes on the revised netlist as the base should become,
# and keeps every cell that still serves. A change made to a netlist that
# already holds an earlier change order is patched onto the routed netlist
# instead: synthesis maps a whole cone anew for one changed gate, and taken
# whole the new cones cost more cells than the change order allows.
read_revised_netlist $::env(CHANGE_ORDER_NETLIST)
set change_order_target $::results/change_order_target.v
if {[info exists ::env(CHANGE_ORDER_PATCH)]} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[llength [get_lib_cells -quiet */[$master getName]]] == 0} { lappend physical [$master getName] }
    }
  }
  set routed_netlist $::results/change_order_start.v
  write_verilog -remove_cells $physical $routed_netlist
  puts [exec $::env(PYTHON) flow/eco_patch.py --base $routed_netlist --revised $::env(CHANGE_ORDER_NETLIST) --libs $lib_dir \
    --out $change_order_target --report $::results/change_order_patch.txt --prefix $::env(CHANGE_ORDER_PATCH)]
} else {
  write_target_netlist $change_order_target
}
source tools/hooks/change_order.tcl
read_constraints

proc new_cells {} {
  lmap inst [[ord::get_db_block] getInsts] { if {[dict exists $::start [$inst getName]]} continue; set inst }
}

# the nets of the new cells, and those whose wires the change took away
proc touched_nets {} {
  set touched {}
  foreach inst [new_cells] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { dict set touched [[$iterm getNet] getName] 1 }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} { dict set touched [$net getName] 1 }
  }
  return $touched
}

# The cells of the base are locked in place and size, and their nets kept
# as they are but for those that the change touched, so that only new cells
# move and only touched nets take buffers.
proc hold_base {held} {
  global holding
  if {!$held} {
    foreach object $holding { $object setDoNotTouch 0 }
    foreach inst $holding { if {[string match *dbInst $inst] && [$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED } }
    return
  }
  set free {}
  foreach inst [new_cells] { dict set free [$inst getName] 1 }
  set touched [touched_nets]
  set holding {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $free [$inst getName]] || [$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
    lappend holding $inst
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [dict exists $touched [$net getName]] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend holding $net
  }
}

hold_base 1
detailed_placement
hold_base 0

set added_flops [lmap inst [new_cells] { if {![string match SDFH* [[$inst getMaster] getName]]} continue; set inst }]
puts "change order: [llength [new_cells]] cells added, [llength $added_flops] of them flops"

proc place_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc nearest {items place} {
  set best ""
  foreach item $items {
    lassign [lindex $item 1] x y
    set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
    if {$best eq "" || $distance < $best_distance} { set best [lindex $item 0]; set best_distance $distance }
  }
  return $best
}

# Each added flop hangs on the nearest leaf of the clock tree that carries
# its clock, with no new tree cell, takes the nearest branch of the scan
# enable, and enters the chain of the nearest flop, just ahead of it.
set leaves {}
set chain_flops {}
set scan_enables {}
foreach inst [masters_matching SDFH*] {
  if {$inst in $added_flops} continue
  set clock [[$inst findITerm CLK] getNet]
  dict lappend leaves [db_gates $clock] [list $clock [place_of [[db_driver $clock] getInst]]]
  if {[[$inst findITerm SI] getNet] ne "NULL"} { lappend chain_flops [list $inst [place_of $inst]] }
  set enable [[$inst findITerm SE] getNet]
  dict set scan_enables [$enable getName] [list $enable [place_of [[db_driver $enable] getInst]]]
}
foreach flop $added_flops {
  set clock [db_gates [[$flop findITerm CLK] getNet]]
  if {![dict exists $leaves $clock]} { error "change order: no leaf of the clock tree carries the clock of [$flop getName]" }
  set leaf [nearest [lsort -unique [dict get $leaves $clock]] [place_of $flop]]
  attach $flop CLK $leaf
  attach $flop SE [nearest [dict values $scan_enables] [place_of $flop]]

  set next [nearest $chain_flops [place_of $flop]]
  attach $flop SI [[$next findITerm SI] getNet]
  attach $next SI [[$flop findITerm QN] getNet]
  puts "change order: [$flop getName] on [$leaf getName], ahead of [$next getName] in its chain"
}

# Every register input and output port is proved equal to the revised
# netlist's, with no register more or less.
lassign [compare_designs $::results/change_order_check] added removed changed_inputs changed_clocks
if {[llength [concat $added $removed $changed_inputs $changed_clocks]]} {
  error "change order: the database differs from the revised netlist:\
    registers [concat $added $removed], inputs [lrange $changed_inputs 0 9], clocks [lrange $changed_clocks 0 9]"
}

# Timing on estimated wires. Repair may size the new cells and buffer the
# touched nets; routed base paths, which estimates read worse than
# extraction does, are left as they are.
estimate_parasitics -placement
hold_base 1
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_cells
detailed_placement
hold_base 0

# routing of the touched nets
set touched [touched_nets]
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "change order: [dict size $touched] nets routed again"
global_route -end_incremental
lassign [split $route_layers -] bottom top
set eco_route_options [list -output_drc $::results/change_order_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
  -droute_end_iter $route_iterations]
detailed_route {*}$eco_route_options -verbose 1

# The last misses are repaired on extracted wires, as in the base's own
# last stage, with the base held as before.
extract_parasitics -ext_model_file $rc_rules -for_timing
read_constraints
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
  hold_base 1
  unset_dont_use $hold_cells
  source tools/hooks/change_order_repair.tcl
  set_dont_use $hold_cells
  hold_base 0
}

filler_placement $fill_cells
global_connect
check_placement

extract_parasitics -ext_model_file $rc_rules -for_timing
read_constraints
report_stage change_order

# cells added, removed, resized and moved against the start, and clock
# pins on another net
set added {}
set resized {}
set moved {}
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  dict set present $name 1
  if {![dict exists $start $name]} { lappend added $name; continue }
  lassign [dict get $start $name] master x y
  if {$master ne [[$inst getMaster] getName]} { lappend resized $name }
  if {[list $x $y] ne [$inst getLocation]} { lappend moved $name }
}
set removed [lmap name [dict keys $start] { if {[dict exists $present $name]} continue; set name }]
foreach name $removed { puts "  removed $name" }
foreach name $moved { puts "  moved $name" }
dict for {name clock} $start_clocks {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[[$inst findITerm CLK] getNet] getName] ne $clock} { puts "  clock of $name now [[[$inst findITerm CLK] getNet] getName]" }
}
puts "change order: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized, [llength $moved] moved"
set spares_left 0
foreach inst [spare_cells] { if {[dict exists $start [$inst getName]] && [lindex [dict get $start [$inst getName]] 0] eq [[$inst getMaster] getName]} { incr spares_left } }
puts "change order: $spares_left of $spares spare cells kept"
if {$spares_left != $spares || [llength [spare_cells]] != $spares} { error "change order: spare cells were lost or changed" }
if {[llength $added] + [llength $moved] > 300} {
  error "change order: [llength $added] cells added and [llength $moved] moved, over the 300 that the change order allows"
}

# the chains as they stand now, in the words of the stitch stage
proc chain_length {net} {
  set flops 0
  while 1 {
    set driver [db_driver $net]
    if {$driver eq "" || [string match *dbBTerm $driver]} { return $flops }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr flops
      set net [[$inst findITerm SI] getNet]
    } else {
      set net [[$inst findITerm [lindex [dict get [cell_function [[$inst getMaster] getName]] inputs] 0]] getNet]
    }
  }
}
dict for {clock bits} $scan_chains {
  lassign $bits first last
  for {set bit $first} {$bit <= $last} {incr bit} {
    puts "scan chain $bit on $clock: [chain_length [[$block findBTerm scan_out\[$bit\]] getNet]] flops"
  }
}

# the netlist without the cells that have no timing view (taps, fill)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[llength [get_lib_cells -quiet */[$master getName]]] == 0} { lappend physical [$master getName] }
  }
}
save_stage
write_verilog -remove_cells $physical $::env(FLOW_OUT).v
