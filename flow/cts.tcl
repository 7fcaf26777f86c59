set stage_corners {SS FF}
source flow/load.tcl

set block [ord::get_db_block]

# The tree builder would put the memories on a tree of their own, clocked
# well before the registers. Their clock pins are taken off the clock nets
# here and hung on the nearest leaf of the register tree afterwards.
set memory_clocks {}
foreach inst [masters_matching $macro_masters] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    if {![sta::is_clock [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]} continue
    lappend memory_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $memory_clocks] memory clock pins held off the tree"

# Spare flops stand where the logic is thin, in the top's bands and channels
# too, and as sinks of the tree they made its branches uneven: the top's port
# registers spread to 52 ps from the mean against a bound of 43 (run 18).
# They are held off the tree and hung on the nearest ungated leaf after it.
set spare_clocks {}
foreach inst [$block getInsts] {
  if {![string match spare_*_flop [$inst getName]]} continue
  set iterm [$inst findITerm CLK]
  lappend spare_clocks [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "clock tree: [llength $spare_clocks] spare flops held off the tree"

set_wire_rc -clock -layer $cts_wire_layer
set_routing_layers -clock $cts_layers
set_cts_config -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter
source tools/hooks/cts.tcl
clock_tree_synthesis {*}$cts_tool_options

# every net that the tree grew from a net, through its own buffers
proc tree_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ni $::cts_buffers && [[$inst getMaster] getName] ne $::cts_root_buffer} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[tree_nets [$out getNet]] }
    }
  }
  return $found
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the nearest net of the tree below a root that drives registers and no
# partition, and its driver
proc nearest_leaf {root x y} {
  set best ""
  set best_distance 0
  set best_driver ""
  foreach net [tree_nets $root] {
    if {[string match clknet_spare_* [$net getName]]} continue
    set driver ""
    set registers 0
    set blocks 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} { set driver $load; continue }
      set master [[$load getInst] getMaster]
      if {[$master isBlock]} { incr blocks } elseif {[$master isSequential]} { incr registers }
    }
    if {$driver eq "" || $registers == 0 || $blocks > 0} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} { set best $net; set best_distance $distance; set best_driver $driver }
  }
  list $best $best_driver
}

# The spare flops of each leaf share a buffer of their own beside the leaf's
# buffer, from its input: a spare far from the leaf then slows no register
# on it. Hung on the leaves themselves, spares in the top's bands put its
# registers 182 ps apart (run 18). A spare flop farther from that buffer
# than the reach gets a buffer of its own beside it, since one long wire
# gave the top's far spares a clock slew of 218 ps against 60 (run 18).
set spare_leaves {}
foreach entry $spare_clocks {
  lassign $entry iterm root
  lassign [centre [[$iterm getInst] getBBox]] x y
  lassign [nearest_leaf [$block findNet $root] $x $y] leaf driver
  if {$leaf eq ""} {
    $iterm connect [$block findNet $root]
    continue
  }
  dict lappend spare_leaves [$driver getInst] $iterm
}
proc clock_buffer {master name x y input} {
  global block
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block [string map {clkbuf clknet} $name]]
  $net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach term [$buffer getITerms] {
    if {[$term isInputSignal]} { $term connect $input }
    if {[$term isOutputSignal]} { $term connect $net }
  }
  return $net
}
set reach [expr {round($spare_clock_reach * [$block getDbUnitsPerMicron])}]
set count 0
set local 0
dict for {leaf_buffer iterms} $spare_leaves {
  set parent ""
  foreach input [$leaf_buffer getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set parent [$input getNet] }
  }
  incr count
  lassign [$leaf_buffer getLocation] leaf_x leaf_y
  set shared [clock_buffer [lindex $cts_buffers end] clkbuf_spare_$count $leaf_x $leaf_y $parent]
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $leaf_x) + abs($y - $leaf_y) > $reach} {
      incr local
      $iterm connect [clock_buffer [lindex $cts_buffers 0] clkbuf_spare_${count}_$local $x $y $shared]
    } else {
      $iterm connect $shared
    }
  }
}
puts "clock tree: [llength $spare_clocks] spare flops on $count buffers beside leaves of the ungated tree, $local of them through a buffer of their own"

