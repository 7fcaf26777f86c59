source flow/defaults.tcl
set top rts_bufmgr
set sdc constraints/rts_bufmgr_func.sdc

# synthesis
set synth_memories {fakeregfile_128x64}

# views and constraints of the layout steps
set macro_masters {fakeregfile_128x64}

# floorplan: the 66% starting utilization of run 01, see the
# specification, section Floorplan and power
set die_area {0 0 28.620 142.290}
set core_area {0.540 0.540 28.080 141.750}

# macro placement: banks 0 to 3 on the west edge, 4 to 7 on the east edge,
# each bank's logic in the channel beside its own memory. The mirrored west
# column stands 24 nm off the core edge, which puts its pins between two M5
# tracks: with a track inside a pin the router's via there broke M4 spacing
# to the memory's obstruction.
set macro_groups {
  {master fakeregfile_128x64 count 4 edge west from south gap 0 orient MY inset 0.024}
  {master fakeregfile_128x64 count 4 edge east from south gap 0 orient R0}
}

# pin placement: 390 pins on the north edge take every track
set pin_spacing 1
set pin_fixed {clk {top 14.3}}
set pin_regions {
  {bottom 1 27.6 {alloc_*}}
  {top 1 27.6 {bwr_* reg_* scan_* rst_n}}
}

# scan: chains by clock, the scan_in and scan_out bits that each clock uses
set scan_chains {clk {0 7}}

# placement: the north edge's 390 pins leave no room for a band of port
# buffers, and their wires to the bank queues are short
set port_buffer_band 0
