# FLAT_CORNER (SS or FF), FLAT_TOP, FLAT_PARTITIONS, FLAT_NETLIST_<level> and
# FLAT_SPEF_<level> for every level, FLAT_PARASITICS (spef or none),
# FLAT_CLOCKS (propagated or ideal), FLAT_SDC, FLAT_REPORT and CHECK_RESULTS
source flow/platform.tcl
source checks/common.tcl

set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set partitions $::env(FLAT_PARTITIONS)
set with_spef [expr {$::env(FLAT_PARASITICS) eq "spef"}]
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
set level flat.$corner
set core_clock clk
set lock_table u_lock
set offset_target 10.0

set lines {}
proc line {text} { lappend ::lines $text }

proc figure {key value} {
  set text [format "figure %s.%s %.1f" $::level $key $value]
  puts $::verdict_file $text
  puts $text
}

# inputs
set missing {}
foreach name [concat $top $partitions] {
  set netlist($name) $::env(FLAT_NETLIST_$name)
  set spef($name) $::env(FLAT_SPEF_$name)
  if {![file isfile $netlist($name)]} { lappend missing $netlist($name) }
  if {$with_spef && ![file isfile $spef($name)]} { lappend missing $spef($name) }
}
if {[llength $missing]} {
  verdict inputs 0 "missing [join $missing {, }]"
  verdicts_end
  exit 1
}
verdict inputs 1 "[llength [concat $top $partitions]] netlists[expr {$with_spef ? " and their parasitics" : ""}]"

foreach lib [concat [cell_libs $corner] [memory_libs $memories]] { read_liberty $lib }
foreach name [concat $partitions $top] { read_verilog $netlist($name) }
link_design -hier $top

set instances {}
foreach cell [get_cells * -filter "is_hierarchical == 1"] {
  set name [get_full_name $cell]
  if {[get_property $cell ref_name] in $partitions} { lappend instances $name }
}
if {![llength $instances]} {
  verdict inputs 0 "$top holds no instance of [join $partitions { or }]"
  verdicts_end
  exit 1
}

# parasitics and constraints
if {$propagated} { set ::clock_tree_built 1 }
if {$with_spef} {
  read_spef $spef($top)
  foreach instance $instances {
    read_spef -path $instance $spef([get_property [get_cells $instance] ref_name])
  }
}
read_sdc $::env(FLAT_SDC)

# The SDC's port loads replace what the top's parasitics gave those nets, so
# the top's file is read once more after it.
if {$with_spef} { read_spef $spef($top) }
if {$propagated} { set_propagated_clock [all_clocks] }

# The top's constraints name none of the memories, which have only a typical
# view. They get the same doubled derate that each partition's constraints
# give them.
foreach memory $memories {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$memory]
}

# Every driver of a loaded net must have parasitics from the files, or these
# belong to another layout.
if {$with_spef} {
  tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
  set bare {}
  foreach text [lsearch -all -inline -regexp [split $annotation \n] {^\s+\S+$}] {
    set name [string trim $text]
    set driver [expr {[llength [get_ports -quiet $name]] ? [get_ports $name] : [get_pins -quiet $name]}]
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"]]} { lappend bare $name }
  }
  verdict parasitics [expr {[llength $bare] == 0 && [string match "*Found*" $annotation]}] \
    "[llength $bare] drivers of loaded nets without parasitics [some $bare 3]"
}

set estimate {}
if {!$with_spef} { lappend estimate "no parasitics, so wires carry no delay" }
if {!$propagated} { lappend estimate "ideal clocks" }
if {[llength $estimate]} { note estimate "every figure is an estimate: [join $estimate {, }]" }

