module rts_slice
  import rts_slice_pkg::*;
#(
  parameter int LOCK_ENTRIES = 80
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   slice_id,

  input  logic [3:0]   frag_valid,
  input  logic [255:0] frag_data,
  output logic [3:0]   frag_ready,

  output logic         fdesc_valid,
  output logic [63:0]  fdesc_data,
  input  logic         fdesc_ready,

  output logic         lnk_valid,
  output logic [23:0]  lnk_data,
  input  logic         lnk_ready,

  output logic         rcl_valid,
  output logic [33:0]  rcl_data,
  input  logic         rcl_ready,

  input  logic         reg_req_valid,
  input  logic         reg_req_write,
  input  logic [7:0]   reg_req_addr,
  input  logic [31:0]  reg_req_wdata,
  output logic         reg_rsp_valid,
  output logic         reg_rsp_error,
  output logic [31:0]  reg_rsp_rdata,

  input  logic         tick_valid,
  input  logic [13:0]  tick_count,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int ENTRIES = LOCK_ENTRIES;
  localparam int INDEX_BITS = $clog2(LOCK_ENTRIES);

  // ingress and claim register
  logic               reset_n;
  logic [1:0]         strap;
  logic               ready_allowed;
  logic               merge_open;
  logic               credit;
  logic [3:0]         port_blocked;
  logic               guard_on;
  logic               guard_stop;
  logic [1:0]         guard_port;
  logic               claim_valid;
  logic [1:0]         claim_port;
  desc_t              claim_desc;
  logic               count_wrong_bank;
  logic [3:0]         count_accepted;

  // lock table
  logic               claim_take;
  logic               claim_alloc;
  logic               claim_discard;
  logic [ENTRIES-1:0] claim_entry;
  logic               candidate_valid;
  logic [9:0]         candidate_key;
  logic [1:0]         candidate_list;
  logic               sweep_room;
  logic               sweep_issue;
  logic [ENTRIES-1:0] sweep_entry;
  logic [ENTRIES-1:0] take_held;
  logic [ENTRIES-1:0] frag_held;
  logic [ENTRIES-1:0] sweep_held;
  logic [ENTRIES-1:0] link_set;
  logic [ENTRIES-1:0] link_write;
  logic [10:0]        link_value;
  logic               writeback_valid;
  logic [ENTRIES-1:0] writeback_entry;
  logic [9:0]         writeback_key;
  logic [ENTRIES-1:0] released;
  context_t           take_image;
  context_t           writeback_image;

  // arrival lane
  logic               frag_read;
  logic [1:0]         frag_read_port;
  logic [7:0]         frag_read_address;
  logic [ENTRIES-1:0] take_select;
  logic [127:0]       read_data [4];
  logic [13:0]        filing;
  logic [10:0]        held_link [4];
  logic               file_valid;
  logic [1:0]         file_port;
  logic [7:0]         file_context;
  logic               opened;
  logic               frag_link_push;
  logic [23:0]        frag_link_data;
  logic [ENTRIES-1:0] frag_image_write;
  context_t           frag_image;
  logic               frag_splice_push;
  logic [33:0]        frag_splice_data;
  logic               frame_push;
  logic [63:0]        frame_data;
  logic               count_collided;
  logic               count_orphan;
  logic               count_frame;
  logic [1:0]         count_returned;
  logic               count_too_long;
  logic               frag_in_flight;

  // sweep lane and wheel
  logic               scan_phase;
  logic [13:0]        tick_now;
  logic               sweep_read;
  logic [1:0]         sweep_read_port;
  logic [7:0]         sweep_read_address;
  logic               list_return;
  logic [1:0]         list_index;
  logic [10:0]        list_link;
  logic [ENTRIES-1:0] sweep_image_write;
  context_t           sweep_image;
  logic               sweep_splice_push;
  logic [33:0]        sweep_splice_data;
  logic               count_expired;
  logic               push_valid;
  logic [9:0]         push_key;
  logic [INDEX_BITS-1:0] push_entry;
  logic               push_level;
  logic [7:0]         push_slot;
  logic               sweep_in_flight;
  logic [3:0]         push_count;
  logic               wheel_idle;
  logic               held_level;
  logic               do_flush;
  logic               do_load;
  logic               do_head;
  logic               do_cascade_read;
  logic               do_cascade_setup;
  logic               do_walk_read;
  logic               do_walk_setup;
  logic [10:0]        cascade_word;
  logic [31:0]        walk_word;
  logic [3:0]         walk_nonempty;

  // queues and registers
  logic [3:0]         link_count;
  logic [3:0]         frame_count;
  logic [4:0]         splice_count;
  logic               link_done;
  logic [3:0]         links_ahead;
  logic [13:0]        timeout;
  logic               init_busy;
  logic [7:0]         init_count;

  assign scan_out = '0;

  // The reset and the static strap are taken into registers like every
  // other input, so that the reset tree has a whole cycle.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    strap <= slice_id;
  end

  slice_ingress u_ingress (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .slice_id      (strap),
    .frag_valid    (frag_valid),
    .frag_data     (frag_data),
    .frag_ready    (frag_ready),
    .ready_allowed (ready_allowed),
    .merge_open    (merge_open),
    .credit        (credit),
    .port_blocked  (port_blocked),
    .guard_on      (guard_on),
    .guard_stop    (guard_stop),
    .guard_port    (guard_port),
    .consume       (claim_take | claim_alloc | claim_discard),
    .claim_valid   (claim_valid),
    .claim_port    (claim_port),
    .claim_desc    (claim_desc),
    .wrong_bank    (count_wrong_bank),
    .accepted      (count_accepted)
  );

  assign credit = (link_count <= 4'd4) & (frame_count <= 4'd3) & (splice_count <= 5'd7);
  assign sweep_room = (splice_count <= 5'd7) & (push_count <= 4'd4);

  lock_table #(.ENTRIES(ENTRIES)) u_lock (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .arrival_valid   (claim_valid),
    .arrival_key     ({claim_port, claim_desc.frame_context}),
    .arrival_take    (claim_take),
    .arrival_claim   (claim_alloc),
    .arrival_discard (claim_discard),
    .arrival_entry   (claim_entry),
    .port_blocked    (port_blocked),
    .candidate_valid (candidate_valid),
    .candidate_key   (candidate_key),
    .sweep_room      (sweep_room),
    .sweep_issue     (sweep_issue),
    .sweep_entry     (sweep_entry),
    .take_held       (take_held),
    .busy            (frag_held | sweep_held),
    .link_set        (link_set),
    .link_clear      (link_write),
    .writeback_valid (writeback_valid),
    .writeback_entry (writeback_entry),
    .writeback_key   (writeback_key),
    .released        (released)
  );

  lock_images #(.ENTRIES(ENTRIES)) u_images (
    .clk              (clk),
    .scan_en          (scan_en),
    .arrival_write    (frag_image_write),
    .arrival_image    (frag_image),
    .sweep_write      (sweep_image_write),
    .sweep_image      (sweep_image),
    .link_write       (link_write),
    .link_value       (link_value),
    .take_select      (take_select),
    .take_image       (take_image),
    .writeback_select (writeback_entry),
    .writeback_image  (writeback_image)
  );

  for (genvar q = 0; q < 4; q++) begin : g_ctx
    ctx_access #(.PORT(2'(q))) u_access (
      .clk             (clk),
      .init_busy       (init_busy),
      .init_count      (init_count),
      .arrival_read    (frag_read),
      .arrival_port    (frag_read_port),
      .arrival_address (frag_read_address),
      .sweep_read      (sweep_read),
      .sweep_port      (sweep_read_port),
      .sweep_address   (sweep_read_address),
      .writeback       (writeback_valid),
      .writeback_key   (writeback_key),
      .writeback_image (writeback_image),
      .read_data       (read_data[q])
    );
  end

  frag_pipe #(.ENTRIES(ENTRIES)) u_frag (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .slice_id       (strap),
    .claim_port     (claim_port),
    .claim_desc     (claim_desc),
    .claim_take     (claim_take),
    .claim_alloc    (claim_alloc),
    .claim_discard  (claim_discard),
    .claim_entry    (claim_entry),
    .read_valid     (frag_read),
    .read_port      (frag_read_port),
    .read_address   (frag_read_address),
    .read_data      (read_data),
    .take_select    (take_select),
    .take_image     (take_image),
    .filing         (filing),
    .held_link      (held_link),
    .file_valid     (file_valid),
    .file_port      (file_port),
    .file_context   (file_context),
    .opened         (opened),
    .link_push      (frag_link_push),
    .link_data      (frag_link_data),
    .image_write    (frag_image_write),
    .image          (frag_image),
    .splice_push    (frag_splice_push),
    .splice_data    (frag_splice_data),
    .frame_push     (frame_push),
    .frame_data     (frame_data),
    .count_collided (count_collided),
    .count_orphan   (count_orphan),
    .count_frame    (count_frame),
    .count_returned (count_returned),
    .count_too_long (count_too_long),
    .in_flight      (frag_in_flight),
    .held_take      (take_held),
    .held_entries   (frag_held)
  );

  sweep_pipe #(.ENTRIES(ENTRIES), .INDEX_BITS(INDEX_BITS)) u_sweep (
    .clk            (clk),
    .rst_n          (reset_n),
    .issue          (sweep_issue),
    .issue_entry    (sweep_entry),
    .issue_collided (claim_discard),
    .candidate_key  (candidate_key),
    .candidate_list (candidate_list),
    .scan_phase     (scan_phase),
    .tick_now       (tick_now),
    .read_valid     (sweep_read),
    .read_port      (sweep_read_port),
    .read_address   (sweep_read_address),
    .read_data      (read_data),
    .list_return    (list_return),
    .list_index     (list_index),
    .list_link      (list_link),
    .image_write    (sweep_image_write),
    .image          (sweep_image),
    .splice_push    (sweep_splice_push),
    .splice_data    (sweep_splice_data),
    .count_expired  (count_expired),
    .push_valid     (push_valid),
    .push_key       (push_key),
    .push_entry     (push_entry),
    .push_level     (push_level),
    .push_slot      (push_slot),
    .link_set       (link_set),
    .held_entries   (sweep_held),
    .in_flight      (sweep_in_flight)
  );

  sweep_control #(.ENTRIES(ENTRIES)) u_control (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .init_busy          (init_busy),
    .tick_valid         (tick_valid),
    .tick_count         (tick_count),
    .timeout_reg        (timeout),
    .arrivals_in_flight (claim_valid | frag_in_flight),
    .sweep_in_flight    (sweep_in_flight),
    .wheel_idle         (wheel_idle),
    .opened             (opened),
    .sweep_issue        (sweep_issue),
    .sweep_entry        (sweep_entry),
    .released           (released),
    .list_return        (list_return),
    .list_index         (list_index),
    .list_link          (list_link),
    .cascade_word       (cascade_word),
    .walk_word          (walk_word),
    .walk_nonempty      (walk_nonempty),
    .merge_open         (merge_open),
    .candidate_valid    (candidate_valid),
    .candidate_key      (candidate_key),
    .candidate_list     (candidate_list),
    .scan_phase         (scan_phase),
    .guard_on           (guard_on),
    .guard_stop         (guard_stop),
    .guard_port         (guard_port),
    .tick_now           (tick_now),
    .filing             (filing),
    .held_level         (held_level),
    .do_flush           (do_flush),
    .do_load            (do_load),
    .do_head            (do_head),
    .do_cascade_read    (do_cascade_read),
    .do_cascade_setup   (do_cascade_setup),
    .do_walk_read       (do_walk_read),
    .do_walk_setup      (do_walk_setup)
  );

  wheel_unit #(.ENTRIES(ENTRIES), .INDEX_BITS(INDEX_BITS)) u_wheel (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .init_busy        (init_busy),
    .init_count       (init_count),
    .tick_now         (tick_now),
    .filing           (filing),
    .held_level       (held_level),
    .do_flush         (do_flush),
    .do_load          (do_load),
    .do_head          (do_head),
    .do_cascade_read  (do_cascade_read),
    .do_cascade_setup (do_cascade_setup),
    .do_walk_read     (do_walk_read),
    .do_walk_setup    (do_walk_setup),
    .cascade_word     (cascade_word),
    .walk_word        (walk_word),
    .walk_nonempty    (walk_nonempty),
    .push_valid       (push_valid),
    .push_key         (push_key),
    .push_entry       (push_entry),
    .push_level       (push_level),
    .push_slot        (push_slot),
    .push_count       (push_count),
    .idle             (wheel_idle),
    .link_write       (link_write),
    .link_value       (link_value),
    .file_valid       (file_valid),
    .file_port        (file_port),
    .file_context     (file_context),
    .held_link        (held_link)
  );

  // output queues
  assign link_done = lnk_valid & lnk_ready;
  assign links_ahead = link_count - 4'(link_done);

  out_queue #(.WIDTH(24), .DEPTH(LINK_QUEUE), .COUNT_BITS(4)) u_link_queue (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .push_valid   (frag_link_push),
    .push_data    (frag_link_data),
    .second_valid (1'b0),
    .second_data  (24'd0),
    .links_ahead  (4'd0),
    .link_done    (1'b0),
    .out_valid    (lnk_valid),
    .out_data     (lnk_data),
    .out_ready    (lnk_ready),
    .count        (link_count)
  );

  out_queue #(.WIDTH(64), .DEPTH(FRAME_QUEUE), .COUNT_BITS(4), .HOLD(1'b1)) u_frame_queue (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .push_valid   (frame_push),
    .push_data    (frame_data),
    .second_valid (1'b0),
    .second_data  (64'd0),
    .links_ahead  (links_ahead),
    .link_done    (link_done),
    .out_valid    (fdesc_valid),
    .out_data     (fdesc_data),
    .out_ready    (fdesc_ready),
    .count        (frame_count)
  );

  out_queue #(.WIDTH(34), .DEPTH(SPLICE_QUEUE), .COUNT_BITS(5), .SECOND(1'b1), .HOLD(1'b1)) u_splice_queue (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .push_valid   (frag_splice_push),
    .push_data    (frag_splice_data),
    .second_valid (sweep_splice_push),
    .second_data  (sweep_splice_data),
    .links_ahead  (links_ahead),
    .link_done    (link_done),
    .out_valid    (rcl_valid),
    .out_data     (rcl_data),
    .out_ready    (rcl_ready),
    .count        (splice_count)
  );

  slice_regs u_regs (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .reg_req_valid    (reg_req_valid),
    .reg_req_write    (reg_req_write),
    .reg_req_addr     (reg_req_addr),
    .reg_req_wdata    (reg_req_wdata),
    .reg_rsp_valid    (reg_rsp_valid),
    .reg_rsp_error    (reg_rsp_error),
    .reg_rsp_rdata    (reg_rsp_rdata),
    .count_accepted   (count_accepted),
    .count_wrong_bank (count_wrong_bank),
    .count_collided   (count_collided),
    .count_orphan     (count_orphan),
    .count_frame      (count_frame),
    .count_expired    (count_expired),
    .count_returned   (count_returned),
    .count_too_long   (count_too_long),
    .timeout          (timeout),
    .init_busy        (init_busy),
    .init_count       (init_count),
    .ready_allowed    (ready_allowed)
  );

endmodule
