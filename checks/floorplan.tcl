# LEVEL, FLOW_IN, FLOW_OUT, FLOORPLAN_STAGE and CHECK_RESULTS. The stage is
# "start" for the database before global placement, where only the starting
# utilization is judged, or "placed" for every other test.
source flow/load.tcl
source checks/common.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set partitions {rts_slice rts_bufmgr}

proc box_of {box} {
  lmap edge {xMin yMin xMax yMax} { microns [$box $edge] }
}

proc bloated {box margin} {
  lassign $box left bottom right top
  list [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] [expr {$top + $margin}]
}

proc clipped {box bounds} {
  lassign $box left bottom right top
  lassign $bounds bound_left bound_bottom bound_right bound_top
  list [expr {max($left, $bound_left)}] [expr {max($bottom, $bound_bottom)}] \
    [expr {min($right, $bound_right)}] [expr {min($top, $bound_top)}]
}

proc overlap {first second} {
  lassign $first a_left a_bottom a_right a_top
  lassign $second b_left b_bottom b_right b_top
  expr {$a_left < $b_right && $b_left < $a_right && $a_bottom < $b_top && $b_bottom < $a_top}
}

# area of a union of boxes, cell by cell of the grid that their edges span
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box left bottom right top
    lappend xs $left $right
    lappend ys $bottom $top
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set x0 [lindex $xs [expr {$i - 1}]]
    set x1 [lindex $xs $i]
    for {set j 1} {$j < [llength $ys]} {incr j} {
      set y0 [lindex $ys [expr {$j - 1}]]
      set y1 [lindex $ys $j]
      set centre [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
      foreach box $boxes {
        lassign $box left bottom right top
        lassign $centre x y
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
          set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
          break
        }
      }
    }
  }
  return $area
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set core_box [box_of $core]
lassign $core_box core_left core_bottom core_right core_top
lassign [box_of $die] die_left die_bottom die_right die_top

if {$::env(FLOORPLAN_STAGE) eq "start"} {
  # Starting utilization: standard cells with scan flops, clock gates and
  # taps, over the core less every macro with a 2 um halo on each side, as
  # the specification counts it. The band of 64% to 68% allows for the
  # cell area moving by some 3% between syntheses of one RTL, since the
  # outline is fixed at RTL freeze and can't follow.
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set kept_out {}
  foreach inst $macros { lappend kept_out [clipped [bloated [box_of [$inst getBBox]] 2.0] $core_box] }
  set free [expr {($core_right - $core_left) * ($core_top - $core_bottom) - [union_area $kept_out]}]
  set utilization [expr {100.0 * $cell_area / $free}]
  set text [format "%.1f%% at the start of placement (%.0f um2 of cells over %.0f um2), target 66%%" $utilization $cell_area $free]
  if {$level in $partitions} {
    verdict utilization [expr {$utilization >= 64.0 && $utilization <= 68.0}] "$text, 64% to 68% accepted"
  } else {
    note utilization "$text, not a target at the top"
  }
  verdicts_end
  exit
}

