module bufmgr_alloc_port (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       push,
  input  logic [8:0] push_buffer,
  output logic       room,
  output logic [1:0] held,
  output logic       alloc_valid,
  output logic [8:0] alloc_buffer,
  input  logic       alloc_ready
);

  logic       staged_valid;
  logic [8:0] staged_buffer;
  logic       advance;

  // the offer moves on when it is empty or taken at this edge
  assign advance = !alloc_valid | alloc_ready;

  assign room = !staged_valid;
  assign held = {1'b0, alloc_valid} + {1'b0, staged_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
      staged_valid <= 1'b0;
    end else begin
      alloc_valid <= !advance | staged_valid | push;
      staged_valid <= !advance & (staged_valid | push);
    end
  end

  bufmgr_register #(.WIDTH(9)) u_offer (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (advance & (staged_valid | push)),
    .next    (staged_valid ? staged_buffer : push_buffer),
    .value   (alloc_buffer)
  );

  bufmgr_register #(.WIDTH(9), .RESET(1'b0)) u_staged (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (push & !advance),
    .next    (push_buffer),
    .value   (staged_buffer)
  );

endmodule
