source flow/load.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_box [lmap edge {xMin yMin xMax yMax} { expr {double([$core $edge]) / $dbu} }]
lassign $core_box core_left core_bottom core_right core_top

# Each group takes the next instances of its master, in name order, and
# stacks them along its edge from the given end with the given gap between
# neighbours. Columns stand on the west and east edges, rows on the south and
# north edges.
set used {}
set reached {}
foreach group $macro_groups {
  set master [dict get $group master]
  set edge [dict get $group edge]
  set from [dict get $group from]
  set gap [dict get $group gap]
  set count [dict get $group count]
  set orient [dict get $group orient]

  set named [lmap inst [masters_matching [list $master]] { list [$inst getName] $inst }]
  set instances {}
  foreach pair [lsort -dictionary -index 0 $named] {
    set inst [lindex $pair 1]
    if {[llength $instances] == $count} break
    if {$inst ni $used} { lappend instances $inst }
  }
  if {[llength $instances] != $count} { error "macro group $master: [llength $instances] of $count instances found" }

  set inset [expr {[dict exists $group inset] ? [dict get $group inset] : 0.0}]
  set key $edge,$from,$inset
  if {![dict exists $reached $key]} {
    dict set reached $key [expr {[dict exists $group start] ? [dict get $group start] : 0.0}]
  }
  foreach inst $instances {
    set master_cell [$inst getMaster]
    set width [expr {double([$master_cell getWidth]) / $dbu}]
    set height [expr {double([$master_cell getHeight]) / $dbu}]
    set offset [dict get $reached $key]
    switch $edge {
      west  { set x [expr {$core_left + $inset}] }
      east  { set x [expr {$core_right - $inset - $width}] }
      south { set y [expr {$core_bottom + $inset}] }
      north { set y [expr {$core_top - $inset - $height}] }
    }
    switch $from {
      south { set y [expr {$core_bottom + $offset}] }
      north { set y [expr {$core_top - $offset - $height}] }
      west  { set x [expr {$core_left + $offset}] }
      east  { set x [expr {$core_right - $offset - $width}] }
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient

    # place_macro snaps to the track grid, which can carry an edge past the
    # core; step back inwards by the overshoot until it lies inside
    for {set try 0} {$try < 4} {incr try} {
      set box [$inst getBBox]
      set over_right [expr {double([$box xMax]) / $dbu - $core_right}]
      set over_top [expr {double([$box yMax]) / $dbu - $core_top}]
      set over_left [expr {$core_left - double([$box xMin]) / $dbu}]
      set over_bottom [expr {$core_bottom - double([$box yMin]) / $dbu}]
      if {max($over_right, $over_top, $over_left, $over_bottom) <= 0} break
      if {$over_right > 0} { set x [expr {$x - $over_right - 0.001}] }
      if {$over_top > 0} { set y [expr {$y - $over_top - 0.001}] }
      if {$over_left > 0} { set x [expr {$x + $over_left + 0.001}] }
      if {$over_bottom > 0} { set y [expr {$y + $over_bottom + 0.001}] }
      $inst setPlacementStatus PLACED
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    }
    $inst setPlacementStatus FIRM
    lappend used $inst

    # the next neighbour starts from where this one landed on the track grid
    set box [$inst getBBox]
    switch $from {
      south { set reached_to [expr {double([$box yMax]) / $dbu - $core_bottom}] }
      north { set reached_to [expr {$core_top - double([$box yMin]) / $dbu}] }
      west  { set reached_to [expr {double([$box xMax]) / $dbu - $core_left}] }
      east  { set reached_to [expr {$core_right - double([$box xMin]) / $dbu}] }
    }
    dict set reached $key [expr {$reached_to + $gap}]
    puts [format "macro %s %s at %.3f %.3f %s" [$inst getName] [$master_cell getName] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $orient]
  }
}

# taps; rows under a macro and its halo are cut
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# starting utilization with every flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master_cell [$inst getMaster]
  set area [expr {double([$master_cell getWidth]) * [$master_cell getHeight] / $dbu / $dbu}]
  set name [$master_cell getName]
  if {[$master_cell isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
}
puts [format "utilization: cells %.0f um2, macros %.0f um2, rows %.0f um2, %.1f%%" \
  $cell_area $macro_area $row_area [expr {100.0 * $cell_area / $row_area}]]

save_stage
