module linth_rts (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic [15:0]   frag_valid,
  input  logic [1023:0] frag_data,
  output logic [15:0]   frag_ready,
  output logic [15:0]   alloc_valid,
  output logic [191:0]  alloc_buf,
  input  logic [15:0]   alloc_ready,
  output logic [3:0]    fdesc_valid,
  output logic [255:0]  fdesc_data,
  input  logic [3:0]    fdesc_ready,
  input  logic          efree_valid,
  input  logic [11:0]   efree_head,
  input  logic [11:0]   efree_tail,
  input  logic [9:0]    efree_count,
  output logic          efree_ready,
  input  logic          pon_tick,
  input  logic          ring_in_valid,
  input  logic [53:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [53:0]   ring_out_data,
  input  logic [5:0]    ring_node,
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [78:0]   scan_in,
  output logic [78:0]   scan_out
);

  // resets
  logic       core_rst_n;
  logic [5:0] port_rst_n;
  logic [4:0] partition_rst_n;
  logic [5:0] region_rst_n;
  logic       ring_side_rst_n;
  logic       core_on_ring_rst_n;
  logic       core_on_ring_sync_n;
  logic       ring_on_core_rst_n;

  reset_distribution u_resets (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .rst_n              (rst_n),
    .ring_rst_n         (ring_rst_n),
    .scan_mode          (scan_mode),
    .core_rst_n         (core_rst_n),
    .port_rst_n         (port_rst_n),
    .partition_rst_n    (partition_rst_n),
    .region_rst_n       (region_rst_n),
    .ring_side_rst_n    (ring_side_rst_n),
    .core_on_ring_rst_n (core_on_ring_rst_n),
    .core_on_ring_sync_n (core_on_ring_sync_n),
    .ring_on_core_rst_n (ring_on_core_rst_n)
  );

  // partitions
  logic [15:0]  slice_frag_ready;
  logic [3:0]   lnk_valid;
  logic [95:0]  lnk_data;
  logic [3:0]   lnk_ready;
  logic [3:0]   rcl_valid;
  logic [135:0] rcl_data;
  logic [3:0]   rcl_ready;
  logic [4:0]   reg_req_valid;
  logic [4:0]   reg_req_write;
  logic [39:0]  reg_req_addr;
  logic [159:0] reg_req_wdata;
  logic [4:0]   reg_rsp_valid;
  logic [4:0]   reg_rsp_error;
  logic [159:0] reg_rsp_rdata;
  logic [3:0]   tick_valid;
  logic [55:0]  tick_count;
  logic [15:0]  bufmgr_alloc_valid;
  logic [7:0]   bwr_valid;
  logic [279:0] bwr_data;
  logic [7:0]   bwr_ready;

  rts_slice u_slice0 (
    .clk           (clk),
    .rst_n         (partition_rst_n[0]),
    .slice_id      (2'd0),
    .frag_valid    (frag_valid[3:0]),
    .frag_data     (frag_data[255:0]),
    .frag_ready    (slice_frag_ready[3:0]),
    .fdesc_valid   (fdesc_valid[0]),
    .fdesc_data    (fdesc_data[63:0]),
    .fdesc_ready   (fdesc_ready[0]),
    .lnk_valid     (lnk_valid[0]),
    .lnk_data      (lnk_data[23:0]),
    .lnk_ready     (lnk_ready[0]),
    .rcl_valid     (rcl_valid[0]),
    .rcl_data      (rcl_data[33:0]),
    .rcl_ready     (rcl_ready[0]),
    .reg_req_valid (reg_req_valid[0]),
    .reg_req_write (reg_req_write[0]),
    .reg_req_addr  (reg_req_addr[7:0]),
    .reg_req_wdata (reg_req_wdata[31:0]),
    .reg_rsp_valid (reg_rsp_valid[0]),
    .reg_rsp_error (reg_rsp_error[0]),
    .reg_rsp_rdata (reg_rsp_rdata[31:0]),
    .tick_valid    (tick_valid[0]),
    .tick_count    (tick_count[13:0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:0]),
    .scan_out      (scan_out[15:0])
  );

  rts_slice u_slice1 (
    .clk           (clk),
    .rst_n         (partition_rst_n[1]),
    .slice_id      (2'd1),
    .frag_valid    (frag_valid[7:4]),
    .frag_data     (frag_data[511:256]),
    .frag_ready    (slice_frag_ready[7:4]),
    .fdesc_valid   (fdesc_valid[1]),
    .fdesc_data    (fdesc_data[127:64]),
    .fdesc_ready   (fdesc_ready[1]),
    .lnk_valid     (lnk_valid[1]),
    .lnk_data      (lnk_data[47:24]),
    .lnk_ready     (lnk_ready[1]),
    .rcl_valid     (rcl_valid[1]),
    .rcl_data      (rcl_data[67:34]),
    .rcl_ready     (rcl_ready[1]),
    .reg_req_valid (reg_req_valid[1]),
    .reg_req_write (reg_req_write[1]),
    .reg_req_addr  (reg_req_addr[15:8]),
    .reg_req_wdata (reg_req_wdata[63:32]),
    .reg_rsp_valid (reg_rsp_valid[1]),
    .reg_rsp_error (reg_rsp_error[1]),
    .reg_rsp_rdata (reg_rsp_rdata[63:32]),
    .tick_valid    (tick_valid[1]),
    .tick_count    (tick_count[27:14]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:16]),
    .scan_out      (scan_out[31:16])
  );

  rts_slice u_slice2 (
    .clk           (clk),
    .rst_n         (partition_rst_n[2]),
    .slice_id      (2'd2),
    .frag_valid    (frag_valid[11:8]),
    .frag_data     (frag_data[767:512]),
    .frag_ready    (slice_frag_ready[11:8]),
    .fdesc_valid   (fdesc_valid[2]),
    .fdesc_data    (fdesc_data[191:128]),
    .fdesc_ready   (fdesc_ready[2]),
    .lnk_valid     (lnk_valid[2]),
    .lnk_data      (lnk_data[71:48]),
    .lnk_ready     (lnk_ready[2]),
    .rcl_valid     (rcl_valid[2]),
    .rcl_data      (rcl_data[101:68]),
    .rcl_ready     (rcl_ready[2]),
    .reg_req_valid (reg_req_valid[2]),
    .reg_req_write (reg_req_write[2]),
    .reg_req_addr  (reg_req_addr[23:16]),
    .reg_req_wdata (reg_req_wdata[95:64]),
    .reg_rsp_valid (reg_rsp_valid[2]),
    .reg_rsp_error (reg_rsp_error[2]),
    .reg_rsp_rdata (reg_rsp_rdata[95:64]),
    .tick_valid    (tick_valid[2]),
    .tick_count    (tick_count[41:28]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[47:32]),
    .scan_out      (scan_out[47:32])
  );

  rts_slice u_slice3 (
    .clk           (clk),
    .rst_n         (partition_rst_n[3]),
    .slice_id      (2'd3),
    .frag_valid    (frag_valid[15:12]),
    .frag_data     (frag_data[1023:768]),
    .frag_ready    (slice_frag_ready[15:12]),
    .fdesc_valid   (fdesc_valid[3]),
    .fdesc_data    (fdesc_data[255:192]),
    .fdesc_ready   (fdesc_ready[3]),
    .lnk_valid     (lnk_valid[3]),
    .lnk_data      (lnk_data[95:72]),
    .lnk_ready     (lnk_ready[3]),
    .rcl_valid     (rcl_valid[3]),
    .rcl_data      (rcl_data[135:102]),
    .rcl_ready     (rcl_ready[3]),
    .reg_req_valid (reg_req_valid[3]),
    .reg_req_write (reg_req_write[3]),
    .reg_req_addr  (reg_req_addr[31:24]),
    .reg_req_wdata (reg_req_wdata[127:96]),
    .reg_rsp_valid (reg_rsp_valid[3]),
    .reg_rsp_error (reg_rsp_error[3]),
    .reg_rsp_rdata (reg_rsp_rdata[127:96]),
    .tick_valid    (tick_valid[3]),
    .tick_count    (tick_count[55:42]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[63:48]),
    .scan_out      (scan_out[63:48])
  );

  rts_bufmgr u_bufmgr (
    .clk           (clk),
    .rst_n         (partition_rst_n[4]),
    .alloc_valid   (bufmgr_alloc_valid),
    .alloc_buf     (alloc_buf),
    .alloc_ready   (alloc_ready),
    .bwr_valid     (bwr_valid),
    .bwr_data      (bwr_data),
    .bwr_ready     (bwr_ready),
    .reg_req_valid (reg_req_valid[4]),
    .reg_req_write (reg_req_write[4]),
    .reg_req_addr  (reg_req_addr[39:32]),
    .reg_req_wdata (reg_req_wdata[159:128]),
    .reg_rsp_valid (reg_rsp_valid[4]),
    .reg_rsp_error (reg_rsp_error[4]),
    .reg_rsp_rdata (reg_rsp_rdata[159:128]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[71:64]),
    .scan_out      (scan_out[71:64])
  );

  // the top's own chains are stitched by the layout flow
  assign scan_out[78:72] = scan_in[78:72];

  // port band
  logic crossbar_efree_ready;

  port_band u_ports (
    .port_rst_n           (port_rst_n),
    .slice_frag_ready     (slice_frag_ready),
    .frag_ready           (frag_ready),
    .bufmgr_alloc_valid   (bufmgr_alloc_valid),
    .alloc_valid          (alloc_valid),
    .crossbar_efree_ready (crossbar_efree_ready),
    .efree_ready          (efree_ready)
  );

  // crossbar and bank queues
  crossbar u_crossbar (
    .clk            (clk),
    .slice_rst_n    (region_rst_n[4:1]),
    .bank_rst_n     (region_rst_n[5]),
    .lnk_valid      (lnk_valid),
    .lnk_data       (lnk_data),
    .lnk_ready      (lnk_ready),
    .rcl_valid      (rcl_valid),
    .rcl_data       (rcl_data),
    .rcl_ready      (rcl_ready),
    .efree_valid    (efree_valid),
    .efree_head     (efree_head),
    .efree_tail     (efree_tail),
    .efree_count    (efree_count),
    .efree_ready    (crossbar_efree_ready),
    .efree_accepted (efree_ready),
    .bwr_valid      (bwr_valid),
    .bwr_data       (bwr_data),
    .bwr_ready      (bwr_ready)
  );

  // timebase
  logic [13:0] tick_number;

  timebase u_timebase (
    .clk         (clk),
    .rst_n       (region_rst_n[0]),
    .slice_rst_n (region_rst_n[4:1]),
    .pon_tick    (pon_tick),
    .tick_number (tick_number),
    .tick_valid  (tick_valid),
    .tick_count  (tick_count)
  );

  // register-ring master
  logic        ring_request;
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic        core_acknowledge;
  logic        core_error;
  logic [31:0] core_rdata;
  logic [4:0]  send_valid;
  logic        send_write;
  logic [7:0]  send_addr;
  logic [31:0] send_wdata;
  logic [4:0]  reply_valid;
  logic [4:0]  reply_error;
  logic [159:0] reply_rdata;

  ring_master_ring_side u_ring_side (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_side_rst_n),
    .core_up_n        (core_on_ring_rst_n),
    .core_up_sync_n   (core_on_ring_sync_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .ring_node        (ring_node),
    .ring_request     (ring_request),
    .held_write       (held_write),
    .held_addr        (held_addr),
    .held_wdata       (held_wdata),
    .core_acknowledge (core_acknowledge),
    .core_error       (core_error),
    .core_rdata       (core_rdata)
  );

  ring_master_core_side u_core_side (
    .clk              (clk),
    .rst_n            (region_rst_n[0]),
    .ring_up_n        (ring_on_core_rst_n),
    .ring_request     (ring_request),
    .held_write       (held_write),
    .held_addr        (held_addr),
    .held_wdata       (held_wdata),
    .core_acknowledge (core_acknowledge),
    .core_error       (core_error),
    .core_rdata       (core_rdata),
    .tick_number      (tick_number),
    .send_valid       (send_valid),
    .send_write       (send_write),
    .send_addr        (send_addr),
    .send_wdata       (send_wdata),
    .reply_valid      (reply_valid),
    .reply_error      (reply_error),
    .reply_rdata      (reply_rdata)
  );

  register_bus u_register_bus (
    .clk           (clk),
    .rst_n         ({region_rst_n[5], region_rst_n[4:1]}),
    .send_valid    (send_valid),
    .send_write    (send_write),
    .send_addr     (send_addr),
    .send_wdata    (send_wdata),
    .reply_valid   (reply_valid),
    .reply_error   (reply_error),
    .reply_rdata   (reply_rdata),
    .reg_req_valid (reg_req_valid),
    .reg_req_write (reg_req_write),
    .reg_req_addr  (reg_req_addr),
    .reg_req_wdata (reg_req_wdata),
    .reg_rsp_valid (reg_rsp_valid),
    .reg_rsp_error (reg_rsp_error),
    .reg_rsp_rdata (reg_rsp_rdata)
  );

endmodule
