module linth_rts_model #(
  parameter bit REVISED = 1'b0
) (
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

  localparam int SLICES = 4;
  localparam int BANKS = 8;
  localparam int SOURCES = 5;
  localparam int QUEUE_DEPTH = 15;
  localparam int READY_LIMIT = 6;
  localparam int MODEL_DEPTH = 32;

  // resets, through the same synchronizer wrapper as the RTL
  logic core_reset_n;
  logic ring_reset_n;
  logic core_reset_ring_n;
  logic core_sync_ring_n;
  logic ring_reset_core_n;
  logic top_reset_n;

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_reset_n)
  );

  reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (ring_reset_n)
  );

  reset_sync u_core_on_ring_reset (
    .clk        (ring_clk),
    .rst_n      (core_reset_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_reset_ring_n)
  );

  sync_2ff u_core_on_ring_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .async_in (core_reset_ring_n),
    .sync_out (core_sync_ring_n)
  );

  sync_2ff u_ring_on_core_reset (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (ring_reset_n),
    .sync_out (ring_reset_core_n)
  );

  // every registered copy is one register deep
  always @(posedge clk) begin
    top_reset_n <= core_reset_n;
  end

  // partitions
  logic [15:0]          slice_frag_ready;
  logic [SLICES-1:0]    lnk_valid;
  logic [23:0]          lnk_data [SLICES];
  logic [SLICES-1:0]    lnk_ready;
  logic [SLICES-1:0]    rcl_valid;
  logic [33:0]          rcl_data [SLICES];
  logic [SLICES-1:0]    rcl_ready;
  logic [SLICES:0]      request_valid;
  logic                 request_write [SLICES+1];
  logic [7:0]           request_addr [SLICES+1];
  logic [31:0]          request_wdata [SLICES+1];
  logic [SLICES:0]      answer_valid;
  logic [SLICES:0]      answer_error;
  logic [31:0]          answer_rdata [SLICES+1];
  logic [SLICES-1:0]    tick_valid;
  logic [13:0]          tick_count [SLICES];
  logic [15:0]          bufmgr_alloc_valid;
  logic [BANKS-1:0]     bwr_valid;
  logic [35*BANKS-1:0]  bwr_data;
  logic [BANKS-1:0]     bwr_ready;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    rts_slice_model #(.REVISED(REVISED)) u_slice (
      .clk           (clk),
      .rst_n         (top_reset_n),
      .slice_id      (2'(s)),
      .frag_valid    (frag_valid[4*s +: 4]),
      .frag_data     (frag_data[256*s +: 256]),
      .frag_ready    (slice_frag_ready[4*s +: 4]),
      .fdesc_valid   (fdesc_valid[s]),
      .fdesc_data    (fdesc_data[64*s +: 64]),
      .fdesc_ready   (fdesc_ready[s]),
      .lnk_valid     (lnk_valid[s]),
      .lnk_data      (lnk_data[s]),
      .lnk_ready     (lnk_ready[s]),
      .rcl_valid     (rcl_valid[s]),
      .rcl_data      (rcl_data[s]),
      .rcl_ready     (rcl_ready[s]),
      .reg_req_valid (request_valid[s]),
      .reg_req_write (request_write[s]),
      .reg_req_addr  (request_addr[s]),
      .reg_req_wdata (request_wdata[s]),
      .reg_rsp_valid (answer_valid[s]),
      .reg_rsp_error (answer_error[s]),
      .reg_rsp_rdata (answer_rdata[s]),
      .tick_valid    (tick_valid[s]),
      .tick_count    (tick_count[s]),
      .scan_en       (scan_en),
      .scan_in       (scan_in[16*s +: 16]),
      .scan_out      (scan_out[16*s +: 16])
    );
  end

  rts_bufmgr_model u_bufmgr (
    .clk           (clk),
    .rst_n         (top_reset_n),
    .alloc_valid   (bufmgr_alloc_valid),
    .alloc_buf     (alloc_buf),
    .alloc_ready   (alloc_ready),
    .bwr_valid     (bwr_valid),
    .bwr_data      (bwr_data),
    .bwr_ready     (bwr_ready),
    .reg_req_valid (request_valid[SLICES]),
    .reg_req_write (request_write[SLICES]),
    .reg_req_addr  (request_addr[SLICES]),
    .reg_req_wdata (request_wdata[SLICES]),
    .reg_rsp_valid (answer_valid[SLICES]),
    .reg_rsp_error (answer_error[SLICES]),
    .reg_rsp_rdata (answer_rdata[SLICES]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[64 +: 8]),
    .scan_out      (scan_out[64 +: 8])
  );

  // the top's own chains are stitched by the layout flow
  assign scan_out[78:72] = scan_in[78:72];

  // port gate
  logic efree_ready_held;

  assign frag_ready = slice_frag_ready & {16{core_reset_n}};
  assign alloc_valid = bufmgr_alloc_valid & {16{core_reset_n}};
  assign efree_ready = efree_ready_held & core_reset_n;

  // crossbar: a request is {bank, kind, first, second, count}
  typedef struct packed {
    logic       valid;
    logic [2:0] bank;
    logic       kind;
    logic [8:0] first;
    logic [8:0] second;
    logic [9:0] count;
  } request_t;

  request_t source [SLICES*2+1];
  request_t arrival [SLICES*2+1];
  int       stored [BANKS];
  logic     room [BANKS];
  logic     out_valid [BANKS];
  logic [34:0] out_data [BANKS];
  logic [28:0] queue [BANKS][MODEL_DEPTH];
  int       queue_head [BANKS];
  int       queue_size [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign bwr_valid[b] = out_valid[b];
    assign bwr_data[35*b +: 35] = out_data[b];
  end

  // source order within a cycle: link writes, splices, egress free
  function automatic int source_index(int bank, int position);
    int low_slice;
    low_slice = bank / 4;
    case (position)
      0: return low_slice;
      1: return low_slice + 2;
      2: return SLICES + low_slice;
      3: return SLICES + low_slice + 2;
      default: return 2 * SLICES;
    endcase
  endfunction

  function automatic logic [34:0] bank_write(int bank, logic [28:0] entry);
    return {entry[9:0], 3'(bank), entry[18:10], 3'(bank), entry[27:19], entry[28]};
  endfunction

  always @(posedge clk) begin
    request_t taken;
    logic [28:0] entry;
    logic [28:0] arrived [SOURCES];
    int       arrivals;
    int       next_stored;
    int       counted [BANKS];
    logic     free;
    logic     all_room;

    if (!top_reset_n) begin
      for (int i = 0; i <= 2 * SLICES; i++) begin
        source[i].valid <= 1'b0;
        arrival[i].valid <= 1'b0;
      end
      for (int b = 0; b < BANKS; b++) begin
        stored[b] <= 0;
        room[b] <= 1'b1;
        out_valid[b] <= 1'b0;
        queue_head[b] = 0;
        queue_size[b] = 0;
      end
      lnk_ready <= '0;
      rcl_ready <= '0;
      efree_ready_held <= 1'b0;
    end else begin
      // source registers, and the transfers that the banks count at once
      for (int b = 0; b < BANKS; b++) begin
        counted[b] = 0;
      end
      for (int s = 0; s < SLICES; s++) begin
        taken.valid = lnk_valid[s] && lnk_ready[s];
        taken.bank = {1'(s % 2), lnk_data[s][10:9]};
        taken.kind = 1'b0;
        taken.first = lnk_data[s][8:0];
        taken.second = lnk_data[s][20:12];
        taken.count = '0;
        source[s] <= taken;
        counted[taken.bank] += int'(taken.valid);

        taken.valid = rcl_valid[s] && rcl_ready[s];
        taken.bank = {1'(s % 2), rcl_data[s][10:9]};
        taken.kind = 1'b1;
        taken.first = rcl_data[s][8:0];
        taken.second = rcl_data[s][20:12];
        taken.count = rcl_data[s][33:24];
        source[SLICES + s] <= taken;
        counted[taken.bank] += int'(taken.valid);
      end
      taken.valid = efree_valid && efree_ready;
      taken.bank = efree_head[11:9];
      taken.kind = 1'b1;
      taken.first = efree_head[8:0];
      taken.second = efree_tail[8:0];
      taken.count = efree_count;
      source[2 * SLICES] <= taken;
      counted[taken.bank] += int'(taken.valid);

      // arrival registers
      for (int i = 0; i <= 2 * SLICES; i++) begin
        arrival[i] <= source[i];
      end

      for (int b = 0; b < BANKS; b++) begin
        // stored count and its ready level
        next_stored = stored[b] + counted[b] - int'(out_valid[b] && bwr_ready[b]);
        stored[b] <= next_stored;
        room[b] <= next_stored <= READY_LIMIT;

        // requests in the arrival register, in source order
        arrivals = 0;
        for (int position = 0; position < SOURCES; position++) begin
          taken = arrival[source_index(b, position)];
          if (taken.valid && taken.bank == 3'(b)) begin
            arrived[arrivals] = {taken.kind, taken.first, taken.second, taken.count};
            arrivals++;
          end
        end

        // output register, then queue
        free = !out_valid[b] || bwr_ready[b];
        for (int a = 0; a < arrivals; a++) begin
          entry = arrived[a];
          if (free && queue_size[b] == 0) begin
            out_valid[b] <= 1'b1;
            out_data[b] <= bank_write(b, entry);
            free = 1'b0;
          end else begin
            queue[b][(queue_head[b] + queue_size[b]) % MODEL_DEPTH] = entry;
            queue_size[b]++;
          end
        end
        if (free && queue_size[b] != 0) begin
          out_valid[b] <= 1'b1;
          out_data[b] <= bank_write(b, queue[b][queue_head[b]]);
          queue_head[b] = (queue_head[b] + 1) % MODEL_DEPTH;
          queue_size[b]--;
        end else if (free) begin
          out_valid[b] <= 1'b0;
        end
        if (queue_size[b] > QUEUE_DEPTH) begin
          $error("linth_rts_model: bank %0d queue holds %0d requests", b, queue_size[b]);
        end
      end

      // ready registers
      for (int s = 0; s < SLICES; s++) begin
        all_room = 1'b1;
        for (int b = 0; b < BANKS; b++) begin
          if (b / 4 == s % 2) begin
            all_room &= room[b];
          end
        end
        lnk_ready[s] <= all_room;
        rcl_ready[s] <= all_room;
      end
      all_room = &bwr_ready;
      for (int b = 0; b < BANKS; b++) begin
        all_room &= room[b];
      end
      efree_ready_held <= all_room;
    end
  end

  // timebase
  logic [1:0]  tick_samples;
  logic        tick_rise;
  logic [13:0] tick_number;

  always @(posedge clk) begin
    if (!top_reset_n) begin
      tick_samples <= 2'b11;
      tick_rise <= 1'b0;
      tick_number <= '0;
      tick_valid <= '0;
      for (int s = 0; s < SLICES; s++) begin
        tick_count[s] <= '0;
      end
    end else begin
      tick_samples <= {tick_samples[0], pon_tick};
      tick_rise <= tick_samples[0] && !tick_samples[1];
      tick_number <= tick_number + 14'(tick_samples[0] && !tick_samples[1]);
      tick_valid <= {SLICES{tick_rise}};
      for (int s = 0; s < SLICES; s++) begin
        tick_count[s] <= tick_number;
      end
    end
  end

  // ring side
  logic        ring_pending;
  logic        ring_request;
  logic        response_ready;
  logic [1:0]  acknowledge_stages;
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic        core_acknowledge;
  logic        core_error;
  logic [31:0] core_rdata;

  function automatic logic [53:0] ring_answer(logic [53:0] frame, logic [1:0] status);
    return {frame[53:48], 1'b1, frame[46], status, frame[43:32], frame[46] ? frame[31:0] : 32'd0};
  endfunction

  always @(posedge ring_clk) begin
    logic mine;
    logic core_up;
    logic answered;

    mine = ring_in_valid && !ring_in_data[47] && ring_in_data[53:48] == ring_node;
    core_up = core_sync_ring_n;
    answered = core_up && ring_request && acknowledge_stages[1];

    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
      ring_pending <= 1'b0;
      ring_request <= 1'b0;
      response_ready <= 1'b0;
      acknowledge_stages <= 2'b00;
    end else begin
      if (ring_in_valid && !mine) begin
        ring_out_valid <= 1'b1;
        ring_out_data <= ring_in_data;
      end else if (mine && !core_up) begin
        ring_out_valid <= 1'b1;
        ring_out_data <= ring_answer(ring_in_data, 2'd1);
      end else if (mine && ring_pending) begin
        ring_out_valid <= 1'b1;
        ring_out_data <= ring_answer(ring_in_data, 2'd2);
      end else if (mine) begin
        ring_out_valid <= 1'b0;
        ring_out_data <= '0;
        ring_pending <= 1'b1;
        held_write <= ring_in_data[46];
        held_addr <= ring_in_data[43:32];
        held_wdata <= ring_in_data[31:0];
        ring_request <= !acknowledge_stages[1];
      end else if (core_up && (response_ready || answered)) begin
        ring_out_valid <= 1'b1;
        ring_out_data <= {ring_node, 1'b1, held_write, 1'b0, core_error, held_addr,
                          held_write ? held_wdata : core_rdata};
        ring_pending <= 1'b0;
      end else begin
        ring_out_valid <= 1'b0;
        ring_out_data <= '0;
      end

      if (!core_reset_ring_n) begin
        ring_pending <= 1'b0;
        ring_request <= 1'b0;
        response_ready <= 1'b0;
        acknowledge_stages <= 2'b00;
      end else begin
        acknowledge_stages <= {acknowledge_stages[0], core_acknowledge};
        if (answered) begin
          ring_request <= 1'b0;
          response_ready <= ring_in_valid;
        end else if (ring_pending && !ring_request && !response_ready && !acknowledge_stages[1]) begin
          ring_request <= 1'b1;
        end
        if (response_ready && !ring_in_valid) begin
          response_ready <= 1'b0;
        end
      end
    end
  end

  // core side
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_DECODE,
    CORE_WAIT,
    CORE_ANSWER
  } core_state_t;

  core_state_t core_state;
  logic [1:0]  request_stages;
  logic        command_write;
  logic [11:0] command_addr;
  logic [31:0] command_wdata;
  logic        reply_valid [SLICES+1];
  logic        reply_error [SLICES+1];
  logic [31:0] reply_rdata [SLICES+1];

  always @(posedge clk) begin
    int unit;

    if (!top_reset_n) begin
      for (int u = 0; u <= SLICES; u++) begin
        request_valid[u] <= 1'b0;
        reply_valid[u] <= 1'b0;
      end
    end else begin
      for (int u = 0; u <= SLICES; u++) begin
        request_valid[u] <= 1'b0;
        reply_valid[u] <= answer_valid[u];
        reply_error[u] <= answer_error[u];
        reply_rdata[u] <= answer_rdata[u];
      end
    end

    unit = int'(command_addr[11:8]);
    if (!top_reset_n || !ring_reset_core_n) begin
      core_state <= CORE_IDLE;
      request_stages <= 2'b00;
      core_acknowledge <= 1'b0;
    end else begin
      request_stages <= {request_stages[0], ring_request};
      case (core_state)
        CORE_IDLE: begin
          if (request_stages[1]) begin
            command_write <= held_write;
            command_addr <= held_addr;
            command_wdata <= held_wdata;
            core_state <= CORE_DECODE;
          end
        end
        CORE_DECODE: begin
          if (unit <= SLICES) begin
            request_valid[unit] <= 1'b1;
            request_write[unit] <= command_write;
            request_addr[unit] <= command_addr[7:0];
            request_wdata[unit] <= command_wdata;
            core_state <= CORE_WAIT;
          end else begin
            core_error <= unit != 5 || command_addr[7:0] != 8'h00;
            core_rdata <= (unit == 5 && command_addr[7:0] == 8'h00 && !command_write)
                        ? 32'(tick_number) : 32'd0;
            core_acknowledge <= 1'b1;
            core_state <= CORE_ANSWER;
          end
        end
        CORE_WAIT: begin
          if (reply_valid[unit]) begin
            core_error <= reply_error[unit];
            core_rdata <= (reply_error[unit] || command_write) ? 32'd0 : reply_rdata[unit];
            core_acknowledge <= 1'b1;
            core_state <= CORE_ANSWER;
          end
        end
        default: begin
          if (!request_stages[1]) begin
            core_acknowledge <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

endmodule
