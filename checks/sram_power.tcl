# tclsh checks/sram_power.tcl, with POWER_TOP, POWER_PARTITIONS,
# POWER_TABLE_<level> (the sign-off power run's instance table) for every
# level, POWER_REPORT and CHECK_RESULTS
source flow/platform.tcl
source checks/common.tcl

set top $::env(POWER_TOP)
set partitions $::env(POWER_PARTITIONS)
set levels [concat $partitions $top]

proc figure {key value} {
  set text [format "figure %s %s" $key [expr {[string is integer -strict $value] ? $value : [format %.3f $value]}]]
  puts $::verdict_file $text
  puts $text
}

# The specification assumes 3 mW for a 256x128 SRAM and 1.5 mW for any
# smaller one.
proc assumed_mw {memory} {
  if {![regexp {(\d+)x(\d+)} $memory -> words bits]} { return "" }
  expr {$words * $bits >= 256 * 128 ? 3.0 : 1.5}
}

proc stop {text} {
  set ::level chip
  verdict sram_power 0 $text
  verdicts_end
  exit 1
}

# rows of instance, cell and power in mW; the table's header names its columns
proc read_table {file} {
  set channel [open $file]
  set header [split [gets $channel] \t]
  set columns {}
  foreach name {instance cell total_w} {
    set index [lsearch -exact $header $name]
    if {$index < 0} { close $channel; stop "$file has no column $name (header: [join $header {, }])" }
    lappend columns $index
  }
  set rows {}
  while {[gets $channel text] >= 0} {
    if {[string trim $text] eq ""} continue
    set fields [split $text \t]
    lassign [lmap index $columns { lindex $fields $index }] instance cell watts
    if {![string is double -strict $watts]} { close $channel; stop "$file: no power for $instance ($watts)" }
    lappend rows [list $instance $cell [expr {1e3 * $watts}]]
  }
  close $channel
  return $rows
}

set missing {}
foreach level $levels {
  set table($level) $::env(POWER_TABLE_$level)
  if {![file isfile $table($level)]} { lappend missing $table($level) }
}
if {[llength $missing]} { stop "missing [join $missing {, }]" }

set lines [list [format "%-12s %-48s %-20s %9s %9s" level instance SRAM "mW" "assumed"]]
set below 0
foreach level $levels {
  set measured($level) 0.0
  set assumed($level) 0.0
  set under {}
  set count 0
  set copies($level) {}
  foreach row [read_table $table($level)] {
    lassign $row instance cell milliwatts
    if {$cell in $partitions} { dict incr copies($level) $cell }
    if {$cell ni $memories} continue
    set assumption [assumed_mw $cell]
    if {$assumption eq ""} { stop "no assumption for the SRAM $cell" }
    incr count
    set measured($level) [expr {$measured($level) + $milliwatts}]
    set assumed($level) [expr {$assumed($level) + $assumption}]
    if {$milliwatts < $assumption} { lappend under [format "%s %.2f mW" $instance $milliwatts] }
    lappend lines [format "%-12s %-48s %-20s %9.3f %9.1f" $level $instance $cell $milliwatts $assumption]
  }
  incr below [llength $under]
  figure $level.sram_count $count
  figure $level.sram_mw $measured($level)
  figure $level.sram_assumed_mw $assumed($level)
  if {$level in $partitions && $count == 0} {
    verdict sram_power 0 "no SRAM in $table($level)"
  } else {
    verdict sram_power [expr {[llength $under] == 0}] [format "%d SRAMs draw %.2f mW against %.1f mW assumed, %d below their assumption %s" \
      $count $measured($level) $assumed($level) [llength $under] [some $under 3]]
  }
}

# whole chip: the top's own SRAMs and each partition's once for every copy
set total $measured($top)
set total_assumed $assumed($top)
foreach level $partitions {
  if {![dict exists $copies($top) $level]} { stop "$table($top) lists no instance of $level" }
  set times [dict get $copies($top) $level]
  set total [expr {$total + $times * $measured($level)}]
  set total_assumed [expr {$total_assumed + $times * $assumed($level)}]
  lappend lines [format "%-12s %-48s %-20s %9.3f %9.1f" chip "$times x $level" "" [expr {$times * $measured($level)}] [expr {$times * $assumed($level)}]]
}
set level chip
figure chip.sram_mw $total
figure chip.sram_assumed_mw $total_assumed
verdict sram_power [expr {$total >= $total_assumed && $below == 0}] \
  [format "SRAMs draw %.2f mW against %.1f mW assumed, %d of them below their assumption" $total $total_assumed $below]
lappend lines [format "%-12s %-48s %-20s %9.3f %9.1f" chip total "" $total $total_assumed]

set report [open $::env(POWER_REPORT) w]
puts $report "SRAM power from each level's sign-off power run, beside the specification's assumption of 3 mW for each 256x128 SRAM and 1.5 mW for each smaller one. Every SRAM must draw at least its assumption, so that the static drop analysis covers it. The views are typical-only, so every figure is an estimate.\n"
puts $report [join $lines \n]
close $report

verdicts_end
