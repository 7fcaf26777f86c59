# gatesyn tools/synth.tcl LEVEL OUT_DIR THREADS FILE_LIST
lassign $argv level out_dir threads file_list

source flow/platform.tcl
if {[info exists ::env(FLOW_SETTINGS)]} { source $::env(FLOW_SETTINGS) } else { source flow/$level.tcl }
file mkdir $out_dir
set_thread_count $threads

# slow corner, all three thresholds, memories last
read_liberty [cell_libs SS]
read_liberty [memory_libs $synth_memories]
read_lef $tech_lef
read_lef $cell_lefs
read_lef [memory_lefs $synth_memories]

# scan flops are swapped in after the floorplan
set_dont_use [concat $dont_use_cells SDF*]

# registers as written, each with the value of its source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Enables become clock gates, with the test enable wired in the scan step.
# No gate goes behind one that the RTL instantiates: the tree clocks such a
# gate far ahead of its registers, and a late enable then misses setup.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits $synth_gate_min_bits -not_behind_gates

if {[llength $synth_resets]} { set_reset_inputs $synth_resets }

set sources {}
set list [open $file_list]
foreach line [split [read $list] \n] {
  if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $list

set rtl_options {}
foreach {name value} $synth_parameters { lappend rtl_options -parameter $name=$value }
foreach module $synth_blackboxes { lappend rtl_options -blackbox $module }
read_rtl -top $top {*}$rtl_options $sources

read_sdc -read_dir /opt/signoff $sdc

# a late derate above the layout's own leaves room for the scan flops'
# setup and for what placement loses
set_layout_estimate -figures [list derate $synth_extra_derate]

# A synthesis of changed RTL builds its operators as the base's did, so
# that the layout's change stays small.
set like [expr {[info exists ::env(SYNTH_LIKE)] ? [list -like $::env(SYNTH_LIKE)] : {}}]
synthesize -effort $synth_effort -stages $out_dir/stages {*}$like
report_choices > $out_dir/synth_choices.txt

report_results > $out_dir/synth_results.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_cell_usage > $out_dir/synth_cells.txt
write_register_record $out_dir/synth_registers.tsv
write_hints $out_dir/hints
write_netlist $out_dir/synth.v
