source flow/load.tcl

# scan_en and other wide nets get buffer trees from the fanout limit
set_max_fanout $place_max_fanout [current_design]

buffer_ports -buffer_cell $port_buffer

# Port buffers are held in a band along the edge that their pins stand on.
# Left free, the placer drew them towards the registers, and the slice's
# frame descriptor pins carried 13 fF of the partition's own wire into the
# top, which cost the top 160 ps against a share of 60.
if {$port_buffer_band > 0} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set band [expr {round($port_buffer_band * $dbu)}]
  set margin [expr {round(1.0 * $dbu)}]
  set sides {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set buffers {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $port_buffer} { lappend buffers [$iterm getInst] }
    }
    if {[llength $buffers] != 1} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [dict create \
      left [expr {$x - [$core xMin]}] right [expr {[$core xMax] - $x}] \
      bottom [expr {$y - [$core yMin]}] top [expr {[$core yMax] - $y}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    set along [expr {$side in {left right} ? $y : $x}]
    dict lappend sides $side [list [lindex $buffers 0] $along]
  }
  dict for {side entries} $sides {
    set positions [lmap entry $entries { lindex $entry 1 }]
    set low [expr {max([tcl::mathfunc::min {*}$positions] - $margin, \
      $side in {left right} ? [$core yMin] : [$core xMin])}]
    set high [expr {min([tcl::mathfunc::max {*}$positions] + $margin, \
      $side in {left right} ? [$core yMax] : [$core xMax])}]
    switch $side {
      left { set box [list [$core xMin] $low [expr {[$core xMin] + $band}] $high] }
      right { set box [list [expr {[$core xMax] - $band}] $low [$core xMax] $high] }
      bottom { set box [list $low [$core yMin] $high [expr {[$core yMin] + $band}]] }
      top { set box [list $low [expr {[$core yMax] - $band}] $high [$core yMax]] }
    }
    set fence [odb::dbRegion_create $block port_buffers_$side]
    $fence setRegionType INCLUSIVE
    odb::dbBox_create $fence {*}$box
    foreach entry $entries { $fence addInst [lindex $entry 0] }
    puts "port buffers: [llength $entries] on the $side edge, in [lmap value $box { expr {$value / double($dbu)} }]"
  }
}
global_placement -timing_driven -routability_driven -skip_initial_place -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin {*}$place_repair_options
detailed_placement
check_placement

estimate_parasitics -placement
report_stage place
save_stage
