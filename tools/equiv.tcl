# tclsh tools/equiv.tcl LEVEL DESIGN_JSON NETLIST HINTS FOLDER
# eqcheck refuses a path through a link and inputs in its own folder, so
# FOLDER is taken by its real path and every input goes into FOLDER/in.
package require json
lassign $argv level design_json netlist hints folder
set gatesyn [expr {[info exists ::env(GATESYN)] ? $::env(GATESYN) : "gatesyn"}]

file mkdir $folder/in
set folder [file dirname [file normalize $folder/in]]
set inputs $folder/in

set channel [open $design_json]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]
set clocks [lmap clock [dict get $design clocks] { dict get $clock port }]

source flow/platform.tcl
if {[info exists ::env(FLOW_SETTINGS)]} { source $::env(FLOW_SETTINGS) } else { source flow/$level.tcl }
set libraries [lmap file [concat [cell_libs SS] [memory_libs $synth_memories]] { file normalize $file }]

# reference from the RTL, without the scan outputs that the RTL ties low
set command [list $gatesyn ref --top $top --remove-port scan_out -o $inputs/ref.v --findings $inputs/findings.txt]
foreach file $libraries { lappend command --lib $file }
foreach {name value} $synth_parameters { lappend command -G $name=$value }
foreach box $synth_blackboxes { lappend command --blackbox $box }
exec {*}$command {*}[dict get $design files] >@ stdout 2>@ stderr

exec tclsh checks/drop_outputs.tcl $netlist $inputs/net.v $top scan_out
file delete -force $inputs/hints
file copy $hints $inputs/hints

# An x, an undriven net or a full or parallel case in the RTL may take any
# value in the netlist, as synthesis was free to choose it.
set channel [open $inputs/findings.txt]
set kinds [lmap line [split [read $channel] \n] { lindex [split $line] 0 }]
close $channel
set free_x [expr {[llength [lsearch -all -regexp $kinds {^(x|undriven|full_case|parallel_case)$}]] > 0}]

set job [open $folder/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap file $libraries { string cat ' $file ' }] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: [expr {$free_x ? "dont_care" : "free"}]"
puts $job "coarse_cells: true"
puts $job "clock: \[[join [lmap clock $clocks { string cat ' $clock ' }] {, }]\]"
if {[llength $clocks] > 1} { puts $job "control_rule: off" }
puts $job "constants: {scan_en: 0}"
if {[info exists ::env(EQUIV_RESET)] && $::env(EQUIV_RESET) ne ""} {
  puts $job "reset: {$::env(EQUIV_RESET): 0}"
  puts $job "reset_cycles: 3"
}
puts $job "hints: \['in/hints'\]"

# keys that the hints ask for, such as clock_gates: as_enables
set channel [open $inputs/hints/hints.lec]
foreach line [split [read $channel] \n] {
  if {[regexp {^# the job needs (\w+): (\S+)} $line -> key value]} { puts $job "$key: $value" }
}
close $channel

puts $job "budget_wall_s: [expr {[info exists ::env(EQUIV_WALL_S)] ? $::env(EQUIV_WALL_S) : 900}]"
puts $job "threads: [expr {[info exists ::env(EQUIV_THREADS)] ? $::env(EQUIV_THREADS) : 4}]"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job
