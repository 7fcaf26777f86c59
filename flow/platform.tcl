# asap7 views used by every level, read where they lie in the kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set rc_rules $platform_dir/rcx_patterns.rules
set site asap7sc7p5t

# The small xp cells are left out, as in the kit's own flow, to keep the
# rows routable. DFFHQx4 and DFFLQx4 have no scan twin, and only ICGx1 is
# used as a clock gate.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# the memories have one typical view, used at every corner
set memories {fakeram_256x128 fakeram7_256x32 fakeram7_64x21 fakeregfile_128x64}

# corner is SS, TT or FF
proc cell_libs {corner} {
  global lib_dir
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }
  return $files
}

proc memory_libs {names} {
  global lib_dir
  lmap name $names { file join $lib_dir $name.lib }
}

proc memory_lefs {names} {
  global lef_dir
  lmap name $names { file join $lef_dir $name.lef }
}