# Keep-outs: each SRAM needs a halo of at least 2 um, the figure that the
# cell budget counts, and a hardened partition at the top the flow's own
# halo. Each side is kept out by the instance's halo, by a hard placement
# blockage or by rows cut back from it, and no standard cell may stand in it.
set memories_here {}
foreach inst $macros {
  if {[[$inst getMaster] getName] in $memories} { lappend memories_here $inst }
}
set faults {}
if {[llength $memories_here] && $macro_halo < 2.0} { lappend faults "the flow's halo is $macro_halo um" }
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { lappend blockages [box_of [$blockage getBBox]] }
}
set rows [lmap row [$block getRows] { box_of [$row getBBox] }]
set cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} { lappend cells [list [$inst getName] [box_of [$inst getBBox]]] }
}
foreach inst $macros {
  set name [$inst getName]
  set margin [expr {$inst in $memories_here ? 2.0 : max($macro_halo, 0.001)}]
  set box [box_of [$inst getBBox]]
  lassign $box left bottom right top
  set halo [$inst getHalo]
  set declared [expr {$halo ne "NULL" && min([microns [$halo xMin]], [microns [$halo yMin]], [microns [$halo xMax]], [microns [$halo yMax]]) >= $margin}]
  if {!$declared} {
    set declared 1
    foreach side [list \
        [list [expr {$left - $margin}] $bottom $left $top] [list $right $bottom [expr {$right + $margin}] $top] \
        [list [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] $bottom] \
        [list [expr {$left - $margin}] $top [expr {$right + $margin}] [expr {$top + $margin}]]] {
      lassign [clipped $side $core_box] side_left side_bottom side_right side_top
      if {$side_left >= $side_right || $side_bottom >= $side_top} continue
      set strip [list $side_left $side_bottom $side_right $side_top]
      set covered 1
      foreach row $rows {
        if {[overlap $row $strip]} { set covered 0 }
      }
      foreach blockage $blockages {
        lassign $blockage b_left b_bottom b_right b_top
        if {$b_left <= $side_left && $b_bottom <= $side_bottom && $b_right >= $side_right && $b_top >= $side_top} { set covered 1 }
      }
      if {!$covered} { set declared 0 }
    }
  }
  if {!$declared} { lappend faults "$name has no keep-out of $margin um" }
  set ring [bloated $box $margin]
  set inside {}
  foreach cell $cells {
    lassign $cell cell_name cell_box
    if {[overlap $cell_box $ring]} { lappend inside $cell_name }
  }
  if {[llength $inside]} { lappend faults "$name has [llength $inside] cells within $margin um [some $inside 2]" }
}
verdict halos [expr {[llength $faults] == 0}] "[llength $macros] macros, [llength $faults] faults [some $faults 4]"

# Pin sides. A pin lies on its edge when its shape touches the die boundary,
# with no tolerance, since pin placement puts every pin on the boundary.
set sides [dict get {
  rts_slice {{frag_* south} {fdesc_* north}}
  rts_bufmgr {{alloc_* south} {bwr_* north}}
  linth_rts {{frag_* south} {alloc_* south} {fdesc_* north} {efree_* north} {ring_* west} {pon_tick west} {clk north}
    {{scan_*\[[0-9]\]} north} {{scan_*\[[0-6][0-9]\]} north} {{scan_*\[7[01]\]} north} {{scan_*\[7[2-8]\]} east}
    {scan_en east} {scan_mode east}}
} $level]
set faults {}
set judged 0
foreach rule $sides {
  lassign $rule pattern side
  set matched 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    incr matched
    incr judged
    set shapes 0
    set away 0
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        incr shapes
        lassign [box_of $shape] left bottom right top
        switch $side {
          south { set on [expr {$bottom == $die_bottom}] }
          north { set on [expr {$top == $die_top}] }
          west { set on [expr {$left == $die_left}] }
          east { set on [expr {$right == $die_right}] }
        }
        if {!$on} { incr away }
      }
    }
    if {$shapes == 0 || $away} { lappend faults "[$bterm getName] off the $side edge" }
  }
  if {$matched == 0} { lappend faults "no port matches $pattern" }
}
verdict pins [expr {[llength $faults] == 0}] "$judged ports judged, [llength $faults] faults [some $faults]"

# In a partition every SRAM faces its pins inwards: those west of the
# core's centre are mirrored (MY), those east of it stand as drawn (R0).
if {$level in $partitions} {
  set middle [expr {($core_left + $core_right) / 2}]
  set faults {}
  foreach inst $memories_here {
    lassign [box_of [$inst getBBox]] left bottom right top
    set wanted [expr {($left + $right) / 2 < $middle ? "MY" : "R0"}]
    if {[$inst getOrient] ne $wanted} { lappend faults "[$inst getName] is [$inst getOrient], not $wanted" }
  }
  verdict orientation [expr {[llength $memories_here] && [llength $faults] == 0}] \
    "[llength $memories_here] SRAMs, [llength $faults] facing outwards [some $faults 4]"
}

