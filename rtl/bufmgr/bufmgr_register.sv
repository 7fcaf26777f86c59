module bufmgr_register #(
  parameter int               WIDTH = 1,
  parameter bit               RESET = 1'b1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] next,
  output logic [WIDTH-1:0] value
);

  logic gated_clk;

  // the gate opens in reset too, or the synchronous reset would not act
  clock_gate u_gate (
    .clk         (clk),
    .enable      (load | (RESET & !rst_n)),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (RESET && !rst_n) begin
      value <= RESET_VALUE;
    end else begin
      value <= next;
    end
  end

endmodule
