set stage_corners {SS FF}
set ::clock_tree_built 1
source flow/load.tcl

# The last misses are repaired on the extracted wires of the routed design,
# in rounds that route the touched nets again and are taken back where they
# lose. The router's report is written anew by each round's routing.
remove_fillers
set_routing_layers -signal $route_layers -clock $cts_layers
lassign [split $route_layers -] bottom top
set eco_route_options [list -output_drc $::results/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
  -droute_end_iter $route_iterations]

# Clock offsets of the partitions. A partition's registers are clocked at its
# clk pin's arrival plus its own insertion delay (from its views), which
# should match the mean arrival at the top's registers, at SS late and at FF
# early. A partition's pin gets the buffer ahead of it and the size of its
# own driver that bring the larger of the two offsets nearest zero, and the
# nets are routed again.
if {[llength $block_views]} {
  extract_parasitics -ext_model_file $rc_rules -for_timing
  read_constraints
  set block [ord::get_db_block]
  set top_pins {}
  foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set owner [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$owner getMaster] getType] eq "CORE"} { lappend top_pins $pin }
  }
  proc mean_of {pins property} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property $pin $property]}] }
    expr {$sum / [llength $pins]}
  }
  proc offsets {inst} {
    global top_pins insertions
    set pin [get_pins [$inst getName]/clk]
    lassign [dict get $insertions [[$inst getMaster] getName]] slow fast
    list [expr {[get_property $pin arrival_max_rise] + $slow - [mean_of $top_pins arrival_max_rise]}] \
      [expr {[get_property $pin arrival_min_rise] + $fast - [mean_of $top_pins arrival_min_rise]}]
  }
  proc larger {pair} { tcl::mathfunc::max {*}[lmap value $pair { expr {abs($value)} }] }
  set insertions {}
  foreach master $block_views {
    set file [open [block_folder $master]/views/${master}_SS.insertion]
    set slow [lindex [read $file] 0]
    close $file
    set file [open [block_folder $master]/views/${master}_FF.insertion]
    set fast [lindex [read $file] 1]
    close $file
    dict set insertions $master [list $slow $fast]
  }

  # a trial buffer ahead of a partition's pin, taken out again by undo
  proc trial {inst cell} {
    global block
    set name [$inst getName]
    insert_buffer -buffer_cell $cell -load_pins [list [get_pins $name/clk]] \
      -buffer_name clkbuf_offset_$name -net_name clknet_offset_$name
  }
  proc undo {inst feed buffer} {
    global block
    set pin_term [$inst findITerm clk]
    set own [$pin_term getNet]
    $pin_term disconnect
    $pin_term connect $feed
    odb::dbInst_destroy [$block findInst [get_full_name $buffer]]
    odb::dbNet_destroy $own
  }

  # the pin's own driver where it drives nothing else, and the best of its
  # sizes, left in place
  proc best_size {inst} {
    global sizes
    set feed [[$inst findITerm clk] getNet]
    set driver ""
    foreach term [$feed getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst] } }
    set now [offsets $inst]
    if {[llength [$feed getITerms]] != 2 || $driver eq "" || [[$driver getMaster] getName] ni $sizes} { return [list "" $now] }
    set best [$driver getMaster]
    foreach cell $sizes {
      $driver swapMaster [[ord::get_db] findMaster $cell]
      set next [offsets $inst]
      if {[larger $next] < [larger $now]} { set best [$driver getMaster]; set now $next }
    }
    $driver swapMaster $best
    list "[$driver getName] [$best getName]" $now
  }

  global_route -start_incremental
  set sizes [lsort -unique [concat $clock_offset_buffers $cts_buffers]]
  set touched {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $block_views} continue
    set feed [[$inst findITerm clk] getNet]
    set driver ""
    foreach term [$feed getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst] } }
    set driver_master [$driver getMaster]

    # no buffer or one of each size, each with the best size of its driver
    lassign [best_size $inst] sized best_offsets
    set best_buffer ""
    $driver swapMaster $driver_master
    foreach cell $clock_offset_buffers {
      set buffer [trial $inst $cell]
      lassign [best_size $inst] trial_sized next
      undo $inst $feed $buffer
      if {[larger $next] < [larger $best_offsets]} { set best_buffer $cell; set best_offsets $next }
    }
    if {$best_buffer ne ""} {
      trial $inst $best_buffer
      lappend touched $feed
    }
    lassign [best_size $inst] sized now
    puts [format "clock offset: %s buffer {%s} driver {%s}, %.1f ps at SS, %.1f ps at FF" [$inst getName] $best_buffer $sized {*}$now]
  }
  detailed_placement
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route {*}$eco_route_options
}

unset_dont_use $hold_cells
source tools/hooks/eco.tcl
set_dont_use $hold_cells

filler_placement $fill_cells
global_connect
check_placement

extract_parasitics -ext_model_file $rc_rules -for_timing
read_constraints
report_stage eco
save_stage