# At the top the partitions stand in one row, the buffer manager in the
# middle, with channels of at most 10 um, the specification's limit. The
# die is about 2:1, which is taken as 1.9 to 2.1 because the outline
# follows the row of partitions and the bands above and below it.
if {$level ni $partitions} {
  set row {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] in $partitions} { lappend row [list [microns [[$inst getBBox] xMin]] $inst] }
  }
  set row [lsort -real -index 0 $row]
  set faults {}
  set widest 0.0
  for {set i 1} {$i < [llength $row]} {incr i} {
    set west [lindex $row [expr {$i - 1}] 1]
    set east [lindex $row $i 1]
    set channel [expr {[microns [[$east getBBox] xMin]] - [microns [[$west getBBox] xMax]]}]
    set widest [expr {max($widest, $channel)}]
    if {$channel < 0 || $channel > 10.0} { lappend faults [format "%.2f um between %s and %s" $channel [$west getName] [$east getName]] }
  }
  set order [lmap entry $row { [[lindex $entry 1] getMaster] getName }]
  if {$order ne {rts_slice rts_slice rts_bufmgr rts_slice rts_slice}} { lappend faults "the row from the west is {$order}" }
  verdict channels [expr {[llength $faults] == 0}] [format "%d partitions, widest channel %.2f um %s" [llength $row] $widest [some $faults]]

  set ratio [expr {($die_right - $die_left) / ($die_top - $die_bottom)}]
  verdict aspect [expr {$ratio >= 1.9 && $ratio <= 2.1}] \
    [format "die %.3f x %.3f um, %.2f:1, 1.9 to 2.1 accepted" [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] $ratio]
}

# Routing layers: the partitions route and bring their supply up to M6, the
# top routes signals up to M7 and runs its supply on M8 and M9. Both the
# flow's settings and the shapes in the database are held to them.
proc layer_number {name} {
  if {[regexp {^M(\d+)$} $name -> number]} { return $number }
  return 99
}
if {$level in $partitions} {
  set signal_top 6
  set supply_layers {M6}
  set supply_pins M6
} else {
  set signal_top 7
  set supply_layers {M8 M9}
  set supply_pins M9
}
set supply_top [layer_number [lindex $supply_layers end]]
set faults {}
foreach layer [concat $pin_hor_layers $pin_ver_layers] {
  if {[layer_number $layer] > $signal_top} { lappend faults "pins set on $layer" }
}
set strap_layers [lmap strap $pdn_straps { lindex $strap 0 }]
foreach layer $strap_layers {
  if {[layer_number $layer] > $supply_top} { lappend faults "straps set on $layer" }
}
foreach layer $supply_layers {
  if {$layer ni $strap_layers} { lappend faults "no straps set on $layer" }
}
if {$pdn_pin_layers ne $supply_pins} { lappend faults "supply pins set on $pdn_pin_layers" }
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$supply ? $layer ne $supply_pins : [layer_number $layer] > $signal_top} { lappend faults "[$bterm getName] on $layer" }
    }
  }
}
set wired {}
set wire_shapes [odb::dbWireShapeItr]
set wire_shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} { dict set wired supply [[$shape getTechLayer] getName] 1 }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    $wire_shapes begin [$net getWire]
    while {[$wire_shapes next $wire_shape]} {
      if {![$wire_shape isVia]} { dict set wired signal [[$wire_shape getTechLayer] getName] 1 }
    }
  }
}
if {[dict exists $wired supply]} {
  foreach layer [dict keys [dict get $wired supply]] {
    if {[layer_number $layer] > $supply_top} { lappend faults "supply wires on $layer" }
  }
}
foreach layer $supply_layers {
  if {![dict exists $wired supply $layer]} { lappend faults "no supply wires on $layer" }
}
if {[dict exists $wired signal]} {
  foreach layer [dict keys [dict get $wired signal]] {
    if {[layer_number $layer] > $signal_top} { lappend faults "signal wires on $layer" }
  }
}
set routing_top [$block getMaxRoutingLayer]
if {$routing_top > 0 && $routing_top > $signal_top} { lappend faults "routing allowed up to layer $routing_top" }
verdict layers [expr {[llength $faults] == 0}] "signals up to M$signal_top, supply on [join $supply_layers { and }], [llength $faults] faults [some $faults]"

# Scan chains, traced from each scan_in port through buffers, scan flops,
# scan muxes and partitions to a scan_out port. The chain counts are those
# of the interface manual (section Top ports). Each chain holds one clock
# and at most 1,000 flops, and every flop but the first stage of a
# synchronizer is on a chain, as the specification asks.
set chains_of [dict get {
  rts_slice {clk {0 15}}
  rts_bufmgr {clk {0 7}}
  linth_rts {rts_slice {0 63} rts_bufmgr {64 71} clk {72 77} ring_clk {78 78}}
} $level]
set chain_count [expr {[lindex [dict values $chains_of] end 1] + 1}]

