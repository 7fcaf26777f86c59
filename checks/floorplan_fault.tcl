# LEVEL, FLOW_IN, FLOW_OUT and FLOORPLAN_FAULT. Writes FLOW_OUT.odb, a copy
# of the database with one fault in a spare cluster, for the floorplan
# check to find.
source flow/load.tcl

set block [ord::get_db_block]
set fault $::env(FLOORPLAN_FAULT)

# The cluster whose loss leaves a logic cell farthest from the rest: for
# each cell its second nearest cluster counts against its nearest one.
set boxes {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(.+)_flop$} [$inst getName] -> name]} { dict set boxes $name {} }
}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(.+)_[a-z]+[0-9]*$} [$inst getName] -> name] || ![dict exists $boxes $name]} continue
  set box [$inst getBBox]
  dict lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
if {[dict size $boxes] < 2} { error "floorplan fault: fewer than two spare clusters" }
set centres {}
dict for {name edges} $boxes {
  set xs {}
  set ys {}
  foreach {left bottom right top} $edges {
    lappend xs $left $right
    lappend ys $bottom $top
  }
  lappend centres [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}] $name]
}
set loss {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set first -1
  set second -1
  foreach centre $centres {
    lassign $centre centre_x centre_y name
    set distance [expr {hypot($centre_x - $x, $centre_y - $y)}]
    if {$first < 0 || $distance < $first} {
      set second $first
      set first $distance
      set owner $name
    } elseif {$second < 0 || $distance < $second} {
      set second $distance
    }
  }
  if {![dict exists $loss $owner] || [lindex [dict get $loss $owner] 0] < $second} { dict set loss $owner [list $second [$inst getName]] }
}
set cluster ""
dict for {name entry} $loss {
  if {$cluster eq "" || [lindex $entry 0] > [lindex [dict get $loss $cluster] 0]} { set cluster $name }
}
lassign [dict get $loss $cluster] distance cell
puts [format "cluster %s, whose loss leaves %s %.2f um from the next" $cluster $cell [expr {$distance / [$block getDbUnitsPerMicron]}]]
set flop [$block findInst spare_${cluster}_flop]

# Spare cells and tie nets are kept from repair with dont_touch, which
# blocks every edit of their connections, so it is lifted here first.
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  foreach touched [list [$iterm getNet] $net] {
    if {$touched ne "NULL"} { $touched setDoNotTouch 0 }
  }
  $inst setDoNotTouch 0
  $iterm disconnect
  if {$net ne "NULL"} { $iterm connect $net }
}

# the chain closed over the flop: what its QN drove now hangs on its SI net
proc bypass {flop} {
  set chain_in [[$flop findITerm SI] getNet]
  set chain_out [[$flop findITerm QN] getNet]
  foreach iterm [$chain_out getITerms] {
    if {[$iterm isInputSignal]} { rewire [$iterm getInst] [[$iterm getMTerm] getName] $chain_in }
  }
  foreach bterm [$chain_out getBTerms] {
    $bterm disconnect
    $bterm connect $chain_in
  }
  rewire $flop SI NULL
}

switch $fault {
  cluster {
    bypass $flop
    set nets [lmap net [$block getNets] { if {[string match spare_${cluster}_* [$net getName]]} { set net } else continue }]
    foreach net $nets { $net setDoNotTouch 0 }
    set removed 0
    foreach inst [$block getInsts] {
      if {[string match spare_${cluster}_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    foreach net $nets { odb::dbNet_destroy $net }
    puts "cluster $cluster removed, $removed cells"
  }
  cell {
    set xor [$block findInst spare_${cluster}_xor2]
    foreach pin {A B} { rewire $xor $pin NULL }
    odb::dbInst_destroy $xor
    [$block findInst spare_${cluster}_nand2] setPlacementStatus PLACED
    puts "spare_${cluster}_xor2 removed, spare_${cluster}_nand2 PLACED"
  }
  flop {
    bypass $flop
    puts "spare_${cluster}_flop taken off its chain"
  }
  enable {
    rewire $flop SE [$block findNet spare_${cluster}_low]
    puts "spare_${cluster}_flop/SE tied low"
  }
  clock {
    set gated ""
    foreach inst [masters_matching ICG*] {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set gated [$iterm getNet] }
      }
      if {$gated ne ""} break
    }
    if {$gated eq ""} { error "floorplan fault: no clock gate" }
    rewire $flop CLK $gated
    puts "spare_${cluster}_flop/CLK on [$gated getName]"
  }
  data {
    rewire $flop D [$block findNet spare_${cluster}_high]
    puts "spare_${cluster}_flop/D tied high"
  }
  default { error "floorplan fault: no fault named $fault" }
}

write_db $::env(FLOW_OUT).odb
