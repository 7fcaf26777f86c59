source flow/load.tcl

# each connection is {layers} or {layers cut_pitch}
proc connect_layers {grid connects} {
  foreach connect $connects {
    lassign $connect layers cut_pitch
    if {$cut_pitch eq ""} {
      add_pdn_connect -grid $grid -layers $layers
    } else {
      add_pdn_connect -grid $grid -layers $layers -cut_pitch $cut_pitch
    }
  }
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps over the rows
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layers
foreach layer $pdn_rail_layers {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -pitch 0.54 -offset 0 -followpins
}
foreach strap $pdn_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset -extend_to_core_ring
}

connect_layers core $pdn_connects

# Macros join the straps that cross them. Those in pdn_macro_grids have
# straps of their own, and the core straps are cut back over them.
if {![info exists pdn_macro_grids]} { set pdn_macro_grids {} }
set own_grid_cells {}
foreach grid $pdn_macro_grids { lappend own_grid_cells {*}[dict get $grid cells] }
set joined_cells {}
foreach cell [concat $macro_masters $block_views] {
  if {$cell ni $own_grid_cells} { lappend joined_cells $cell }
}
if {[llength $joined_cells]} {
  define_pdn_grid -name macros -macro -cells $joined_cells \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -voltage_domains CORE
  connect_layers macros $pdn_macro_connects
}

foreach grid $pdn_macro_grids {
  set name macros_[lindex [dict get $grid cells] 0]
  define_pdn_grid -name $name -macro -cells [dict get $grid cells] \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -voltage_domains CORE
  foreach strap [dict get $grid straps] {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid $name -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
  connect_layers $name [dict get $grid connects]
}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage
