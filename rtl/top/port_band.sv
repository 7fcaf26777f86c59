module port_band (
  input  logic        core_rst_n,
  input  logic [15:0] slice_frag_ready,
  output logic [15:0] frag_ready,
  input  logic [15:0] bufmgr_alloc_valid,
  output logic [15:0] alloc_valid,
  input  logic        crossbar_efree_ready,
  output logic        efree_ready
);

  // the partitions' registered resets fall an edge or two after rst_n
  assign frag_ready = slice_frag_ready & {16{core_rst_n}};
  assign alloc_valid = bufmgr_alloc_valid & {16{core_rst_n}};
  assign efree_ready = crossbar_efree_ready && core_rst_n;

endmodule