set register_masters {}
foreach cell [all_registers -cells] { dict set register_masters [get_property $cell ref_name] 1 }
set flops {}
set flop_set {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [dict exists $register_masters [$master getName]]} {
    lappend flops $inst
    dict set flop_set $inst 1
  }
}

# the synchronizer wrappers (sync_2ff, reset_sync) name their first stage stage1
proc first_stage {inst} { regexp {(^|\.)stage1(\\?\[\d+\\?\])?(\$|$)} [$inst getName] }
# a buffer or inverter: one signal input and one signal output, which
# covers the kit's clock inverters that repair also uses
proc is_buffer {inst} {
  set master [$inst getMaster]
  if {![dict exists $::one_in_one_out $master]} {
    set inputs 0
    set outputs 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ne "SIGNAL"} continue
      if {[$term getIoType] eq "INPUT"} { incr inputs }
      if {[$term getIoType] eq "OUTPUT"} { incr outputs }
    }
    dict set ::one_in_one_out $master [expr {![$master isBlock] && $inputs == 1 && $outputs == 1}]
  }
  dict get $::one_in_one_out $master
}
set one_in_one_out {}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc inverts {inst} {
  get_property [lindex [get_lib_cells */[[$inst getMaster] getName]] 0] is_inverter
}

# nets of scan_en and its buffer tree, with the level that each has in shift
# (0 behind an odd count of inverters)
set enable_nets {}
set pending [list [list [[$block findBTerm scan_en] getNet] 1]]
while {[llength $pending]} {
  lassign [lindex $pending 0] net polarity
  set pending [lrange $pending 1 end]
  if {[dict exists $enable_nets $net]} continue
  dict set enable_nets $net $polarity
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst] && [output_net $inst] ne "NULL"} {
      lappend pending [list [output_net $inst] [expr {[inverts $inst] ? !$polarity : $polarity}]]
    }
  }
}

proc level_in_shift {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL" || ![dict exists $::enable_nets $net]} { return "" }
  dict get $::enable_nets $net
}

# The scan swap builds the mux as A1 data, A2 scan_en_n, B1 chain and B2
# scan_en. Repair may rebuild the gate with the pairs or the pins of a pair
# swapped, so the chain may enter on any pin whose partner is high in shift,
# as long as the other pair holds a net that is low in shift.
proc selects_in_shift {inst pin} {
  if {![regexp {^AO22x} [[$inst getMaster] getName]]} { return 0 }
  set partners {A1 A2 A2 A1 B1 B2 B2 B1}
  if {![dict exists $partners $pin]} { return 0 }
  set others [expr {[string index $pin 0] eq "A" ? {B1 B2} : {A1 A2}}]
  set blocked 0
  foreach other $others {
    if {[level_in_shift $inst $other] eq "0"} { set blocked 1 }
  }
  expr {[level_in_shift $inst [dict get $partners $pin]] eq "1" && $blocked}
}

