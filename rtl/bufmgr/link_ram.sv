module link_ram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_word,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_word,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  fakeregfile_128x64 u_ram (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_word),
    .rdata_out (read_data),
    .wen_in    (write_enable),
    .waddr_in  (write_word),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
