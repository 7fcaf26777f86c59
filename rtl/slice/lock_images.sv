module lock_images
  import rts_slice_pkg::*;
#(
  parameter int ENTRIES = 64
) (
  input  logic               clk,
  input  logic               scan_en,

  input  logic [ENTRIES-1:0] arrival_write,
  input  context_t           arrival_image,
  input  logic [ENTRIES-1:0] sweep_write,
  input  context_t           sweep_image,
  input  logic [ENTRIES-1:0] link_write,
  input  logic [10:0]        link_value,

  input  logic [ENTRIES-1:0] take_select,
  output context_t           take_image,
  input  logic [ENTRIES-1:0] writeback_select,
  output context_t           writeback_image
);

  localparam int LINK_BITS = 11;
  localparam int BODY_BITS = CONTEXT_BITS - LINK_BITS;

  logic [BODY_BITS-1:0] body [ENTRIES];
  logic [LINK_BITS-1:0] link [ENTRIES];

  // the link is written alone when the wheel unit pushes a refiled context,
  // after the sweep has written the rest of the image
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                 body_clk;
    logic                 link_clk;
    logic [BODY_BITS-1:0] body_stored;
    logic [LINK_BITS-1:0] link_stored;

    clock_gate u_body_gate (
      .clk         (clk),
      .enable      (arrival_write[e] | sweep_write[e]),
      .test_enable (scan_en),
      .gated_clk   (body_clk)
    );

    clock_gate u_link_gate (
      .clk         (clk),
      .enable      (arrival_write[e] | sweep_write[e] | link_write[e]),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge body_clk) begin
      body_stored <= sweep_write[e] ? sweep_image[BODY_BITS-1:0] : arrival_image[BODY_BITS-1:0];
    end

    always_ff @(posedge link_clk) begin
      if (arrival_write[e]) begin
        link_stored <= arrival_image[CONTEXT_BITS-1:BODY_BITS];
      end else if (sweep_write[e]) begin
        link_stored <= sweep_image[CONTEXT_BITS-1:BODY_BITS];
      end else begin
        link_stored <= link_value;
      end
    end

    assign body[e] = body_stored;
    assign link[e] = link_stored;
  end

  // read ports
  always_comb begin
    take_image = '0;
    writeback_image = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      take_image = take_image | ({link[e], body[e]} & {CONTEXT_BITS{take_select[e]}});
      writeback_image = writeback_image | ({link[e], body[e]} & {CONTEXT_BITS{writeback_select[e]}});
    end
  end

endmodule
