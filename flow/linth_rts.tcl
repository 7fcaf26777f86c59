source flow/defaults.tcl
set top linth_rts
set sdc constraints/linth_rts_func.sdc

# synthesis, with the partitions left as boxes
set synth_blackboxes {rts_slice rts_bufmgr}
set synth_memories {}
set synth_resets {rst_n ring_rst_n}

# views and constraints of the layout steps
set block_views {rts_slice rts_bufmgr}

# floorplan: partitions in one row on a 4.32 um band of port buffers, the
# top's logic in the 25.92 um band above them and above the buffer manager.
# Over the partitions the top has only M7, which runs north to south, so
# every wire between the slices and the bank queues crosses in the band:
# at 10.8 um global routing had 1,241 tracks for 1,413 nets across the
# buffer manager and overflowed up to 323%. The channels widen to 9.72 um
# to keep the die near 2:1.
set die_area {0 0 466.020 235.980}
set core_area {0.540 0.540 465.480 235.440}

# macro placement: S0, S1, B, S2, S3 from the west
set macro_halo 0.54
set macro_groups {
  {master rts_slice count 2 edge south from west start 2.16 gap 9.72 inset 4.32 orient R0}
  {master rts_bufmgr count 1 edge south from west gap 9.72 inset 4.32 orient R0}
  {master rts_slice count 2 edge south from west gap 9.72 inset 4.32 orient R0}
}

# pin placement: descriptors, allocation and the partitions' chain ends level
# with the partitions' pins, egress free above the buffer manager, the ring
# at the west end, the top's own chain ends east, and rst_n at the west end
# of the port band
set pin_hor_layers {M4 M6}
set pin_fixed {clk {top 233.01}}
set partition_chain_ends {}
for {set bit 0} {$bit < 72} {incr bit} { lappend partition_chain_ends scan_in\[$bit\] scan_out\[$bit\] }
set top_chain_ends {}
for {set bit 72} {$bit < 79} {incr bit} { lappend top_chain_ends scan_in\[$bit\] scan_out\[$bit\] }
set pin_follow [list {bottom {frag_*}} {bottom {alloc_*}} {top {fdesc_*}} [list top $partition_chain_ends]]
set pin_regions [list {top 209 257 {efree_*}} {left 205 234 {ring_* pon_tick}} {left 1 4.5 {rst_n}} \
  [list right 205 234 [concat $top_chain_ends scan_en scan_mode]]]

# power grid: rails and M5, M6 straps over the top's rows, M7 straps that
# also take the partitions' M6 pins, and the mesh on M8 and M9
set pdn_pin_layers M9
set pdn_straps {
  {M5 0.12 0.072 5.4 0.300}
  {M6 0.288 0.096 5.4 0.513}
  {M7 0.544 0.096 10.8 2.0}
  {M8 1.6 1.0 21.6 4.0}
  {M9 1.6 1.0 21.6 4.0}
}
set pdn_connects {{{M1 M2}} {{M2 M5}} {{M5 M6}} {{M6 M7} 0.078} {{M7 M8}} {{M8 M9} 0.114}}
set pdn_macro_connects {{{M6 M7} 0.078}}
# The buffer manager draws 55 mW in 29 x 142 um, eight times a slice's
# density, so it takes M7 straps at a quarter of the core's pitch to keep its
# drop within the limit.
set pdn_macro_grids {
  {cells rts_bufmgr straps {{M7 0.544 0.096 2.7 0.5}} connects {{{M6 M7} 0.078} {{M7 M8}}}}
}

# scan: chains by clock, the scan_in and scan_out bits that each clock uses,
# and the first stages of the synchronizers left off the chains
set scan_skip {*_sync.stage1* *_reset.stage1*}
set scan_chains {clk {72 77} ring_clk {78 78}}

# clock tree and routing: the top's wires cross the partitions on M7 alone,
# since their views take M1 to M6
set cts_layers M4-M7
set route_layers M2-M7
# A partition pin that the tree stage moved up a level can stand 35 ps ahead
# once routed, more than the SLVT buffers' steps can take back (run 18), so
# the offset buffers come in RVT too.
set clock_offset_buffers {
  BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
  BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R
}
# Sign-off read the top's worst path from a slice's output 4 ps worse than
# the last stage's repair did (run 18), so that repair keeps more in hand.
set eco_setup_margin 8

# spare cells: placement adds most of the top's cells after the spare stage,
# the port buffers in the south band and repair buffers in the north band and
# the channels, so every free row is covered as logic is
set spare_cover_rows 1
set spare_extra_limit 200

# placement: the port buffers have a band of their own along the south edge
set port_buffer_band 0
