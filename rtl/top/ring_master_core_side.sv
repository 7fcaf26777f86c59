module ring_master_core_side (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_up_n,
  input  logic        ring_request,
  input  logic        held_write,
  input  logic [11:0] held_addr,
  input  logic [31:0] held_wdata,
  output logic        core_acknowledge,
  output logic        core_error,
  output logic [31:0] core_rdata,
  input  logic [13:0] tick_number,
  output logic [4:0]  send_valid,
  output logic        send_write,
  output logic [7:0]  send_addr,
  output logic [31:0] send_wdata,
  input  logic [4:0]  reply_valid,
  input  logic [4:0]  reply_error,
  input  logic [159:0] reply_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    WAIT,
    ANSWER
  } state_t;

  localparam logic [3:0] TOP_UNIT = 4'd5;
  localparam logic [7:0] TICK_ADDR = 8'h00;

  state_t      state;
  logic        crossing_rst_n;
  logic        request_seen;
  logic [3:0]  unit;
  logic        partition_unit;
  logic        tick_read;
  logic        reply_taken;
  logic        selected_error;
  logic [31:0] selected_rdata;

  // the crossing is also held in reset while the ring side is
  assign crossing_rst_n = rst_n && ring_up_n;

  sync_2ff u_request_sync (
    .clk      (clk),
    .rst_n    (crossing_rst_n),
    .async_in (ring_request),
    .sync_out (request_seen)
  );

  // unit decode
  assign partition_unit = unit <= 4'd4;
  assign tick_read = unit == TOP_UNIT && send_addr == TICK_ADDR;

  for (genvar u = 0; u < 5; u++) begin : g_send
    assign send_valid[u] = crossing_rst_n && state == DECODE && unit == 4'(u);
  end

  // addressed partition's answer
  always_comb begin
    reply_taken = 1'b0;
    selected_error = 1'b0;
    selected_rdata = '0;
    for (int u = 0; u < 5; u++) begin
      if (unit == 4'(u)) begin
        reply_taken = reply_valid[u];
        selected_error = reply_error[u];
        selected_rdata = reply_rdata[32*u +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!crossing_rst_n) begin
      state <= IDLE;
      core_acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_seen) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (partition_unit) begin
            state <= WAIT;
          end else begin
            core_acknowledge <= 1'b1;
            state <= ANSWER;
          end
        end
        WAIT: begin
          if (reply_taken) begin
            core_acknowledge <= 1'b1;
            state <= ANSWER;
          end
        end
        default: begin
          if (!request_seen) begin
            core_acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // held request
  always_ff @(posedge clk) begin
    if (state == IDLE && request_seen) begin
      send_write <= held_write;
      unit <= held_addr[11:8];
      send_addr <= held_addr[7:0];
      send_wdata <= held_wdata;
    end
  end

  // held response
  always_ff @(posedge clk) begin
    if (state == DECODE && !partition_unit) begin
      core_error <= !tick_read;
      core_rdata <= tick_read && !send_write ? 32'(tick_number) : 32'd0;
    end else if (state == WAIT && reply_taken) begin
      core_error <= selected_error;
      core_rdata <= selected_error || send_write ? 32'd0 : selected_rdata;
    end
  end

endmodule
