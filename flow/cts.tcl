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
  set best ""
  set best_distance 0
  foreach net [tree_nets [$block findNet $root]] {
    set driver ""
    set registers 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} { set driver $load; continue }
      if {[[[$load getInst] getMaster] isSequential]} { incr registers }
    }
    if {$driver eq "" || $registers == 0} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} { set best $net; set best_distance $distance; set best_driver $driver }
  }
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
# offset left at SS, late arrivals, with the placement's wires:
if {[llength $block_views]} {
  set top_arrivals {}
  foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set owner [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$owner getMaster] getType] ne "CORE"} continue
    lappend top_arrivals [get_property $pin arrival_max_rise]
  }
  set top_mean [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $block_views} continue
    set file [open [block_folder $master]/views/${master}_SS.insertion]
    set insertion [lindex [read $file] 0]
    close $file
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    puts [format "clock offset: %s %.1f ps from the top's mean (pin %.1f ps, insertion %.1f ps, top %.1f ps)" \
      [$inst getName] [expr {$arrival + $insertion - $top_mean}] $arrival $insertion $top_mean]

    # Routed wires make a partition's pin later against the top's registers,
    # and the last stage can only delay a pin. A pin that is not ahead by
    # that much takes its driver's input one level up the tree.
    if {$arrival + $insertion - $top_mean > -$clock_offset_lead} {
      set driver ""
      foreach term [[[$inst findITerm clk] getNet] getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst] } }
      set input [$driver findITerm A]
      set parent ""
      foreach term [[$input getNet] getITerms] { if {[$term isOutputSignal]} { set parent [$term getInst] } }
      if {$parent eq "" || [$parent findITerm A] eq "NULL"} {
        puts "clock offset: [$inst getName] has no level of the tree above [$driver getName]"
        continue
      }
      set upper [[$parent findITerm A] getNet]
      $input disconnect
      $input connect $upper
      estimate_parasitics -placement
      set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
      puts [format "clock offset: %s %.1f ps once %s takes %s" \
        [$inst getName] [expr {$arrival + $insertion - $top_mean}] [$driver getName] [$upper getName]]
    }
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
