module timebase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  slice_rst_n,
  input  logic        pon_tick,
  output logic [13:0] tick_number,
  output logic [3:0]  tick_valid,
  output logic [55:0] tick_count
);

  logic [1:0] samples;
  logic       rise;
  logic       tick_seen;

  // a tick already high when the reset ends is not counted
  assign rise = samples[0] && !samples[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      samples <= 2'b11;
      tick_seen <= 1'b0;
      tick_number <= '0;
    end else begin
      samples <= {samples[0], pon_tick};
      tick_seen <= rise;
      if (rise) begin
        tick_number <= tick_number + 14'd1;
      end
    end
  end

  // one register beside each slice
  for (genvar s = 0; s < 4; s++) begin : g_slice
    always_ff @(posedge clk) begin
      if (!slice_rst_n[s]) begin
        tick_valid[s] <= 1'b0;
        tick_count[14*s +: 14] <= '0;
      end else begin
        tick_valid[s] <= tick_seen;
        tick_count[14*s +: 14] <= tick_number;
      end
    end
  end

endmodule
