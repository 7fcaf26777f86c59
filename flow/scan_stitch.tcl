source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "scan stitch: no port $name" }
  return [$bterm getNet]
}

# A scan_out port is driven by a constant in the netlist. Free the net of its
# driver, and drop the driver with its input cone while nothing else reads it.
proc free_output {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set inputs {}
      foreach term [$driver getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend inputs [$term getNet] }
      }
      odb::dbInst_destroy $driver
      foreach input $inputs {
        if {[llength [$input getBTerms]] == 0 && [llength [$input getITerms]] == 1} {
          set source [[lindex [$input getITerms] 0] getInst]
          odb::dbInst_destroy $source
          odb::dbNet_destroy $input
        }
      }
    }
  }
}

# The pin through which a flop joins its chain: SI of a scan flop, or the
# second input of the gate that the scan swap put ahead of a flop with an
# asynchronous reset.
proc scan_input {flop} {
  set iterm [$flop findITerm SI]
  if {$iterm ne "NULL"} { return $iterm }
  set gate [[ord::get_db_block] findInst [$flop getName]_scan]
  if {$gate eq "NULL"} { return "" }
  return [$gate findITerm B1]
}

# flops by the clock that reaches them
set domains {}
foreach flop [masters_matching {SDFH* DFFASRHQN*}] {
  if {[scan_input $flop] eq ""} continue
  set clocks [get_property [sta::find_pin [$flop getName]/CLK] clocks]
  if {[llength $clocks] != 1} { error "scan stitch: [$flop getName] has clocks {[lmap c $clocks {get_name $c}]}" }
  dict lappend domains [get_name [lindex $clocks 0]] $flop
}

# Each clock's flops are cut into as many strips of equal count as it has
# chains, west to east. A chain runs down the western half of its strip and
# back up the eastern half, so it starts and ends at the north edge where
# its ports are.
proc place_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst
}

dict for {clock bits} $scan_chains {
  lassign $bits first last
  set chains [expr {$last - $first + 1}]
  if {![dict exists $domains $clock]} { error "scan stitch: no flops on $clock" }
  set flops [lsort -integer -index 0 [lmap flop [dict get $domains $clock] { place_of $flop }]]
  set total [llength $flops]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set begin [expr {$chain * $total / $chains}]
    set end [expr {($chain + 1) * $total / $chains - 1}]
    set strip [lrange $flops $begin $end]
    set half [expr {[llength $strip] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 1 [lrange $strip $half end]]
    set bit [expr {$first + $chain}]

    # A spare flop neither starts nor ends a chain, so that the registers at
    # the scan ports are the design's, clocked at the tree's mean.
    set order [concat $down $up]
    foreach end {0 end} step {1 -1} {
      set index [expr {$end eq "end" ? [llength $order] - 1 : 0}]
      set swap $index
      while {[string match spare_* [[lindex $order $swap 2] getName]]} { incr swap $step }
      set entry [lindex $order $index]
      lset order $index [lindex $order $swap]
      lset order $swap $entry
    }

    set previous [port_net scan_in\[$bit\]]
    foreach entry $order {
      set flop [lindex $entry 2]
      set iterm [scan_input $flop]
      if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
      $iterm connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    set out [[ord::get_db_block] findBTerm scan_out\[$bit\]]
    set constant [$out getNet]
    free_output $constant
    $out disconnect
    if {[llength [$constant getBTerms]] == 0 && [llength [$constant getITerms]] == 0} { odb::dbNet_destroy $constant }
    $out connect $previous
    puts "scan chain $bit on $clock: [llength $strip] flops"
  }
}

save_stage
