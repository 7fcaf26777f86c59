include = "signoff/rts_slice_eco.limits.toml"
design = "designs/rts_slice_eco_guard.json"

[files]
synth = "build/flow/rts_slice_eco/metal_change/synth.v"
def = "build/flow/rts_slice_eco/metal_change/14_metal_change.def"
gds = "build/flow/rts_slice_eco/final.gds"

# Release 1.2's guard change is made in metal and vias alone on the spin's
# revised slice, the change order on the spin's base slice (run 19): every
# cell in its place, the clock tree, the pins and the layers that the change
# does not rewire stay.
[frozen]
start = "build/flow/rts_slice_eco/13_change_order.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M4", "M5", "M6", "V3", "V4", "V5"]
reason = "the change moves one gate input (_057004_/B) from the complement output of wait_count[2] to the output of the inverter that already stands on it (_042792_), so that the guard fires at a wait count of 3; only those two nets are routed again, on M1 to M3 with vias V1 and V2, no spare gate is needed, and M4 to M6 with vias V3 to V5 stay as the spin has them"

[[mode]]
name = "func"
sdc = ["constraints/rts_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rts_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["tb/macros/fakeram7_64x21.v"]

# Port budgets of the slice: the top's budget plus the top's share of 60 ps
# where a port passes straight to a pin of the top, and the same delays where
# a port meets a register of the top.
[[timing.port]]
name = ["frag_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["fdesc_*", "lnk_valid", "lnk_data*", "rcl_valid", "rcl_data*", "reg_rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.525]
output_ns = [0.0, 0.525]

[[timing.port]]
name = ["lnk_ready", "rcl_ready", "reg_req_*", "tick_*", "rst_n", "slice_id*"]
modes = ["func"]
input_ns = [0.0, 0.400]

# The chain ends carry no data in the functional mode and take a token
# budget there, so that their paths stay bounded by the period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the chains are stitched by place after the first global placement, and scan_out is tied low in the RTL"

[[allow]]
what = "unread_input"
names = [
  "frag_data[37]", "frag_data[38]", "frag_data[39]", "frag_data[40]", "frag_data[41]", "frag_data[42]",
  "frag_data[43]", "frag_data[44]", "frag_data[45]", "frag_data[46]", "frag_data[47]", "frag_data[48]",
  "frag_data[49]", "frag_data[50]", "frag_data[51]", "frag_data[52]", "frag_data[53]", "frag_data[54]",
  "frag_data[55]", "frag_data[56]", "frag_data[57]", "frag_data[58]", "frag_data[59]", "frag_data[60]",
  "frag_data[61]", "frag_data[62]", "frag_data[63]", "frag_data[101]", "frag_data[102]", "frag_data[103]",
  "frag_data[104]", "frag_data[105]", "frag_data[106]", "frag_data[107]", "frag_data[108]", "frag_data[109]",
  "frag_data[110]", "frag_data[111]", "frag_data[112]", "frag_data[113]", "frag_data[114]", "frag_data[115]",
  "frag_data[116]", "frag_data[117]", "frag_data[118]", "frag_data[119]", "frag_data[120]", "frag_data[121]",
  "frag_data[122]", "frag_data[123]", "frag_data[124]", "frag_data[125]", "frag_data[126]", "frag_data[127]",
  "frag_data[165]", "frag_data[166]", "frag_data[167]", "frag_data[168]", "frag_data[169]", "frag_data[170]",
  "frag_data[171]", "frag_data[172]", "frag_data[173]", "frag_data[174]", "frag_data[175]", "frag_data[176]",
  "frag_data[177]", "frag_data[178]", "frag_data[179]", "frag_data[180]", "frag_data[181]", "frag_data[182]",
  "frag_data[183]", "frag_data[184]", "frag_data[185]", "frag_data[186]", "frag_data[187]", "frag_data[188]",
  "frag_data[189]", "frag_data[190]", "frag_data[191]", "frag_data[229]", "frag_data[230]", "frag_data[231]",
  "frag_data[232]", "frag_data[233]", "frag_data[234]", "frag_data[235]", "frag_data[236]", "frag_data[237]",
  "frag_data[238]", "frag_data[239]", "frag_data[240]", "frag_data[241]", "frag_data[242]", "frag_data[243]",
  "frag_data[244]", "frag_data[245]", "frag_data[246]", "frag_data[247]", "frag_data[248]", "frag_data[249]",
  "frag_data[250]", "frag_data[251]", "frag_data[252]", "frag_data[253]", "frag_data[254]", "frag_data[255]"
]
reason = "bits 63 to 37 of every fragment descriptor are reserved and ignored, as the interface manual states"

[[allow]]
what = "unread_input"
names = [
  "reg_req_wdata[14]", "reg_req_wdata[15]", "reg_req_wdata[16]", "reg_req_wdata[17]", "reg_req_wdata[18]", "reg_req_wdata[19]",
  "reg_req_wdata[20]", "reg_req_wdata[21]", "reg_req_wdata[22]", "reg_req_wdata[23]", "reg_req_wdata[24]", "reg_req_wdata[25]",
  "reg_req_wdata[26]", "reg_req_wdata[27]", "reg_req_wdata[28]", "reg_req_wdata[29]", "reg_req_wdata[30]", "reg_req_wdata[31]"
]
reason = "no slice register has a writable bit above bit 13, the top bit of TIMEOUT"

# coverage
[[coverage.exclude]]
module = "sweep_control"
text = ["default: begin"]
reason = "the controller state resets to CTL_IDLE and every transition names one of the twelve states, so codes 12 to 15 never occur"

[[coverage.exclude]]
module = "wheel_unit"
text = ["end else if (held_push) begin"]
reason = "the held-slot registers are clocked through u_held_gate, whose enable is held_push, file_valid, do_head or reset; with scan_en low no edge reaches them with all four low, which is the only way to the empty else of this branch. The line's if arm, which the text also matches, is reached in the reopen run"
