module ring_master_ring_side (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_up_n,
  input  logic        core_up_sync_n,
  input  logic        ring_in_valid,
  input  logic [53:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [53:0] ring_out_data,
  input  logic [5:0]  ring_node,
  output logic        ring_request,
  output logic        held_write,
  output logic [11:0] held_addr,
  output logic [31:0] held_wdata,
  input  logic        core_acknowledge,
  input  logic        core_error,
  input  logic [31:0] core_rdata
);

  logic        crossing_rst_n;
  logic        acknowledge_seen;
  logic        pending;
  logic        response_ready;
  logic        mine;
  logic        answered;
  logic        pass;
  logic        refuse;
  logic        capture;
  logic        emit;
  logic [1:0]  refuse_status;
  logic [53:0] refuse_frame;
  logic [53:0] response_frame;

  // the crossing is also held in reset while the core is
  assign crossing_rst_n = ring_rst_n && core_up_n;

  sync_2ff u_acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (crossing_rst_n),
    .async_in (core_acknowledge),
    .sync_out (acknowledge_seen)
  );

  // slot contents
  assign mine = ring_in_valid && !ring_in_data[47] && ring_in_data[53:48] == ring_node;
  assign answered = core_up_sync_n && ring_request && acknowledge_seen;
  assign pass = ring_in_valid && !mine;
  assign refuse = mine && (!core_up_sync_n || pending);
  assign capture = mine && core_up_sync_n && !pending;
  assign emit = !ring_in_valid && core_up_sync_n && (response_ready || answered);

  assign refuse_status = core_up_sync_n ? 2'd2 : 2'd1;
  assign refuse_frame = {ring_in_data[53:48], 1'b1, ring_in_data[46], refuse_status,
                         ring_in_data[43:32], ring_in_data[46] ? ring_in_data[31:0] : 32'd0};
  assign response_frame = {ring_node, 1'b1, held_write, 1'b0, core_error, held_addr,
                           held_write ? held_wdata : core_rdata};

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= pass || refuse || emit;
      if (pass) begin
        ring_out_data <= ring_in_data;
      end else if (refuse) begin
        ring_out_data <= refuse_frame;
      end else if (emit) begin
        ring_out_data <= response_frame;
      end else begin
        ring_out_data <= '0;
      end
    end
  end

  // four-phase handshake
  always_ff @(posedge ring_clk) begin
    if (!crossing_rst_n) begin
      pending <= 1'b0;
      ring_request <= 1'b0;
      response_ready <= 1'b0;
    end else begin
      if (capture) begin
        pending <= 1'b1;
      end else if (emit) begin
        pending <= 1'b0;
      end

      if (capture) begin
        ring_request <= !acknowledge_seen;
      end else if (answered) begin
        ring_request <= 1'b0;
      end else if (pending && !ring_request && !response_ready && !acknowledge_seen) begin
        ring_request <= 1'b1;
      end

      if (answered) begin
        response_ready <= ring_in_valid;
      end else if (emit) begin
        response_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (capture) begin
      held_write <= ring_in_data[46];
      held_addr <= ring_in_data[43:32];
      held_wdata <= ring_in_data[31:0];
    end
  end

endmodule
