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

# placement
set place_regions {}
set place_density 0.72
set place_max_fanout 24
set place_setup_margin 15
set place_repair_options {}
set port_buffer BUFx2_ASAP7_75t_R
