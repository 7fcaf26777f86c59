module port_band (
  input  logic [5:0]  port_rst_n,
  input  logic [15:0] slice_frag_ready,
  output logic [15:0] frag_ready,
  input  logic [15:0] bufmgr_alloc_valid,
  output logic [15:0] alloc_valid,
  input  logic        crossbar_efree_ready,
  output logic        efree_ready
);

  // the partitions' registered resets fall an edge or two after rst_n
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    assign frag_ready[4*slice +: 4] = slice_frag_ready[4*slice +: 4] & {4{port_rst_n[slice]}};
  end
  assign alloc_valid = bufmgr_alloc_valid & {16{port_rst_n[4]}};
  assign efree_ready = crossbar_efree_ready && port_rst_n[5];

endmodule
