module bufmgr_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_req_valid,
  input  logic        reg_req_write,
  input  logic [7:0]  reg_req_addr,
  output logic        reg_rsp_valid,
  output logic        reg_rsp_error,
  output logic [31:0] reg_rsp_rdata,
  input  logic [7:0]  bank_ready,
  input  logic [79:0] list_count,
  input  logic [23:0] held_count
);

  logic        request_valid;
  logic        request_write;
  logic [7:0]  request_addr;

  logic        mapped;
  logic [2:0]  bank;
  logic        select_valid;
  logic        select_error;
  logic        select_zero;
  logic        select_status;
  logic [9:0]  select_count;
  logic [2:0]  select_held;
  logic [31:0] read_value;

  // request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= reg_req_valid;
    end
  end

  bufmgr_register #(.WIDTH(9), .RESET(1'b0)) u_request (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (reg_req_valid),
    .next    ({reg_req_write, reg_req_addr}),
    .value   ({request_write, request_addr})
  );

  // decode and bank select, registered because the banks lie across the partition
  assign mapped = request_addr == 8'h01 || request_addr[7:3] == 5'h01;
  assign bank = request_addr[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= request_valid;
    end
  end

  bufmgr_register #(.WIDTH(16), .RESET(1'b0)) u_select (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (request_valid),
    .next    ({!mapped | !(&bank_ready),
               !mapped | !(&bank_ready) | request_write,
               !request_addr[3],
               list_count[10*bank +: 10],
               held_count[3*bank +: 3]}),
    .value   ({select_error, select_zero, select_status, select_count, select_held})
  );

  // response
  assign read_value = select_status ? 32'd1 : {22'd0, select_count + {7'd0, select_held}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rsp_valid <= 1'b0;
    end else begin
      reg_rsp_valid <= select_valid;
    end
  end

  bufmgr_register #(.WIDTH(33)) u_response (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (select_valid),
    .next    ({select_error, select_zero ? 32'd0 : read_value}),
    .value   ({reg_rsp_error, reg_rsp_rdata})
  );

endmodule