# Each memory gets a clock buffer of its own beside the nearest leaf buffer
# of the register tree, driven from that buffer's input: its clock then
# comes with the leaf's, and the leaf keeps its own load. Hung on the leaf
# itself, two memories slowed a leaf of the buffer manager to a clock slew
# of 163 ps at TT and put its registers 48 ps after the mean.
set memory_pins {}
foreach entry $memory_clocks {
  lassign $entry iterm root
  dict lappend memory_pins [[$iterm getInst] getName]|$root $iterm
}
set memory_buffer [lindex $cts_buffers 1]
set count 0
dict for {key iterms} $memory_pins {
  lassign [split $key |] memory root
  lassign [centre [[lindex $iterms 0] getBBox]] x y
  lassign [nearest_leaf [$block findNet $root] $x $y] best best_driver
  # the leaf buffer's input, or the root itself where no leaf is found
  set parent ""
  if {$best ne ""} {
    foreach input [[$best_driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set parent [$input getNet] }
    }
  }
  if {$parent eq ""} {
    foreach iterm $iterms { $iterm connect [$block findNet $root] }
    puts "clock tree: $memory on $root, no leaf buffer found"
    continue
  }
  incr count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $memory_buffer] clkbuf_memory_$count]
  set net [odb::dbNet_create $block clknet_memory_$count]
  $net setSigType CLOCK
  lassign [[$best_driver getInst] getLocation] driver_x driver_y
  $buffer setLocation $driver_x $driver_y
  $buffer setPlacementStatus PLACED
  foreach term [$buffer getITerms] {
    if {[$term isInputSignal]} { $term connect $parent }
    if {[$term isOutputSignal]} { $term connect $net }
  }
  foreach iterm $iterms { $iterm connect $net }
  puts "clock tree: $memory ([llength $iterms] pins) on [$buffer getName] beside [[$best_driver getInst] getName], from [$parent getName]"
}
global_connect
detailed_placement

# Port budgets count from the mean clock arrival once the tree stands.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

# The partitions' views carry their insertion delay, so the tree reaches
# each partition's clk pin that much ahead of the top's registers. The
# offsets at SS, late arrivals, with the placement's wires:
if {[llength $block_views]} {
  proc top_mean {} {
    set arrivals {}
    foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
      set owner [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
      if {[[$owner getMaster] getType] ne "CORE"} continue
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
  }
  proc offset_of {inst} {
    set master [[$inst getMaster] getName]
    set file [open [block_folder $master]/views/${master}_SS.insertion]
    set insertion [lindex [read $file] 0]
    close $file
    expr {[get_property [get_pins [$inst getName]/clk] arrival_max_rise] + $insertion - [top_mean]}
  }
  proc driver_of {net} {
    foreach term [$net getITerms] { if {[$term isOutputSignal]} { return [$term getInst] } }
    return ""
  }
  set partitions [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] in $block_views} { set inst } else continue }]
  foreach inst $partitions { puts [format "clock offset: %s %.1f ps from the top's mean" [$inst getName] [offset_of $inst]] }

  # Routed wires make a partition's pin later against the top's registers,
  # and the last stage can only delay a pin. A pin that is not ahead by
  # that much takes its driver's input up the tree, a level at a time.
  foreach inst $partitions {
    while {[offset_of $inst] > -$clock_offset_lead} {
      set input [[driver_of [[$inst findITerm clk] getNet]] findITerm A]
      set parent [driver_of [$input getNet]]
      if {$parent eq "" || [$parent findITerm A] eq "NULL"} break
      set upper [[$parent findITerm A] getNet]
      $input disconnect
      $input connect $upper
      estimate_parasitics -placement
    }
    puts [format "clock offset: %s %.1f ps with its leaf driver on %s" [$inst getName] [offset_of $inst] \
      [[[[driver_of [[$inst findITerm clk] getNet]] findITerm A] getNet] getName]]
  }

  # A pin that stands at the root and still lacks the lead gets it from a
  # buffer stage that the registers' branches take below the root.
  for {set stage 0} {$stage < 3} {incr stage} {
    set late [lmap inst $partitions { if {[offset_of $inst] > -$clock_offset_lead} { set inst } else continue }]
    if {[llength $late] == 0} break
    set root [[[driver_of [[[lindex $late 0] findITerm clk] getNet]] findITerm A] getNet]
    set leaves [lmap inst $partitions { driver_of [[$inst findITerm clk] getNet] }]
    set loads {}
    foreach term [$root getITerms] {
      if {[$term isOutputSignal] || [$term getInst] in $leaves} continue
      lappend loads [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
    }
    insert_buffer -buffer_cell $cts_root_buffer -load_pins $loads \
      -buffer_name clkbuf_register_delay_$stage -net_name clknet_register_delay_$stage
    global_connect
    detailed_placement
    estimate_parasitics -placement
    puts "clock offset: [llength $loads] branches of [$root getName] take clkbuf_register_delay_$stage"
    foreach inst $partitions { puts [format "clock offset: %s %.1f ps" [$inst getName] [offset_of $inst]] }
  }
}

repair_timing -setup -setup_margin $cts_setup_margin {*}$place_repair_options
detailed_placement

# the kit's delay cells serve hold alone
unset_dont_use $hold_cells
estimate_parasitics -placement
repair_timing -hold -hold_margin $cts_hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts
report_clock_skew >> $::results/cts_report.txt
save_stage
