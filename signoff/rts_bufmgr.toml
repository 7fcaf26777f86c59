include = "signoff/rts_bufmgr.limits.toml"
design = "designs/rts_bufmgr.json"

[files]
synth = "build/flow/rts_bufmgr/synth.v"
def = "build/flow/rts_bufmgr/12_eco.def"
gds = "build/flow/rts_bufmgr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rts_bufmgr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rts_bufmgr_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# Port budgets of the buffer manager: the top's budget plus the top's share
# of 60 ps where a port passes straight to a pin of the top, and the slice's
# delays where a port meets a register of the top.
[[timing.port]]
name = ["alloc_*"]
modes = ["func"]
input_ns = [0.0, 0.485]
output_ns = [0.0, 0.485]

[[timing.port]]
name = ["bwr_valid*", "bwr_data*", "reg_req_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["bwr_ready*", "reg_rsp_*"]
modes = ["func"]
output_ns = [0.0, 0.525]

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
  "bwr_data[10]", "bwr_data[11]", "bwr_data[12]", "bwr_data[22]", "bwr_data[23]", "bwr_data[24]",
  "bwr_data[45]", "bwr_data[46]", "bwr_data[47]", "bwr_data[57]", "bwr_data[58]", "bwr_data[59]",
  "bwr_data[80]", "bwr_data[81]", "bwr_data[82]", "bwr_data[92]", "bwr_data[93]", "bwr_data[94]",
  "bwr_data[115]", "bwr_data[116]", "bwr_data[117]", "bwr_data[127]", "bwr_data[128]", "bwr_data[129]",
  "bwr_data[150]", "bwr_data[151]", "bwr_data[152]", "bwr_data[162]", "bwr_data[163]", "bwr_data[164]",
  "bwr_data[185]", "bwr_data[186]", "bwr_data[187]", "bwr_data[197]", "bwr_data[198]", "bwr_data[199]",
  "bwr_data[220]", "bwr_data[221]", "bwr_data[222]", "bwr_data[232]", "bwr_data[233]", "bwr_data[234]",
  "bwr_data[255]", "bwr_data[256]", "bwr_data[257]", "bwr_data[267]", "bwr_data[268]", "bwr_data[269]"
]
reason = "bits 11 to 9 of both buffers of a bank write name the bank, which the write port already gives"

[[allow]]
what = "unread_input"
names = [
  "reg_req_wdata[0]", "reg_req_wdata[1]", "reg_req_wdata[2]", "reg_req_wdata[3]", "reg_req_wdata[4]", "reg_req_wdata[5]",
  "reg_req_wdata[6]", "reg_req_wdata[7]", "reg_req_wdata[8]", "reg_req_wdata[9]", "reg_req_wdata[10]", "reg_req_wdata[11]",
  "reg_req_wdata[12]", "reg_req_wdata[13]", "reg_req_wdata[14]", "reg_req_wdata[15]", "reg_req_wdata[16]", "reg_req_wdata[17]",
  "reg_req_wdata[18]", "reg_req_wdata[19]", "reg_req_wdata[20]", "reg_req_wdata[21]", "reg_req_wdata[22]", "reg_req_wdata[23]",
  "reg_req_wdata[24]", "reg_req_wdata[25]", "reg_req_wdata[26]", "reg_req_wdata[27]", "reg_req_wdata[28]", "reg_req_wdata[29]",
  "reg_req_wdata[30]", "reg_req_wdata[31]"
]
reason = "every register of the buffer manager is read-only"

[[allow]]
what = "constant_output"
names = [
  "alloc_buf[9]", "alloc_buf[10]", "alloc_buf[11]", "alloc_buf[21]", "alloc_buf[22]", "alloc_buf[23]",
  "alloc_buf[33]", "alloc_buf[34]", "alloc_buf[35]", "alloc_buf[45]", "alloc_buf[46]", "alloc_buf[47]",
  "alloc_buf[57]", "alloc_buf[58]", "alloc_buf[59]", "alloc_buf[69]", "alloc_buf[70]", "alloc_buf[71]",
  "alloc_buf[81]", "alloc_buf[82]", "alloc_buf[83]", "alloc_buf[93]", "alloc_buf[94]", "alloc_buf[95]",
  "alloc_buf[105]", "alloc_buf[106]", "alloc_buf[107]", "alloc_buf[117]", "alloc_buf[118]", "alloc_buf[119]",
  "alloc_buf[129]", "alloc_buf[130]", "alloc_buf[131]", "alloc_buf[141]", "alloc_buf[142]", "alloc_buf[143]",
  "alloc_buf[153]", "alloc_buf[154]", "alloc_buf[155]", "alloc_buf[165]", "alloc_buf[166]", "alloc_buf[167]",
  "alloc_buf[177]", "alloc_buf[178]", "alloc_buf[179]", "alloc_buf[189]", "alloc_buf[190]", "alloc_buf[191]"
]
reason = "port p always draws from bank p mod 8, so bits 11 to 9 of each offered buffer are that constant"
