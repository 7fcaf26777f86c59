include = "signoff/linth_rts.limits.toml"
design = "designs/linth_rts_guard.json"

[files]
synth = "build/flow/linth_rts/synth.v"
def = "build/flow/linth_rts/12_eco.def"
gds = "build/flow/linth_rts/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/linth_rts_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/linth_rts_shift.sdc"]

# hardened partitions: routed layouts and their own runs' views, each
# timing view written with one corner loaded
[[macro]]
name = "rts_slice"
lef = "build/flow/rts_slice/metal_change/views/rts_slice.lef"
gds = "build/flow/rts_slice/final.gds"
lib = { slow = "build/flow/rts_slice/metal_change/views/rts_slice_SS.lib", typical = "build/flow/rts_slice/metal_change/views/rts_slice_TT.lib", fast = "build/flow/rts_slice/metal_change/views/rts_slice_FF.lib" }

[[macro]]
name = "rts_bufmgr"
lef = "build/flow/rts_bufmgr/views/rts_bufmgr.lef"
gds = "build/flow/rts_bufmgr/final.gds"
lib = { slow = "build/flow/rts_bufmgr/views/rts_bufmgr_SS.lib", typical = "build/flow/rts_bufmgr/views/rts_bufmgr_TT.lib", fast = "build/flow/rts_bufmgr/views/rts_bufmgr_FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["tb/macros/fakeram7_64x21.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# The chain ends carry no data in the functional mode and take a token
# budget there, so that their paths stay bounded by the period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the chains are stitched by place after the first global placement, and the RTL ties scan_out low or feeds it from scan_in"

# ring master: a four-phase handshake through one sync_2ff each way, with
# the request's and the response's data held while they cross
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_side.ring_request", "u_core_side.core_acknowledge"]
reason = "the request and acknowledge levels of the ring master's handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ring_side.held_write", "u_ring_side.held_addr", "u_ring_side.held_wdata"]
reason = "held by the ring side from before the request rises until the acknowledge is seen, and loaded by the core side on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_side.core_error", "u_core_side.core_rdata"]
reason = "held by the core side from before the acknowledge rises until the request falls, and read by the ring side on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously at its reset_sync and released through it"

[[crossing]]
scheme = "reset"
from = ["u_resets.u_core_reset.stage2"]
to = ["u_resets.u_core_on_ring_reset.stage1", "u_resets.u_core_on_ring_reset.stage2"]
modes = ["func"]
reason = "the synchronized core reset clears a reset_sync on ring_clk and is released through it; its output is the synchronous reset of the ring side's half of the handshake and the input of the sync_2ff on ring_clk that gives the ring side's answers their copy, two ring_clk edges after it, so that copy crosses no clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_resets.u_ring_reset.stage2"]
reason = "the ring side's synchronized reset is taken into clk by a sync_2ff, which falls and rises at clk edges: the core side's copy resets its half of the handshake and gates its requests to the partitions"

[[allow]]
what = "unread_input"
names = ["efree_tail[9]", "efree_tail[10]", "efree_tail[11]"]
reason = "a chain lies in one bank, whose number the head's bits [11:9] already give"

# coverage
[[coverage.exclude]]
module = "sweep_control"
text = ["default: begin"]
reason = "the controller state resets to CTL_IDLE and every transition names one of the twelve states, so codes 12 to 15 never occur"

[[coverage.exclude]]
module = "wheel_unit"
text = ["end else if (held_push) begin"]
reason = "the held-slot registers are clocked through u_held_gate, whose enable is held_push, file_valid, do_head or reset; with scan_en low no edge reaches them with all four low, which is the only way to the empty else of this branch. The line's if arm, which the text also matches, is reached in the ticks run"

[[coverage.exclude]]
module = "frag_update"
text = ["end else if (full) begin"]
reason = "at the top every buffer of a frame comes from its port's bank of 512 buffers and is in one place at a time (interface manual, sections Conventions and Ordering), so no frame reaches the 1,023 buffers that this branch needs; the slice bench reaches it with a framer that reuses buffers"

[[coverage.exclude]]
module = "bank_queue"
text = ["end else if (out_free) begin"]
reason = "the else arm needs bwr_valid high with bwr_ready low; the buffer manager holds bwr_ready high from the end of its initialization until the reset that also clears bwr_valid, and no request reaches a bank queue before then, because efree_ready waits for every bwr_ready and the slices send nothing before their own longer initialization ends"
