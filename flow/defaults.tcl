# Settings that every level shares unless its own file sets them again,
# with the same sections as the files of the levels.

# synthesis
set synth_parameters {}
set synth_blackboxes {}
set synth_resets {rst_n}
set synth_gate_min_bits 4
set synth_effort high
set synth_extra_derate 0.05

# views and constraints of the layout steps
set macro_masters {}
set block_views {}

# macro placement
set macro_halo 2.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# pin placement
set pin_hor_layers M4
set pin_ver_layers M5
set pin_spacing 2
set pin_follow {}

# power grid of a partition, brought out on M6 for the top
set pdn_pin_layers M6
set pdn_rail_layers {M1 M2}
set pdn_straps {
  {M5 0.12 0.072 5.4 0.300}
  {M6 0.288 0.096 5.4 0.513}
}
set pdn_connects {{{M1 M2}} {{M2 M5}} {{M5 M6}}}
set pdn_macro_connects {{{M4 M5}}}

# scan
set scan_skip {}

# spare cells: a cluster at each point of a grid over the rows of logic, for
# changes in metal alone. Logic that the grid leaves farther than the reach
# at global placement gets a cluster of its own, which leaves room for the
# moves of detailed placement within the pitch.
set spare_pitch 15.0
set spare_reach 13.0
set spare_clock clk
set spare_cover_rows 0
set spare_extra_limit 40
set spare_cells {
  tiehi TIEHIx1 tielo TIELOx1 inverter0 INVx1 inverter1 INVx1 nand2 NAND2x1 nor2 NOR2x1
  aoi21 AOI21x1 oai21 OAI21x1 xor2 XOR2x1 buffer BUFx2 flop SDFHx1
}

# placement
set place_regions {}
set place_density 0.72
set place_max_fanout 24
set place_setup_margin 15
set place_repair_options {}
set port_buffer BUFx2_ASAP7_75t_R
set port_buffer_band 2.16

# clock tree: SLVT buffers, which take a third off the insertion delay and
# with it the derate on paths from ports, and wires estimated on M5, whose
# resistance is a third of the platform's clock default
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set cts_wire_layer M5
set cts_layers M4-M6
set cts_cluster_size 32
set cts_cluster_diameter 50
set cts_setup_margin 10
set cts_hold_margin 10
# buffers that may stand ahead of a partition's clk pin at the top, whose
# sizes give steps of 12 to 30 ps at SS
set clock_offset_buffers {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
# how far ahead of the top's mean a partition's pin must stand at SS once the
# tree is built, since routing made the pins 25 to 40 ps later (runs 17 and
# 18) and the slices' pins stand 7 to 10 ps later again at FF. With 25 ps,
# u_slice0 ended at +11.3 ps at FF, which the last stage cannot take back
# (run 22).
set clock_offset_lead 35
# how far a spare flop may stand from its shared clock buffer
set spare_clock_reach 20
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# routing: partitions on M2 to M6, clocks from M4
set route_layers M2-M6
set route_adjustment 0.25
set route_layer_adjustments {}
set route_setup_margin 5
set route_hold_margin 8
set route_slew_margin 10
set route_iterations 64
set eco_setup_margin 2
set eco_hold_margin 10
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