# groups by where a path starts and ends
set top_cells [get_cells * -filter "is_hierarchical == 0"]
foreach instance $instances {
  set cells [get_cells $instance/*]
  group_path -name $instance -from $cells -to $cells
}
group_path -name top -from [concat $top_cells [all_inputs]] -to [concat $top_cells [all_outputs]]
set crossing_groups [lsearch -all -inline -not -exact [sta::path_group_names] unconstrained]
foreach name [concat $instances top] {
  set crossing_groups [lsearch -all -inline -not -exact $crossing_groups $name]
}

proc home {pin} {
  set first [lindex [split [get_full_name $pin] /] 0]
  expr {$first in $::instances ? $first : "top"}
}

proc route {end} {
  return "[get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
}

# the sum of the negative slacks of the worst path to each endpoint
proc negative_total {args} {
  set total 0.0
  foreach end [find_timing_paths {*}$args -slack_max 0 -group_path_count 10000000 -endpoint_path_count 1] {
    set total [expr {$total + [get_property $end slack]}]
  }
  return $total
}

# the worst path and the total negative slack of path groups
proc measure {groups side} {
  set worst ""
  set total 0.0
  foreach group $groups {
    set ends [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} continue
    if {$worst eq "" || [get_property $ends slack] < [get_property $worst slack]} { set worst $ends }
    set total [expr {$total + [negative_total -path_group [list $group] -path_delay $side]}]
  }
  list $worst $total
}

# Every path left to the clocks' own groups must cross a boundary.
set stray {}
foreach side {max min} {
  foreach group $crossing_groups {
    foreach end [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
      if {[home [get_property $end startpoint]] eq [home [get_property $end endpoint]]} { lappend stray [route $end] }
    }
  }
}
verdict grouping [expr {[llength $stray] == 0}] "[llength $stray] paths left ungrouped that do not cross a boundary [some [lsort -unique $stray] 2]"

# slack by group
line [format "%-18s %10s %10s %10s %10s" group "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
set worst_paths {}
set sets [list chip {}]
foreach instance $instances { lappend sets $instance [list $instance] }
lappend sets crossing $crossing_groups top top
foreach {name groups} $sets {
  set row [format "%-18s" $name]
  foreach side {max min} check {setup hold} {
    if {$name eq "chip"} {
      set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      set worst [lindex $ends 0]
      set total [sta::total_negative_slack -$side]
    } else {
      lassign [measure $groups $side] worst total
    }
    if {$worst eq ""} {
      verdict $check.$name 0 "no $check path"
      append row [format " %10s %10s" - -]
      continue
    }
    set slack [get_property $worst slack]
    figure $name.${check}_wns_ps $slack
    figure $name.${check}_tns_ps $total
    verdict $check.$name [expr {$slack >= 0}] [format "worst %.1f ps, total %.1f ps, from %s" $slack $total [route $worst]]
    append row [format " %10.1f %10.1f" $slack $total]
    lappend worst_paths [format "%-8s %-18s %8.1f  %s" $check $name $slack [route $worst]]
  }
  line $row
}

# the claim loop of each lock table
set locked 0
foreach instance $instances {
  set cells [get_cells -quiet $instance/$lock_table.*]
  if {![llength $cells]} continue
  incr locked
  set row [format "%-18s" "$instance $lock_table"]
  foreach side {max min} check {setup hold} {
    set ends [find_timing_paths -from $cells -to $cells -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      verdict lock_$check.$instance 0 "no $check path from $lock_table back to $lock_table"
      append row [format " %10s %10s" - -]
      continue
    }
    set total [negative_total -from $cells -to $cells -path_delay $side]
    set slack [get_property $ends slack]
    figure lock.$instance.${check}_wns_ps $slack
    figure lock.$instance.${check}_tns_ps $total
    verdict lock_$check.$instance [expr {$slack >= 0}] [format "worst %.1f ps, total %.1f ps, from %s" $slack $total [route $ends]]
    append row [format " %10.1f %10.1f" $slack $total]
    lappend worst_paths [format "%-8s %-18s %8.1f  %s" $check "$instance lock" $slack [route $ends]]
  }
  line $row
}
if {!$locked} { verdict lock_setup.any 0 "no instance holds $lock_table" }

# clock arrival of each partition's registers against the top's own
line ""
if {$propagated} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $core_clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    dict lappend arrivals [home $pin] [expr {($early + $late) / 2}]
  }
  if {![dict exists $arrivals top]} {
    verdict offset.top 0 "no register of the top is clocked by $core_clock"
  } else {
    set times [dict get $arrivals top]
    set reference [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    figure offset.top.mean_arrival_ps $reference
    line [format "clock offset from the mean arrival at the top's %d registers (%.1f ps), target %.0f ps" \
      [llength $times] $reference $offset_target]
    line [format "%-18s %10s %10s %10s %10s" instance registers min mean max]
    foreach instance $instances {
      if {![dict exists $arrivals $instance]} {
        verdict offset.$instance 0 "no register of $instance is clocked by $core_clock"
        continue
      }
      set offsets [lmap time [dict get $arrivals $instance] { expr {$time - $reference} }]
      set low [tcl::mathfunc::min {*}$offsets]
      set high [tcl::mathfunc::max {*}$offsets]
      set mean [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
      figure offset.$instance.min_ps $low
      figure offset.$instance.mean_ps $mean
      figure offset.$instance.max_ps $high
      verdict offset.$instance [expr {abs($mean) <= $offset_target}] \
        [format "mean offset %.1f ps (%.1f to %.1f) against %.0f ps" $mean $low $high $offset_target]
      line [format "%-18s %10d %10.1f %10.1f %10.1f" $instance [llength $offsets] $low $mean $high]
    }
  }
} else {
  foreach instance $instances {
    verdict offset.$instance 0 "not measured, because the clocks are ideal"
  }
  line "clock offsets not measured: the clocks are ideal"
}

# report
set report [open $::env(FLAT_REPORT) w]
puts $report "Flat timing of $top at $corner, [expr {$with_spef ? "with each level's parasitics" : "without parasitics"}],\
  [expr {$propagated ? "clocks propagated" : "ideal clocks"}]."
if {[llength $estimate]} { puts $report "Every figure is an estimate ([join $estimate {, }])." }
puts $report "The SRAMs have typical views alone, so paths through them are estimates at every corner."
puts $report "Slack in ps. Groups by where paths start and end: inside one partition instance, crossing a boundary, or in the top alone.\n"
puts $report [join $lines \n]
puts $report "\nworst paths"
puts $report [join $worst_paths \n]
close $report

verdicts_end
