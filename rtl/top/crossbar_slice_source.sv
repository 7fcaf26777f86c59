module crossbar_slice_source (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lnk_valid,
  input  logic [23:0] lnk_data,
  output logic        lnk_ready,
  input  logic        rcl_valid,
  input  logic [33:0] rcl_data,
  output logic        rcl_ready,
  input  logic [3:0]  bank_room,
  output logic        link_valid,
  output logic [1:0]  link_bank,
  output logic [17:0] link_buffers,
  output logic        splice_valid,
  output logic [1:0]  splice_bank,
  output logic [27:0] splice_fields
);

  logic ready;
  logic link_taken;
  logic splice_taken;

  assign lnk_ready = ready;
  assign rcl_ready = ready;
  assign link_taken = lnk_valid && ready;
  assign splice_taken = rcl_valid && ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      link_valid <= 1'b0;
      splice_valid <= 1'b0;
    end else begin
      ready <= &bank_room;
      link_valid <= link_taken;
      splice_valid <= splice_taken;
    end
  end

  // bank within the half, in-bank buffers
  always_ff @(posedge clk) begin
    if (link_taken) begin
      link_bank <= lnk_data[10:9];
      link_buffers <= {lnk_data[8:0], lnk_data[20:12]};
    end
  end

  always_ff @(posedge clk) begin
    if (splice_taken) begin
      splice_bank <= rcl_data[10:9];
      splice_fields <= {rcl_data[8:0], rcl_data[20:12], rcl_data[33:24]};
    end
  end

endmodule
