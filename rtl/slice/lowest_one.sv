module lowest_one #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] lowest,
  output logic [WIDTH-1:0] above,
  output logic             found
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] prefix [LEVELS + 1];

  // inclusive prefix OR in log2(WIDTH) levels
  assign prefix[0] = value;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= (1 << level)) begin : g_join
        assign prefix[level + 1][i] = prefix[level][i] | prefix[level][i - (1 << level)];
      end else begin : g_pass
        assign prefix[level + 1][i] = prefix[level][i];
      end
    end
  end

  // bits above the lowest set bit are those with a set bit below them
  assign above = {prefix[LEVELS][WIDTH-2:0], 1'b0};
  assign lowest = value & ~above;
  assign found = prefix[LEVELS][WIDTH-1];

endmodule
