source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each region holds the instances whose names match its patterns, and lets
# other cells in as well. The scan swap makes new flops, so the regions are
# drawn after it.
foreach region $place_regions {
  lassign $region name patterns box
  set fence [odb::dbRegion_create $block $name]
  $fence setRegionType INCLUSIVE
  lassign [lmap value $box { expr {round($value * $dbu)} }] left bottom right top
  odb::dbBox_create $fence $left $bottom $right $top
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} { $fence addInst $inst; incr members; break }
    }
  }
  puts "region $name: $members instances in $box"
}

# a first spread of the cells, to stitch the chains by place
global_placement -density $place_density -skip_io
save_stage
