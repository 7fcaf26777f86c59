source flow/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set reach [expr {round($spare_reach * $dbu)}]

proc is_spare {inst} { string match spare_* [$inst getName] }

proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [is_spare $inst]} { return 0 }
  expr {![string match TAPCELL* [$master getName]]}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# rows by their lower edge, and the spans that fixed cells, macros with
# their halos and hard blockages take from each
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set taken [dict create]

proc take {left bottom right top} {
  global rows taken
  foreach entry $rows {
    lassign $entry row row_left row_bottom row_right row_top
    if {$row_top <= $bottom || $row_bottom >= $top || $row_right <= $left || $row_left >= $right} continue
    dict lappend taken [$row getName] [list $left $right]
  }
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] && ![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    take [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
  } else {
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc in_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} { return 1 }
  }
  return 0
}

# the free span nearest a point, in the rows within a few rows of it
proc free_place {x y width} {
  global rows taken
  set best {}
  set best_cost 0
  foreach entry $rows {
    lassign $entry row row_left row_bottom row_right row_top
    set dy [expr {abs(($row_bottom + $row_top) / 2 - $y)}]
    if {$dy > $::reach || $x < $row_left - $::reach || $x > $row_right + $::reach || $row_right - $row_left < $width} continue
    set site [[$row getSite] getWidth]
    set spans [expr {[dict exists $taken [$row getName]] ? [dict get $taken [$row getName]] : {}}]
    set start [expr {$row_left + max(0, ($x - $width / 2 - $row_left) / $site) * $site}]
    for {set step 0} {$step < 400} {incr step} {
      set found 0
      foreach sign {1 -1} {
        set left [expr {$start + $sign * $step * $site}]
        set right [expr {$left + $width}]
        if {$left < $row_left || $right > $row_right} continue
        set clear 1
        foreach span $spans {
          lassign $span span_left span_right
          if {$span_left < $right && $left < $span_right} { set clear 0; break }
        }
        if {!$clear} continue
        set cost [expr {abs($left + $width / 2 - $x) + $dy}]
        if {$best eq "" || $cost < $best_cost} { set best [list $row $left]; set best_cost $cost }
        set found 1
        break
      }
      if {$found || ($best ne "" && $step * $site > $best_cost)} break
    }
  }
  return $best
}

# threshold of the logic around a point, by count
proc local_vt {x y} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst $::logic {
    lassign [centre $inst] cx cy
    if {abs($cx - $x) > $::pitch / 2 || abs($cy - $y) > $::pitch / 2} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} { dict incr counts $vt }
  }
  if {[tcl::mathop::+ {*}[dict values $counts]] == 0} { return "" }
  lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0
}

set logic [lmap inst [$block getInsts] { if {[is_logic $inst]} { set inst } else continue }]
set clock_net [[$block findBTerm $spare_clock] getNet]
set scan_enable [$block findNet scan_en]
set clusters {}

# One cluster in a row, cells abutted. Inputs of NAND2 and AOI21 are tied
# high and all others low, so that every spare output is at a fixed level.
proc place_cluster {name x y {empty_vt ""}} {
  global block db spare_cells clock_net scan_enable clusters
  set vt [local_vt $x $y]
  if {$vt eq ""} { set vt $empty_vt }
  if {$vt eq ""} { return 0 }
  set masters {}
  set width 0
  foreach {kind base} $spare_cells {
    set master [$db findMaster ${base}_ASAP7_75t_$vt]
    if {$master eq "NULL"} { error "spare cells: no master ${base}_ASAP7_75t_$vt" }
    lappend masters $kind $master
    incr width [$master getWidth]
  }
  set place [free_place $x $y $width]
  if {$place eq ""} { return 0 }
  lassign $place row left
  set bottom [[$row getBBox] yMin]

  set high [odb::dbNet_create $block ${name}_high]
  set low [odb::dbNet_create $block ${name}_low]
  foreach net [list $high $low] { $net setSigType SIGNAL }
  set cursor $left
  foreach {kind master} $masters {
    set inst [odb::dbInst_create $block $master ${name}_$kind]
    $inst setOrient [$row getOrient]
    $inst setLocation $cursor $bottom
    $inst setPlacementStatus FIRM
    incr cursor [$master getWidth]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      set pin [$mterm getName]
      if {[string match TIEHI* [$master getName]]} { $iterm connect $high; continue }
      if {[string match TIELO* [$master getName]]} { $iterm connect $low; continue }
      if {[string match SDFH* [$master getName]]} {
        switch $pin {
          CLK { $iterm connect $clock_net }
          SE { $iterm connect $scan_enable }
          D { $iterm connect $low }
          QN { $iterm connect [odb::dbNet_create $block ${name}_${kind}_qn] }
        }
        continue
      }
      if {![$iterm isInputSignal]} continue
      if {$kind in {nand2 aoi21}} { $iterm connect $high } else { $iterm connect $low }
    }
    if {![string match SDFH* [$master getName]]} { $inst setDoNotTouch 1 }
  }
  foreach net [list $high $low] { $net setDoNotTouch 1 }
  take $left $bottom $cursor [[$row getBBox] yMax]
  lappend clusters [list $name [expr {($left + $cursor) / 2}] [expr {$bottom + [[$row getBBox] getDY] / 2}]]
  return 1
}

# clusters on a regular grid over the core, at each point with logic around
# it and rows that can take a cluster
set columns [expr {([$core xMax] - [$core xMin]) / $pitch}]
set lines [expr {([$core yMax] - [$core yMin]) / $pitch}]
set x0 [expr {[$core xMin] + (([$core xMax] - [$core xMin]) - ($columns - 1) * $pitch) / 2}]
set y0 [expr {[$core yMin] + (([$core yMax] - [$core yMin]) - ($lines - 1) * $pitch) / 2}]
set skipped 0
for {set j 0} {$j < $lines} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {$x0 + $i * $pitch}]
    set y [expr {$y0 + $j * $pitch}]
    if {[in_macro $x $y]} { incr skipped; continue }
    if {![place_cluster spare_${i}_$j $x $y]} { incr skipped }
  }
}
set on_grid [llength $clusters]

# Logic that the grid leaves out of reach, in channels and beside macros,
# gets a cluster of its own beside the farthest cell, until none is left.
# Cells that global placement left over a macro or off the rows are
# legalized onto rows later and are not counted here.
proc nearest {x y} {
  set best -1
  foreach cluster $::clusters {
    lassign $cluster name cx cy
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$best < 0 || $distance < $best} { set best $distance }
  }
  return $best
}
proc on_rows {x y} {
  foreach entry $::rows {
    lassign $entry row left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} { return 1 }
  }
  return 0
}
set points [lmap inst $logic {
  lassign [centre $inst] x y
  if {[in_macro $x $y] || ![on_rows $x $y]} continue
  list $x $y
}]

# Where placement adds most of a level's cells later, as the top's port and
# repair buffers, the free rows count as logic too, sampled every fifth row.
if {$spare_cover_rows} {
  set step [expr {round(3.0 * $dbu)}]
  set levels [lsort -integer -unique [lmap entry $rows { lindex $entry 2 }]]
  set sampled {}
  foreach level [lmap {level a b c d} $levels { set level }] { dict set sampled $level 1 }
  foreach entry $rows {
    lassign $entry row left bottom right top
    if {![dict exists $sampled $bottom]} continue
    for {set x [expr {$left + $step / 2}]} {$x < $right} {incr x $step} { lappend points [list $x [expr {($bottom + $top) / 2}]] }
  }
}

# each point's distance to its nearest cluster, brought up to date as
# clusters are added
set distances [lmap place $points { nearest {*}$place }]
set added 0
set unreachable 0
while {1} {
  set worst 0
  set worst_index -1
  set index 0
  foreach distance $distances {
    if {$distance > $worst} { set worst $distance; set worst_index $index }
    incr index
  }
  if {$worst <= $reach} break
  if {$added >= $spare_extra_limit} { error "spare cells: logic still [expr {$worst / double($dbu)}] um from a cluster" }
  lassign [lindex $points $worst_index] x y
  if {![place_cluster spare_extra_$added $x $y R]} {
    lset distances $worst_index -1
    incr unreachable
    continue
  }
  incr added
  lassign [lindex $clusters end] name cluster_x cluster_y
  set distances [lmap place $points distance $distances {
    if {$distance < 0} { set distance } else { expr {min($distance, hypot($cluster_x - [lindex $place 0], $cluster_y - [lindex $place 1]))} }
  }]
  if {[lindex $distances $worst_index] > $reach} { lset distances $worst_index -1; incr unreachable }
}
set worst [tcl::mathfunc::max 0 {*}$distances]

global_connect
set count 0
foreach inst [$block getInsts] { if {[is_spare $inst]} { incr count } }
puts [format "spare cells: %d clusters (%d on the %.1f um grid, %d grid points skipped, %d added), %d cells, farthest point %.2f um, %d points out of reach" \
  [llength $clusters] $on_grid $spare_pitch $skipped $added $count [expr {$worst / double($dbu)}] $unreachable]
save_stage