# The next stop after a net: {flop INST}, {block ITERM}, {port BTERM} or
# {fork TEXT}. Buffers and inverters are passed, and so is the AO22 that
# selects the net in shift, the mux of a flop without a scan twin, whose
# output then reaches that flop's D through buffers.
proc next_stop {start} {
  set found {}
  set pending [list [list $start 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net muxed
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {!$muxed && [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        if {!$muxed && [string match scan_in* $pin]} { lappend found [list block $iterm] }
      } elseif {[dict exists $::flop_set $inst]} {
        if {$pin eq ($muxed ? "D" : "SI")} { lappend found [list flop $inst] }
      } elseif {[is_buffer $inst]} {
        lappend pending [list [output_net $inst] $muxed]
      } elseif {!$muxed && [selects_in_shift $inst $pin]} {
        lappend pending [list [output_net $inst] 1]
      }
    }
  }
  if {[llength $found] == 1} { return [lindex $found 0] }
  if {[llength $found] == 0} { return [list fork "nothing on the chain reads [$start getName]"] }
  set names [lmap place $found { lassign $place kind object; string cat $kind " " [$object getName] }]
  return [list fork "[llength $found] places follow [some $names 3]"]
}

set faults {}
set on_chain {}
set lengths {}
set clock_faults {}
set ports [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*}]]
if {$ports != $chain_count} { lappend faults "$ports scan_in ports for $chain_count chains" }
dict for {owner range} $chains_of {
  lassign $range first last
  for {set chain $first} {$chain <= $last} {incr chain} {
    set start [$block findBTerm "scan_in\[$chain\]"]
    if {$start eq "NULL"} continue
    set stop [next_stop [$start getNet]]
    set members {}
    set blocks {}
    while {[lindex $stop 0] in {flop block}} {
      lassign $stop kind object
      if {$kind eq "block"} {
        lappend blocks $object
        set far [[$object getInst] findITerm [string map {scan_in scan_out} [[$object getMTerm] getName]]]
        set stop [next_stop [$far getNet]]
        continue
      }
      if {[dict exists $on_chain $object]} {
        set stop [list fork "[$object getName] twice"]
        break
      }
      dict set on_chain $object $chain
      lappend members $object
      set stop [next_stop [[$object findITerm QN] getNet]]
    }
    lassign $stop kind object
    if {$kind ne "port" || [$object getName] ne "scan_out\[$chain\]"} {
      lappend faults "chain $chain stops after [llength $members] flops: [expr {$kind eq "port" ? "at [$object getName]" : $object}]"
    }
    dict set lengths $chain [llength $members]
    set passed [lmap iterm $blocks { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    if {$owner in $partitions} {
      set pin "scan_in\[[expr {($chain - $first) % ($owner eq "rts_slice" ? 16 : 8)}]\]"
      set iterm [lindex $blocks 0]
      if {[llength $members] || [llength $blocks] != 1 || [[[$iterm getInst] getMaster] getName] ne $owner
          || [[$iterm getMTerm] getName] ne $pin} {
        lappend faults "chain $chain passes [llength $members] flops and {$passed}, not $owner/$pin alone"
      }
      continue
    }
    if {[llength $blocks]} { lappend faults "chain $chain passes {$passed}" }
    foreach flop $members {
      set clocks [lmap clock [get_property [sta::find_pin [$flop getName]/CLK] clocks] { get_name $clock }]
      if {$clocks ne $owner} { lappend clock_faults "[$flop getName] on chain $chain has clocks {$clocks}" }
    }
  }
}

# the partitions' chains at the top: one slice for each run of sixteen
if {$level ni $partitions} {
  for {set slice 0} {$slice < 4} {incr slice} {
    set names {}
    for {set chain [expr {16 * $slice}]} {$chain < 16 * $slice + 16} {incr chain} {
      set start [$block findBTerm "scan_in\[$chain\]"]
      if {$start eq "NULL"} continue
      set stop [next_stop [$start getNet]]
      if {[lindex $stop 0] eq "block"} { dict set names [[[lindex $stop 1] getInst] getName] 1 }
    }
    if {[dict size $names] != 1} { lappend faults "chains [expr {16 * $slice}] to [expr {16 * $slice + 15}] enter {[dict keys $names]}" }
  }
}
verdict chains [expr {[llength $faults] == 0}] "$chain_count chains traced, [llength $faults] faults [some $faults 3]"

set missing {}
set first_on {}
foreach flop $flops {
  if {[first_stage $flop]} {
    if {[dict exists $on_chain $flop]} { lappend first_on [$flop getName] }
  } elseif {![dict exists $on_chain $flop]} {
    lappend missing [$flop getName]
  }
}
verdict chain_flops [expr {[llength $missing] + [llength $first_on] == 0}] \
  "[dict size $on_chain] of [llength $flops] flops on chains, [llength $missing] others off them [some $missing 3], [llength $first_on] first stages on them [some $first_on 2]"

verdict chain_clocks [expr {[llength $clock_faults] == 0}] "[llength $clock_faults] flops on the chain of another clock [some $clock_faults 3]"

# In the functional mode scan_en is 0, so the chain ends' data must reach
# nothing but a scan input that the enable deselects: each scan_in net,
# through its buffers, is read only by the chain's first stop, and every flop
# on a chain takes its SE from the enable at its level in shift.
proc entry_readers {net} {
  set readers {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend pending [output_net $inst]
      } else {
        lappend readers $iterm
      }
    }
  }
  return $readers
}
set entry_faults {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  if {$start eq "NULL"} continue
  set readers [entry_readers [$start getNet]]
  set names [lmap iterm $readers { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  if {[llength $readers] != 1} {
    lappend entry_faults "scan_in\[$chain\] reaches [llength $readers] pins [some $names 3]"
    continue
  }
  set reader [lindex $readers 0]
  set pin [[$reader getMTerm] getName]
  set inst [$reader getInst]
  if {[[$inst getMaster] isBlock]} {
    if {![string match scan_in* $pin]} { lappend entry_faults "scan_in\[$chain\] reaches [lindex $names 0]" }
  } elseif {!([dict exists $flop_set $inst] && $pin eq "SI") && ![selects_in_shift $inst $pin]} {
    lappend entry_faults "scan_in\[$chain\] reaches [lindex $names 0], not a scan input"
  }
}
dict for {flop chain} $on_chain {
  set enable [$flop findITerm SE]
  if {$enable eq "NULL"} continue
  if {[level_in_shift $flop SE] ne "1"} { lappend entry_faults "[$flop getName] on chain $chain has SE off the enable" }
}
verdict chain_entries [expr {[llength $entry_faults] == 0}] \
  "$chain_count chain ends read only by a deselected scan input, [llength $entry_faults] faults [some $entry_faults 3]"

set longest 0
set over {}
dict for {chain length} $lengths {
  set longest [expr {max($longest, $length)}]
  if {$length > 1000} { lappend over "chain $chain" }
}
verdict chain_length [expr {[llength $over] == 0}] "longest chain $longest flops, at most 1000 accepted [some $over]"

# Spare cells are named spare_CLUSTER_KIND. A cluster holds one cell of
# each kind in the settings, in any of the kit's thresholds, FIRM or FIXED
# so that no later stage moves it.
set faults {}
foreach {setting empty} {spare_cells {} spare_pitch 0 spare_clock {}} {
  if {![info exists $setting]} {
    lappend faults "the settings have no $setting"
    set $setting $empty
  }
}
set clusters {}
set spare_count 0
set spare_kinds [dict keys $spare_cells]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  incr spare_count
  set kind ""
  foreach candidate $spare_kinds {
    if {[string match *_$candidate $name]} { set kind $candidate }
  }
  if {$kind eq ""} {
    lappend faults "$name is of no spare kind"
    continue
  }
  set cluster [string range $name 6 end-[expr {[string length $kind] + 1}]]
  dict set clusters $cluster $kind $inst
  set master [[$inst getMaster] getName]
  if {![regexp "^[dict get $spare_cells $kind]_ASAP7_75t_(R|L|SL)\$" $master]} { lappend faults "$name is $master" }
  if {[$inst getPlacementStatus] ni {FIRM FIXED}} { lappend faults "$name is [$inst getPlacementStatus]" }
}
set added 0
dict for {cluster cells} $clusters {
  if {[string match extra_* $cluster]} { incr added }
  set missing [lmap kind $spare_kinds { if {[dict exists $cells $kind]} continue; set kind }]
  if {[llength $missing]} { lappend faults "cluster $cluster lacks [join $missing {, }]" }
}
if {[dict size $clusters] == 0} { lappend faults "no spare clusters" }
verdict spares [expr {[llength $faults] == 0}] \
  "[dict size $clusters] clusters ([expr {[dict size $clusters] - $added}] on the grid, $added added), $spare_count spare cells, [llength $faults] faults [some $faults 4]"

# Distance from each logic cell to its nearest cluster, centre to centre.
# The search widens over buckets of one pitch, ring by ring, until no
# bucket left unread can hold a nearer cluster.
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} { return 0 }
  if {[string match spare_* [$inst getName]] || ![$inst isPlaced]} { return 0 }
  expr {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

proc centre_of {boxes} {
  set left [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set right [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  list [expr {($left + $right) / 2.0}] [expr {($bottom + $top) / 2.0}]
}

proc nearest_cluster {x y} {
  global bucket buckets rings
  set column [expr {int(floor($x / $bucket))}]
  set line [expr {int(floor($y / $bucket))}]
  set best -1
  set best_name ""
  for {set ring 0} {$ring <= $rings} {incr ring} {
    for {set i -$ring} {$i <= $ring} {incr i} {
      for {set j -$ring} {$j <= $ring} {incr j} {
        if {max(abs($i), abs($j)) != $ring} continue
        set key "[expr {$column + $i}] [expr {$line + $j}]"
        if {![dict exists $buckets $key]} continue
        foreach entry [dict get $buckets $key] {
          lassign $entry cx cy name
          set distance [expr {hypot($cx - $x, $cy - $y)}]
          if {$best < 0 || $distance < $best} {
            set best $distance
            set best_name $name
          }
        }
      }
    }
    if {$best >= 0 && $best <= $ring * $bucket} break
  }
  list $best $best_name
}

set logic_count 0
set farthest -1
set farthest_text ""
set beyond 0
if {[dict size $clusters] && $spare_pitch > 0} {
  set bucket [expr {$spare_pitch * [$block getDbUnitsPerMicron]}]
  set buckets {}
  dict for {cluster cells} $clusters {
    lassign [centre_of [lmap inst [dict values $cells] { $inst getBBox }]] x y
    dict lappend buckets "[expr {int(floor($x / $bucket))}] [expr {int(floor($y / $bucket))}]" [list $x $y $cluster]
  }
  set rings [expr {int(ceil(max([$die getDX], [$die getDY]) / $bucket)) + 1}]
  foreach inst [$block getInsts] {
    if {![is_logic $inst]} continue
    incr logic_count
    lassign [centre_of [list [$inst getBBox]]] x y
    lassign [nearest_cluster $x $y] distance cluster
    set distance [microns $distance]
    if {$distance > $spare_pitch} { incr beyond }
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_text "[$inst getName] from cluster $cluster"
    }
  }
}
if {$logic_count} {
  set text [format "%d logic cells, farthest %.2f um from its nearest cluster (%s), %d beyond %.1f um" \
    $logic_count $farthest $farthest_text $beyond $spare_pitch]
} else {
  set text "not measured, no clusters or no pitch"
}
verdict spare_distance [expr {$logic_count > 0 && $farthest <= $spare_pitch}] $text

# Each spare flop is on a chain, with SE from scan_en and CLK from the
# clock port, and D alone tied low. Repair rebuilds the scan_en tree with
# pairs of inverters, so SE and CLK may pass inverters as well as buffers,
# as long as their count is even.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# what drives a pin other than the port through buffers and inverter pairs
proc fed_from {inst pin port} {
  set net [[$inst findITerm $pin] getNet]
  set inversions 0
  for {set stage 0} {$stage < 100} {incr stage} {
    if {$net eq "NULL"} { return "nothing" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} continue
      if {[$bterm getName] ne $port} { return "port [$bterm getName]" }
      if {$inversions % 2} { return "$port through $inversions inverters" }
      return ""
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return "no driver on [$net getName]" }
    set cell [$driver getInst]
    if {![is_buffer $cell]} { return "[[$cell getMaster] getName] [$cell getName]" }
    if {[inverts $cell]} { incr inversions }
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return "over 100 stages"
}

set faults {}
set spare_flops 0
set chained 0
dict for {cluster cells} $clusters {
  if {![dict exists $cells flop]} continue
  set flop [dict get $cells flop]
  set name [$flop getName]
  incr spare_flops
  if {[dict exists $on_chain $flop]} {
    incr chained
  } else {
    set input [[$flop findITerm SI] getNet]
    if {$input eq "NULL" || ([driver_of $input] eq "" && [llength [$input getBTerms]] == 0)} {
      lappend faults "$name has SI undriven"
    } else {
      lappend faults "$name is on no chain"
    }
  }
  set stop [next_stop [[$flop findITerm QN] getNet]]
  if {[lindex $stop 0] ni {flop block port}} { lappend faults "$name/QN: [lindex $stop 1]" }
  set source [fed_from $flop SE scan_en]
  if {$source ne ""} { lappend faults "$name/SE from $source" }
  set source [fed_from $flop CLK $spare_clock]
  if {$source ne ""} { lappend faults "$name/CLK from $source" }
  set data [[$flop findITerm D] getNet]
  set tie [expr {$data eq "NULL" ? "" : [driver_of $data]}]
  if {$tie eq "" || [[[$tie getInst] getMaster] getType] ne "CORE_TIELOW"} { lappend faults "$name/D not tied low" }
}
verdict spare_flops [expr {$spare_flops > 0 && [llength $faults] == 0}] \
  "$spare_flops spare flops, $chained of them on chains, [llength $faults] faults [some $faults 3]"

verdicts_end
