source flow/defaults.tcl
set top rts_slice
set sdc constraints/rts_slice_func.sdc

# synthesis
set synth_memories {fakeram_256x128 fakeram7_256x32 fakeram7_64x21}

# views and constraints of the layout steps
set macro_masters {fakeram_256x128 fakeram7_256x32 fakeram7_64x21}

# floorplan: the 66% starting utilization at LOCK_ENTRIES = 80 of the RTL at
# freeze (run 11), see the specification, section Floorplan and power
set die_area {0 0 98.280 204.660}
set core_area {0.540 0.540 97.740 204.120}

# macro placement: context memories in two columns facing the channel, the
# wheel memories at the north end of the channel against the east column.
# The mirrored west column stands 24 nm off the core edge to put its pins
# between two M5 tracks, as in the buffer manager. Stacked memories stand
# 96 nm apart: abutted, the wire from the upper one's lowest pin (48 nm
# above its edge) ran 48 nm from the lower one's obstruction, where wide
# metal needs 72 nm on M4.
set macro_groups {
  {master fakeram_256x128 count 2 edge west from south gap 0.096 orient MY inset 0.024}
  {master fakeram_256x128 count 2 edge east from south gap 0.096 orient R0}
  {master fakeram7_256x32 count 1 edge east from north gap 4 orient R0 inset 20.72}
  {master fakeram7_64x21 count 1 edge east from north gap 4 orient R0 inset 20.72}
}

# pin placement
set pin_fixed {clk {top 48.6}}
set pin_regions {
  {bottom 21 76 {frag_*}}
  {top 21 76 {fdesc_* lnk_* rcl_* reg_* tick_* scan_* rst_n slice_id*}}
}

# power grid: the level 1 wheel memory is narrower than the strap pitch, so
# one M5 strap of each net crossed it, 2 um off its centre, and its drop
# passed the partition's 1%. It gets M5 straps of its own, offset from its
# west edge and joined to its M4 pins and to the M6 straps.
# The core's M5 straps stand 0.3 um further east than the default: at the
# default offset a VDD strap's via to a context SRAM's M4 supply pin lay
# 33 nm from the signal wires leaving the mirrored column's pins (M4.S.2).
set pdn_straps {
  {M5 0.12 0.072 5.4 0.600}
  {M6 0.288 0.096 5.4 0.513}
}
set pdn_macro_grids {
  {cells fakeram7_64x21 straps {{M5 0.12 0.072 1.2 0.3}} connects {{{M4 M5}} {{M5 M6}}}}
}

# scan: chains by clock, the scan_in and scan_out bits that each clock uses
set scan_chains {clk {0 15}}

