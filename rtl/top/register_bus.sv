module register_bus (
  input  logic         clk,
  input  logic [4:0]   rst_n,
  input  logic [4:0]   send_valid,
  input  logic         send_write,
  input  logic [7:0]   send_addr,
  input  logic [31:0]  send_wdata,
  output logic [4:0]   reply_valid,
  output logic [4:0]   reply_error,
  output logic [159:0] reply_rdata,
  output logic [4:0]   reg_req_valid,
  output logic [4:0]   reg_req_write,
  output logic [39:0]  reg_req_addr,
  output logic [159:0] reg_req_wdata,
  input  logic [4:0]   reg_rsp_valid,
  input  logic [4:0]   reg_rsp_error,
  input  logic [159:0] reg_rsp_rdata
);

  // one request and one response register beside each partition
  for (genvar u = 0; u < 5; u++) begin : g_unit
    always_ff @(posedge clk) begin
      if (!rst_n[u]) begin
        reg_req_valid[u] <= 1'b0;
        reply_valid[u] <= 1'b0;
      end else begin
        reg_req_valid[u] <= send_valid[u];
        reply_valid[u] <= reg_rsp_valid[u];
      end
    end

    always_ff @(posedge clk) begin
      if (send_valid[u]) begin
        reg_req_write[u] <= send_write;
        reg_req_addr[8*u +: 8] <= send_addr;
        reg_req_wdata[32*u +: 32] <= send_wdata;
      end
    end

    always_ff @(posedge clk) begin
      reply_error[u] <= reg_rsp_error[u];
      reply_rdata[32*u +: 32] <= reg_rsp_rdata[32*u +: 32];
    end
  end

endmodule
