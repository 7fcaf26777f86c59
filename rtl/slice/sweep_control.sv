module sweep_control #(
  parameter int ENTRIES = 64
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               init_busy,
  input  logic               tick_valid,
  input  logic [13:0]        tick_count,
  input  logic [13:0]        timeout_reg,

  input  logic               arrivals_in_flight,
  input  logic               sweep_in_flight,
  input  logic               wheel_idle,
  input  logic               opened,

  input  logic               sweep_issue,
  input  logic [ENTRIES-1:0] sweep_entry,
  input  logic [ENTRIES-1:0] released,

  input  logic               list_return,
  input  logic [1:0]         list_index,
  input  logic [10:0]        list_link,

  input  logic [10:0]        cascade_word,
  input  logic [31:0]        walk_word,
  input  logic [3:0]         walk_nonempty,

  output logic               merge_open,
  output logic               candidate_valid,
  output logic [9:0]         candidate_key,
  output logic [1:0]         candidate_list,
  output logic               scan_phase,
  output logic               guard_on,
  output logic               guard_stop,
  output logic [1:0]         guard_port,

  output logic [13:0]        tick_now,
  output logic [13:0]        filing,
  output logic               held_level,
  output logic               do_flush,
  output logic               do_load,
  output logic               do_head,
  output logic               do_cascade_read,
  output logic               do_cascade_setup,
  output logic               do_walk_read,
  output logic               do_walk_setup
);

  typedef enum logic [3:0] {
    CTL_IDLE,
    CTL_DRAIN,
    CTL_FLUSH,
    CTL_LOAD,
    CTL_HEAD,
    CTL_CASCADE_READ,
    CTL_CASCADE_SETUP,
    CTL_CASCADE,
    CTL_WALK_READ,
    CTL_WALK_SETUP,
    CTL_WALK,
    CTL_SCAN
  } control_t;

  localparam logic [1:0] LIST_EMPTY = 2'd0;
  localparam logic [1:0] LIST_READY = 2'd1;
  localparam logic [1:0] LIST_TAKEN = 2'd2;

  control_t           state;
  logic [13:0]        timeout_now;
  logic [13:0]        scan_left;
  logic               scan_now;
  logic [13:0]        horizon;
  logic               opened_tick;
  logic               tick_pending;
  logic [13:0]        tick_pending_count;

  logic [1:0]         list_state [4];
  logic [9:0]         list_key [4];
  logic [1:0]         list_next;

  logic [2:0]         wait_count;
  logic               guard_armed;
  logic [ENTRIES-1:0] guard_entry;

  logic               done;
  logic               scan_start;
  logic [13:0]        reach_down;
  logic [13:0]        reach;
  logic [13:0]        scan_count;
  logic               reload;
  logic [3:0]         ready;
  logic               any_ready;
  logic               loaded;
  logic [1:0]         load_list;
  logic               waiting;
  logic               timing_clk;
  logic               pending_clk;
  logic               guard_clk;

  assign held_level = timeout_now >= 14'd256;
  assign merge_open = ~init_busy & (state != CTL_DRAIN) & (state != CTL_FLUSH) & (state != CTL_LOAD) & (state != CTL_HEAD);
  assign scan_phase = state == CTL_SCAN;
  assign do_flush = state == CTL_FLUSH;
  assign do_load = state == CTL_LOAD;
  assign do_head = state == CTL_HEAD;
  assign do_cascade_read = state == CTL_CASCADE_READ;
  assign do_cascade_setup = state == CTL_CASCADE_SETUP;
  assign do_walk_read = state == CTL_WALK_READ;
  assign do_walk_setup = state == CTL_WALK_SETUP;

  assign done = (list_state[0] == LIST_EMPTY) & (list_state[1] == LIST_EMPTY) & (list_state[2] == LIST_EMPTY)
                & (list_state[3] == LIST_EMPTY) & ~candidate_valid & ~sweep_in_flight & wheel_idle;
  assign scan_start = (state == CTL_WALK) & done & scan_now;

  // controller
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CTL_IDLE;
    end else begin
      case (state)
        CTL_IDLE: begin
          if (tick_pending & ~init_busy) begin
            state <= CTL_DRAIN;
          end
        end
        CTL_DRAIN: begin
          if (!arrivals_in_flight) begin
            state <= CTL_FLUSH;
          end
        end
        CTL_FLUSH: begin
          state <= CTL_LOAD;
        end
        CTL_LOAD: begin
          state <= CTL_HEAD;
        end
        CTL_HEAD: begin
          state <= (tick_now[7:0] == 8'd0) ? CTL_CASCADE_READ : CTL_WALK_READ;
        end
        CTL_CASCADE_READ: begin
          state <= CTL_CASCADE_SETUP;
        end
        CTL_CASCADE_SETUP: begin
          state <= CTL_CASCADE;
        end
        CTL_CASCADE: begin
          if (done) begin
            state <= CTL_WALK_READ;
          end
        end
        CTL_WALK_READ: begin
          state <= CTL_WALK_SETUP;
        end
        CTL_WALK_SETUP: begin
          state <= CTL_WALK;
        end
        CTL_WALK: begin
          if (done) begin
            state <= scan_now ? CTL_SCAN : CTL_IDLE;
          end
        end
        CTL_SCAN: begin
          if (done) begin
            state <= CTL_IDLE;
          end
        end
        default: begin
          state <= CTL_IDLE;
        end
      endcase
    end
  end

  // tick, timeout and lowered-timeout horizon, taken at the flush
  assign reach_down = (horizon != 14'd0) ? horizon - 14'd1 : 14'd0;
  assign reach = (opened_tick & (timeout_now > reach_down)) ? timeout_now : reach_down;
  assign scan_count = ((timeout_reg < timeout_now) & (reach > scan_left)) ? reach : scan_left;

  clock_gate u_timing_gate (
    .clk         (clk),
    .enable      (do_flush | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (timing_clk)
  );

  always_ff @(posedge timing_clk) begin
    if (!rst_n) begin
      tick_now <= 14'd0;
      timeout_now <= 14'd16383;
      filing <= 14'd16383;
      horizon <= 14'd0;
      scan_left <= 14'd0;
      scan_now <= 1'b0;
    end else begin
      tick_now <= tick_pending_count;
      timeout_now <= timeout_reg;
      filing <= tick_pending_count + timeout_reg;
      horizon <= reach;
      scan_left <= (scan_count != 14'd0) ? scan_count - 14'd1 : 14'd0;
      scan_now <= scan_count != 14'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opened_tick <= 1'b0;
      tick_pending <= 1'b0;
    end else begin
      if (do_flush) begin
        opened_tick <= 1'b0;
      end else if (opened) begin
        opened_tick <= 1'b1;
      end
      if (tick_valid) begin
        tick_pending <= 1'b1;
      end else if (do_flush) begin
        tick_pending <= 1'b0;
      end
    end
  end

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (tick_valid),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    tick_pending_count <= tick_count;
  end

  // candidate
  for (genvar l = 0; l < 4; l++) begin : g_ready
    assign ready[l] = list_state[l] == LIST_READY;
  end

  assign reload = ~candidate_valid | sweep_issue;

  rotate_pick u_pick (
    .request (ready),
    .start   (list_next),
    .found   (any_ready),
    .index   (load_list)
  );

  assign loaded = reload & any_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      list_next <= 2'd0;
    end else begin
      if (reload) begin
        candidate_valid <= any_ready;
      end
      if (loaded) begin
        list_next <= load_list + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reload) begin
      candidate_list <= load_list;
      candidate_key <= list_key[load_list];
    end
  end

  // cursors
  for (genvar l = 0; l < 4; l++) begin : g_list
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        list_state[l] <= LIST_EMPTY;
        list_key[l] <= 10'd0;
      end else if (do_cascade_setup) begin
        list_state[l] <= ((l == 0) & cascade_word[10]) ? LIST_READY : LIST_EMPTY;
        list_key[l] <= (l == 0) ? cascade_word[9:0] : 10'd0;
      end else if (do_walk_setup) begin
        list_state[l] <= walk_nonempty[l] ? LIST_READY : LIST_EMPTY;
        list_key[l] <= {2'(l), walk_word[8 * l +: 8]};
      end else if (scan_start) begin
        list_state[l] <= LIST_READY;
        list_key[l] <= {2'(l), 8'd0};
      end else if (list_return & (list_index == 2'(l))) begin
        list_state[l] <= list_link[10] ? LIST_READY : LIST_EMPTY;
        list_key[l] <= list_link[9:0];
      end else if (loaded & (load_list == 2'(l))) begin
        if (scan_phase) begin
          list_state[l] <= (list_key[l][7:0] == 8'd255) ? LIST_EMPTY : LIST_READY;
          list_key[l] <= {list_key[l][9:8], list_key[l][7:0] + 8'd1};
        end else begin
          list_state[l] <= LIST_TAKEN;
        end
      end
    end
  end

  // starvation guard
  assign waiting = candidate_valid & ~sweep_issue;
  assign guard_stop = guard_on & ~guard_armed;

  clock_gate u_guard_gate (
    .clk         (clk),
    .enable      (guard_stop | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (guard_clk)
  );

  always_ff @(posedge guard_clk) begin
    if (!rst_n) begin
      guard_entry <= '0;
    end else if (sweep_issue) begin
      guard_entry <= sweep_entry;
    end
  end

  // A candidate that has waited eight cycles fires a guard even while an
  // earlier one is armed, and takes it over. Waiting for the armed entry's
  // release would cost a round-robin pass of the write-back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= 3'd0;
      guard_on <= 1'b0;
      guard_port <= 2'd0;
      guard_armed <= 1'b0;
    end else begin
      if (!waiting) begin
        wait_count <= 3'd0;
      end else if (wait_count != 3'd7) begin
        wait_count <= wait_count + 3'd1;
      end
      if (waiting & (wait_count == 3'd7) & ~guard_stop) begin
        guard_on <= 1'b1;
        guard_armed <= 1'b0;
        guard_port <= candidate_key[9:8];
      end else if (guard_on & guard_armed & |(guard_entry & released)) begin
        guard_on <= 1'b0;
        guard_armed <= 1'b0;
      end else if (guard_stop & sweep_issue) begin
        guard_armed <= 1'b1;
      end
    end
  end

endmodule
