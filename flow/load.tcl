# environment of every stage: LEVEL, FLOW_IN (a database or the netlist), FLOW_OUT
source flow/platform.tcl
set level $::env(LEVEL)
set results [file dirname $::env(FLOW_OUT)]
if {[info exists ::env(FLOW_SETTINGS)]} { source $::env(FLOW_SETTINGS) } else { source flow/$level.tcl }

# views, at the slow corner unless a stage asks for another
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef [memory_lefs $macro_masters] { read_lef $lef }
set builds [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]

# a revision may take a partition's views from another folder of the build
proc block_folder {block} {
  global builds block_folders
  if {[info exists block_folders] && [dict exists $block_folders $block]} { return $builds/[dict get $block_folders $block] }
  return $builds/$block
}
foreach block $block_views { read_lef [block_folder $block]/views/$block.lef }
# A stage that repairs hold names its corners before it sources this file.
if {[info exists stage_corners] && [llength $stage_corners] > 1} {
  define_corners {*}$stage_corners
  foreach name $stage_corners {
    foreach lib [concat [cell_libs $name] [memory_libs $macro_masters]] { read_liberty -corner $name $lib }
    foreach block $block_views { read_liberty -corner $name [block_folder $block]/views/${block}_$name.lib }
  }
} else {
  foreach lib [cell_libs $corner] { read_liberty $lib }
  foreach lib [memory_libs $macro_masters] { read_liberty $lib }
  foreach block $block_views { read_liberty [block_folder $block]/views/${block}_$corner.lib }
}

set_dont_use $dont_use_cells

# design
if {[file extension $::env(FLOW_IN)] eq ".odb"} {
  read_db $::env(FLOW_IN)
} else {
  read_verilog $::env(FLOW_IN)
  link_design $top
}
source $platform_dir/setRC.tcl
set constraints [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : $sdc}]

# Once the tree stands, the SDC counts the port budgets from the clock pin
# nearest the registers' mean arrival, which it finds as the SDC is read. It
# is therefore read after the wires are estimated, and again by a stage
# that times with better wires (read_constraints): picked without wires,
# that pin stood 60 ps after the mean once they were estimated.
# Shift paths get hold repair only while the scan enable is free, so the
# flow lifts the functional mode's case analysis on it.
proc read_constraints {} {
  read_sdc $::constraints
  if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }
  unset_case_analysis [get_ports scan_en]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built && [file extension $::env(FLOW_IN)] eq ".odb"} {
  estimate_parasitics -placement
}
read_constraints

# each stage saves both: the router tool writes an .odb that openroad can't read
proc save_stage {} {
  write_db $::env(FLOW_OUT).odb
  write_def $::env(FLOW_OUT).def
}

proc attach {inst term net} {
  set iterm [$inst findITerm $term]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

proc masters_matching {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend found $inst; break }
    }
  }
  return $found
}

# slack, the worst paths with their depth, and design rules
proc report_stage {name} {
  set file $::results/${name}_report.txt
  set report [open $file w]
  puts $report "worst setup slack [format %.1f [sta::worst_slack -max]] ps"
  puts $report "total negative setup slack [format %.1f [sta::total_negative_slack -max]] ps"
  puts $report "worst hold slack [format %.1f [sta::worst_slack -min]] ps"
  close $report
  report_design_area >> $file
  report_checks -path_delay max -group_path_count 5 -fields {fanout} -digits 1 >> $file
  report_logic_depth_histogram >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
