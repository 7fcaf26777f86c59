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

# macros join the straps that cross them
if {[llength $macro_masters] + [llength $block_views]} {
  define_pdn_grid -name macros -macro -cells [concat $macro_masters $block_views] \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -voltage_domains CORE
  connect_layers macros $pdn_macro_connects
}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage
