# tclsh checks/slvt.tcl, with SLVT_TOP, SLVT_PARTITIONS, SLVT_NETLIST_<level>
# for every level, SLVT_REPORT and CHECK_RESULTS
source checks/common.tcl

set top $::env(SLVT_TOP)
set partitions $::env(SLVT_PARTITIONS)
set levels [concat $partitions $top]
set limit 28.0
set flavours {R L SL}

proc figure {key value} {
  set text [format "figure %s %s" $key [expr {[string is integer -strict $value] ? $value : [format %.2f $value]}]]
  puts $::verdict_file $text
  puts $text
}

# cells by flavour, and the partition instances of a netlist
proc count_cells {file} {
  set counts [dict create R 0 L 0 SL 0 other 0]
  set copies {}
  set channel [open $file]
  while {[gets $channel text] >= 0} {
    if {![regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(} $text -> cell instance]} continue
    if {$cell in {module input output inout wire reg assign}} continue
    if {$cell in $::partitions} {
      dict incr copies $cell
    } elseif {[regexp {_(R|L|SL)$} $cell -> flavour]} {
      dict incr counts $flavour
    } else {
      dict incr counts other
    }
  }
  close $channel
  list $counts $copies
}

set missing {}
foreach level $levels {
  set netlist $::env(SLVT_NETLIST_$level)
  if {![file isfile $netlist]} { lappend missing $netlist; continue }
  lassign [count_cells $netlist] counts($level) copies($level)
}
if {[llength $missing]} {
  set level chip
  verdict slvt 0 "missing [join $missing {, }]"
  verdicts_end
  exit 1
}

# the whole chip: the top's own cells and each partition once for every copy
set chip [dict create R 0 L 0 SL 0 other 0]
set times($top) 1
foreach level $partitions {
  set times($level) [expr {[dict exists $copies($top) $level] ? [dict get $copies($top) $level] : 0}]
}
foreach level $levels {
  if {$times($level) == 0} {
    set absent $level
    set level chip
    verdict slvt 0 "$top holds no instance of $absent"
    verdicts_end
    exit 1
  }
  dict for {flavour number} $counts($level) { dict incr chip $flavour [expr {$times($level) * $number}] }
}
set counts(chip) $chip
set times(chip) ""

set lines [list [format "%-12s %8s %8s %8s %8s %8s %8s %8s" level copies cells RVT LVT SLVT other "SLVT %"]]
foreach level [concat $levels chip] {
  set cells [tcl::mathop::+ {*}[dict values $counts($level)]]
  set share [expr {$cells ? 100.0 * [dict get $counts($level) SL] / $cells : 100.0}]
  figure $level.slvt_pct $share
  figure $level.cells $cells
  verdict slvt [expr {$cells > 0 && $share <= $limit}] [format "%.2f%% of %d cells are SLVT, limit %.0f%%" $share $cells $limit]
  lappend lines [format "%-12s %8s %8d %8d %8d %8d %8d %8.2f" $level $times($level) $cells \
    {*}[lmap flavour [concat $flavours other] { dict get $counts($level) $flavour }] $share]
}

set report [open $::env(SLVT_REPORT) w]
puts $report "Threshold flavours of the cells of each level's netlist, and of the whole chip with every partition counted once for each copy. Other cells are the SRAMs. The limit is [format %.0f $limit]% SLVT cells.\n"
puts $report [join $lines \n]
close $report

verdicts_end
