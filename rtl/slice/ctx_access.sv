module ctx_access
  import rts_slice_pkg::*;
#(
  parameter logic [1:0] PORT = 2'd0
) (
  input  logic         clk,

  input  logic         init_busy,
  input  logic [7:0]   init_count,

  input  logic         arrival_read,
  input  logic [1:0]   arrival_port,
  input  logic [7:0]   arrival_address,
  input  logic         sweep_read,
  input  logic [1:0]   sweep_port,
  input  logic [7:0]   sweep_address,
  input  logic         writeback,
  input  logic [9:0]   writeback_key,
  input  context_t     writeback_image,

  output logic [127:0] read_data
);

  logic         enable;
  logic         write;
  logic [7:0]   address;
  logic [127:0] write_data;

  // the claims never read one port twice in a cycle, and the write-back
  // engine never picks a port that a claim may read
  always_comb begin
    enable = 1'b0;
    write = 1'b0;
    address = writeback_key[7:0];
    write_data = {{(128 - CONTEXT_BITS){1'b0}}, writeback_image};
    if (init_busy) begin
      enable = 1'b1;
      write = 1'b1;
      address = init_count;
      write_data = 128'd0;
    end else if (arrival_read & (arrival_port == PORT)) begin
      enable = 1'b1;
      address = arrival_address;
    end else if (sweep_read & (sweep_port == PORT)) begin
      enable = 1'b1;
      address = sweep_address;
    end else if (writeback & (writeback_key[9:8] == PORT)) begin
      enable = 1'b1;
      write = 1'b1;
    end
  end

  ctx_ram u_ram (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

endmodule
