module reset_distribution (
  input  logic       clk,
  input  logic       ring_clk,
  input  logic       rst_n,
  input  logic       ring_rst_n,
  input  logic       scan_mode,
  output logic       core_rst_n,
  output logic [5:0] port_rst_n,
  output logic [4:0] partition_rst_n,
  output logic [5:0] region_rst_n,
  output logic       ring_side_rst_n,
  output logic       core_on_ring_rst_n,
  output logic       core_on_ring_sync_n,
  output logic       ring_on_core_rst_n
);

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (ring_side_rst_n)
  );

  // each side's copy is taken after the other side's synchronizer
  reset_sync u_core_on_ring_reset (
    .clk        (ring_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_on_ring_rst_n)
  );

  sync_2ff u_ring_on_core_reset (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (ring_side_rst_n),
    .sync_out (ring_on_core_rst_n)
  );

  // The ring side's answers take a copy of the core reset that also falls
  // at a ring_clk edge. The asynchronous copy above would reach the 55
  // output registers inside their setup window, and each bit could then
  // resolve on its own. The copy is taken from the handshake's copy, not
  // from core_rst_n, so that it is released two ring_clk edges after the
  // handshake and never before it.
  sync_2ff u_core_on_ring_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .async_in (core_on_ring_rst_n),
    .sync_out (core_on_ring_sync_n)
  );

  // The gates of the reset-gated outputs take a synchronizer of their own by
  // each port group (four slices' frag_ready, alloc_valid, efree_ready), so
  // that no gating net crosses the die. They release on the same edge as
  // core_rst_n.
  for (genvar group = 0; group < 6; group++) begin : g_port
    reset_sync u_port_reset (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_mode  (scan_mode),
      .rst_sync_n (port_rst_n[group])
    );
  end

  // registered copies, one for each region
  always_ff @(posedge clk) begin
    partition_rst_n <= {5{core_rst_n}};
    region_rst_n <= {6{core_rst_n}};
  end

endmodule
