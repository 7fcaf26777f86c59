module slice_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reg_req_valid,
  input  logic        reg_req_write,
  input  logic [7:0]  reg_req_addr,
  input  logic [31:0] reg_req_wdata,
  output logic        reg_rsp_valid,
  output logic        reg_rsp_error,
  output logic [31:0] reg_rsp_rdata,

  input  logic [3:0]  count_accepted,
  input  logic        count_wrong_bank,
  input  logic        count_collided,
  input  logic        count_orphan,
  input  logic        count_frame,
  input  logic        count_expired,
  input  logic [1:0]  count_returned,
  input  logic        count_too_long,

  output logic [13:0] timeout,
  output logic        init_busy,
  output logic [7:0]  init_count,
  output logic        ready_allowed
);

  logic        request_valid;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [13:0] request_wdata;
  logic        request_clk;
  logic        response_clk;
  logic        timeout_clk;
  logic [31:0] counter [8];
  logic [2:0]  step [8];
  logic [31:0] read_value;
  logic        mapped;
  logic        error;
  logic        timeout_write;

  assign step[0] = 3'(count_accepted[0]) + 3'(count_accepted[1]) + 3'(count_accepted[2]) + 3'(count_accepted[3]);
  assign step[1] = 3'(count_wrong_bank);
  assign step[2] = 3'(count_collided);
  assign step[3] = 3'(count_orphan);
  assign step[4] = 3'(count_frame);
  assign step[5] = 3'(count_expired);
  assign step[6] = 3'(count_returned);
  assign step[7] = 3'(count_too_long);

  // initialization
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_count <= 8'd0;
    end else if (init_busy) begin
      init_count <= init_count + 8'd1;
      init_busy <= init_count != 8'd255;
    end
  end

  assign ready_allowed = ~init_busy | (init_count == 8'd255);

  // counters
  for (genvar i = 0; i < 8; i++) begin : g_counter
    logic        counter_clk;
    logic [31:0] counter_stored;

    clock_gate u_counter_gate (
      .clk         (clk),
      .enable      ((step[i] != 3'd0) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        counter_stored <= 32'd0;
      end else begin
        counter_stored <= counter_stored + 32'(step[i]);
      end
    end

    assign counter[i] = counter_stored;
  end

  // request register
  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (reg_req_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= reg_req_write;
    request_addr <= reg_req_addr;
    request_wdata <= reg_req_wdata[13:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      reg_rsp_valid <= 1'b0;
    end else begin
      request_valid <= reg_req_valid;
      reg_rsp_valid <= request_valid;
    end
  end

  // decode
  always_comb begin
    read_value = 32'd0;
    mapped = 1'b1;
    case (request_addr)
      8'h00: read_value = {18'd0, timeout};
      8'h01: read_value = {31'd0, ~init_busy};
      8'h04: read_value = counter[0];
      8'h05: read_value = counter[1];
      8'h06: read_value = counter[2];
      8'h07: read_value = counter[3];
      8'h08: read_value = counter[4];
      8'h09: read_value = counter[5];
      8'h0A: read_value = counter[6];
      8'h0B: read_value = counter[7];
      default: mapped = 1'b0;
    endcase
  end

  assign error = init_busy | ~mapped;
  assign timeout_write = request_valid & request_write & ~error & (request_addr == 8'h00);

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (request_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      reg_rsp_error <= 1'b0;
      reg_rsp_rdata <= 32'd0;
    end else begin
      reg_rsp_error <= error;
      reg_rsp_rdata <= (error | request_write) ? 32'd0 : read_value;
    end
  end

  // a write of zero sets the shortest timeout
  clock_gate u_timeout_gate (
    .clk         (clk),
    .enable      (timeout_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (timeout_clk)
  );

  always_ff @(posedge timeout_clk) begin
    if (!rst_n) begin
      timeout <= 14'd16383;
    end else begin
      timeout <= (request_wdata == 14'd0) ? 14'd1 : request_wdata;
    end
  end

endmodule
