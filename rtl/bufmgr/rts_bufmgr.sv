module rts_bufmgr (
  input  logic         clk,
  input  logic         rst_n,
  output logic [15:0]  alloc_valid,
  output logic [191:0] alloc_buf,
  input  logic [15:0]  alloc_ready,
  input  logic [7:0]   bwr_valid,
  input  logic [279:0] bwr_data,
  output logic [7:0]   bwr_ready,
  input  logic         reg_req_valid,
  input  logic         reg_req_write,
  input  logic [7:0]   reg_req_addr,
  input  logic [31:0]  reg_req_wdata,
  output logic         reg_rsp_valid,
  output logic         reg_rsp_error,
  output logic [31:0]  reg_rsp_rdata,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic [79:0] list_count;
  logic [23:0] held_count;

  // bank k serves ports k and k + 8
  for (genvar k = 0; k < 8; k++) begin : g_bank
    logic [17:0] local_buffer;

    bufmgr_bank u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .write_valid  (bwr_valid[k]),
      .write_data   (bwr_data[35*k +: 35]),
      .write_ready  (bwr_ready[k]),
      .alloc_valid  ({alloc_valid[k + 8], alloc_valid[k]}),
      .alloc_buffer (local_buffer),
      .alloc_ready  ({alloc_ready[k + 8], alloc_ready[k]}),
      .list_count   (list_count[10*k +: 10]),
      .held_count   (held_count[3*k +: 3])
    );

    assign alloc_buf[12*k +: 12] = {3'(k), local_buffer[8:0]};
    assign alloc_buf[12*(k + 8) +: 12] = {3'(k), local_buffer[17:9]};
  end

  bufmgr_regs u_regs (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .reg_req_valid (reg_req_valid),
    .reg_req_write (reg_req_write),
    .reg_req_addr  (reg_req_addr),
    .reg_rsp_valid (reg_rsp_valid),
    .reg_rsp_error (reg_rsp_error),
    .reg_rsp_rdata (reg_rsp_rdata),
    .bank_ready    (bwr_ready),
    .list_count    (list_count),
    .held_count    (held_count)
  );

  // chains are stitched in the flow
  assign scan_out = '0;

endmodule
