source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

proc place_on_edge {port edge offset} {
  global die_width die_height pin_hor_layers pin_ver_layers
  switch $edge {
    top    { place_pin -pin_name $port -layer [lindex $pin_ver_layers 0] -location [list $offset $die_height] -force_to_die_boundary }
    bottom { place_pin -pin_name $port -layer [lindex $pin_ver_layers 0] -location [list $offset 0] -force_to_die_boundary }
    left   { place_pin -pin_name $port -layer [lindex $pin_hor_layers 0] -location [list 0 $offset] -force_to_die_boundary }
    right  { place_pin -pin_name $port -layer [lindex $pin_hor_layers 0] -location [list $die_width $offset] -force_to_die_boundary }
  }
}

# The pin of a block that a port feeds or is fed by, through at most one
# cell (a reset gate at the top).
proc block_pin_of {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { return $iterm }
  }
  foreach iterm [$net getITerms] {
    foreach other [[$iterm getInst] getITerms] {
      set next [$other getNet]
      if {$other eq $iterm || $next eq "NULL" || [$next getSigType] ne "SIGNAL"} continue
      foreach far [$next getITerms] {
        if {[[[$far getInst] getMaster] isBlock]} { return $far }
      }
    }
  }
  error "pins: $port reaches no block"
}

# fixed pins, such as the clock at the middle of its edge
dict for {port place} $pin_fixed {
  place_on_edge $port {*}$place
}

# ports that pass straight to a block stand level with the block's own pin
foreach follow $pin_follow {
  lassign $follow edge patterns
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    set box [[block_pin_of $name] getBBox]
    if {$edge in {top bottom}} {
      place_on_edge $name $edge [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    } else {
      place_on_edge $name $edge [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    }
  }
}

# each other interface keeps to its stretch of edge, nearest the logic behind it
foreach region $pin_regions {
  lassign $region edge begin end patterns
  set names {}
  foreach port [get_ports $patterns] { lappend names [get_full_name $port] }
  set_io_pin_constraint -pin_names $names -region $edge:$begin-$end
}

place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -min_distance $pin_spacing -min_distance_in_tracks

save_stage
