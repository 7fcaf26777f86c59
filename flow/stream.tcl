# tclsh flow/stream.tcl LEVEL DEF GDS: the routed DEF with every cell's own layout
lassign $argv level def_file gds_file
source flow/platform.tcl
source flow/$level.tcl

set builds [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set lefs [concat [list $tech_lef] $cell_lefs [memory_lefs $macro_masters]]
set layouts [glob $platform_dir/gds/asap7sc7p5t_28_*_220121a.gds]
set block_folders [expr {[info exists block_folders] ? $block_folders : {}}]
foreach block $block_views {
  set source $builds/$block
  if {[dict exists $block_folders $block]} { set source $builds/[dict get $block_folders $block] }
  lappend lefs $source/views/$block.lef
  lappend layouts $source/final.gds
}

# the kit's memories have no layout and stay empty cells
set python [expr {[info exists ::env(KLAYOUT_PYTHON)] ? $::env(KLAYOUT_PYTHON) : "python3"}]
exec $python flow/gds.py --def $def_file --lyt $platform_dir/KLayout/asap7.lyt \
  --lef {*}$lefs --gds {*}$layouts --empty {*}$macro_masters --out $gds_file >@ stdout 2>@ stderr
