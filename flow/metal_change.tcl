set stage_corners {SS FF}
set ::clock_tree_built 1
source flow/load.tcl

set block [ord::get_db_block]

# every cell at the start, with its master, place and orientation
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc is_spare {inst} { string match spare_* [$inst getName] }
set spares [llength [lmap inst [$block getInsts] { if {[is_spare $inst]} { set inst } else continue }]]

# The change is worked out on the netlist: a pin of the base moves onto a
# net of the base, or onto logic that spare gates build from its nets.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[llength [get_lib_cells -quiet */[$master getName]]] == 0} { lappend physical [$master getName] }
  }
}
set start_netlist $::results/metal_change_start.v
write_verilog -remove_cells $physical $start_netlist
set patch_file [file rootname $::env(FLOW_OUT)]_patch.txt
puts [exec $::env(PYTHON) flow/metal_patch.py --base $start_netlist --revised $::env(METAL_CHANGE_NETLIST) \
  --reference $::env(METAL_CHANGE_REFERENCE) --libs $lib_dir --out $patch_file --report [file rootname $::env(FLOW_OUT)]_patch_report.txt]

# nets and cells by their names in the netlist
set net_by_name {}
foreach net [$block getNets] { dict set net_by_name [string map {\\ {}} [$net getName]] $net }
set inst_by_name {}
foreach inst [$block getInsts] { dict set inst_by_name [string map {\\ {}} [$inst getName]] $inst }

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a spare gate is free while its inputs sit on the cluster's tie nets and
# its output drives nothing
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} { return 0 }
    } elseif {$net eq "NULL" || ![string match spare_*_high [$net getName]] && ![string match spare_*_low [$net getName]]} {
      return 0
    }
  }
  return 1
}

proc nearest_spare {kind place} {
  global block
  set best ""
  foreach inst [$block getInsts] {
    if {![is_spare $inst] || ![regexp "^spare_.*_${kind}\[0-9\]*\$" [$inst getName]] || ![is_free $inst]} continue
    lassign [centre $inst] x y
    set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
    if {$best eq "" || $distance < $best_distance} { set best $inst; set best_distance $distance }
  }
  if {$best eq ""} { error "metal change: no free spare $kind" }
  return $best
}

set lines [split [string trim [read [set channel [open $patch_file]]]] \n]
close $channel
set target ""
foreach line $lines {
  if {[lindex $line 0] eq "rewire"} { set target [dict get $inst_by_name [lindex $line 1]] }
}
if {$target eq ""} { error "metal change: the patch moves no pin" }
set place [centre $target]

global_route -start_incremental
set touched {}
set local_nets {}
set used {}

# nets that the patch makes are new nets, ties are the nearest cluster's
proc patch_net {name} {
  global net_by_name local_nets block
  if {[dict exists $local_nets $name]} { return [dict get $local_nets $name] }
  if {[dict exists $net_by_name $name]} { return [dict get $net_by_name $name] }
  set net [odb::dbNet_create $block metal_change_$name]
  $net setSigType SIGNAL
  dict set local_nets $name $net
  return $net
}

proc move_pin {iterm net} {
  global touched
  set old [$iterm getNet]
  if {$old ne "NULL"} { dict set touched [$old getName] $old; $iterm disconnect }
  $iterm connect $net
  dict set touched [$net getName] $net
}

foreach line $lines {
  switch [lindex $line 0] {
    tie {
      lassign $line - level name
      set cluster [regsub {_[a-z0-9]+$} [[nearest_spare inverter $place] getName] {}]
      dict set local_nets $name [dict get $net_by_name ${cluster}_$level]
    }
    gate {
      set kind [lindex $line 1]
      set spare [nearest_spare $kind $place]
      $spare setDoNotTouch 0
      set connections {}
      foreach connection [lrange $line 2 end] {
        lassign [split $connection =] pin name
        move_pin [$spare findITerm $pin] [patch_net $name]
        lappend connections "$pin=$name"
      }
      $spare setDoNotTouch 1
      lappend used [$spare getName]
      lassign [centre $spare] x y
      puts [format "metal change: %s as %s (%s), %.1f um from %s" [$spare getName] $kind [join $connections { }] \
        [expr {(abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])) / double([$block getDbUnitsPerMicron])}] [$target getName]]
    }
    rewire {
      lassign $line - cell pin name
      set inst [dict get $inst_by_name $cell]
      set old [[$inst findITerm $pin] getNet]
      move_pin [$inst findITerm $pin] [patch_net $name]
      puts "metal change: [$inst getName]/$pin from [$old getName] to [[[$inst findITerm $pin] getNet] getName]"
    }
  }
}

# the touched nets routed again, in metal and vias alone
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "metal change: [llength $used] spare gates used, [dict size $touched] nets routed again: [join [dict keys $touched] {, }]"
set_routing_layers -signal $route_layers -clock $cts_layers
global_route -end_incremental
lassign [split $route_layers -] bottom top
detailed_route -output_drc $::results/[file tail $::env(FLOW_OUT)]_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
  -droute_end_iter $route_iterations -verbose 1

extract_parasitics -ext_model_file $rc_rules -for_timing
read_constraints
report_stage [file tail $::env(FLOW_OUT)]

# no cell added, removed, moved, turned or resized, and every spare kept
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} { lappend changed "added $name"; continue }
  if {[dict get $start $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} { lappend changed "changed $name" }
  dict unset start $name
}
foreach name [dict keys $start] { lappend changed "removed $name" }
set spares_now [llength [lmap inst [$block getInsts] { if {[is_spare $inst]} { set inst } else continue }]]
puts "metal change: $spares_now of $spares spare cells in place, [llength $changed] cells differ from the start"
if {[llength $changed] || $spares_now != $spares} { error "metal change: the base layers changed: [lrange $changed 0 9]" }

save_stage
write_verilog -remove_cells $physical $::env(FLOW_OUT).v
