module rts_slice_model #(
  parameter int LOCK_ENTRIES = 80,
  parameter bit REVISED = 1'b0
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
  localparam int PUSH_DEPTH = 8;

  // output queues by kind
  localparam int LINK = 0;
  localparam int FRAME = 1;
  localparam int SPLICE = 2;
  localparam int QUEUE_SLOTS = 16;
  localparam int QUEUE_DEPTH [3] = '{8, 8, 16};

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] OPEN = 2'd1;
  localparam logic [1:0] ERRORED = 2'd2;

  localparam logic [1:0] LIST_EMPTY = 2'd0;
  localparam logic [1:0] LIST_READY = 2'd1;
  localparam logic [1:0] LIST_TAKEN = 2'd2;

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

  typedef struct packed {
    logic        link_valid;
    logic [9:0]  link;
    logic [13:0] deadline;
    logic        filed;
    logic [1:0]  state;
    logic [9:0]  buffers;
    logic [15:0] bytes;
    logic [11:0] tail;
    logic [11:0] head;
  } context_t;

  typedef struct packed {
    logic        error;
    logic        last;
    logic        first;
    logic [13:0] length;
    logic [11:0] buffer;
    logic [7:0]  frame_context;
  } desc_t;

  // memories
  context_t    ctx_mem [4][256];
  logic [31:0] wheel0_mem [256];
  logic [20:0] wheel1_mem [64];
  logic [3:0]  nonempty [256];

  // input buffers and merge
  desc_t       in_buf [4][2];
  logic        in_rd [4];
  logic        in_wr [4];
  logic [1:0]  in_count [4];
  logic [3:0]  ready_q;
  logic [3:0]  accepted_q;
  logic [1:0]  merge_next;
  logic        wrong_q;

  // claim register and arrival stages
  logic        s2_valid;
  logic [1:0]  s2_port;
  desc_t       s2_desc;
  logic        s3_valid;
  logic        s3_discard;
  logic        s3_take;
  logic [1:0]  s3_port;
  desc_t       s3_desc;
  int          s3_entry;
  context_t    take_image;
  logic        s4_valid;
  logic        s4_discard;
  logic        s4_take;
  logic [1:0]  s4_port;
  desc_t       s4_desc;
  int          s4_entry;
  logic        s5_valid;
  logic        s5_discard;
  int          s5_entry;
  context_t    s5_image;
  logic        s5_rcl_valid;
  logic [33:0] s5_rcl;
  logic        s5_fdesc_valid;
  logic [63:0] s5_fdesc;
  logic        s5_orphan;
  logic        s5_too_long;
  logic [1:0]  s5_returned;
  logic        s5_frame;

  // lock table
  logic        ent_valid [ENTRIES];
  logic [9:0]  ent_key [ENTRIES];
  logic        ent_sweep [ENTRIES];
  context_t    ent_image [ENTRIES];
  logic        ent_link_wait [ENTRIES];
  logic        blocked [4][ENTRIES];
  logic        free_a_valid;
  int          free_a;
  logic        free_s_valid;
  int          free_s;
  logic        wb_valid;
  int          wb_entry;
  logic        wb_after [ENTRIES];

  // sweep lane
  logic        cand_valid;
  logic [1:0]  cand_list;
  logic [9:0]  cand_key;
  logic        cand_wait [ENTRIES];
  logic        cand_yield;
  // a collision of the two claims in the cycle before, for the benches
  logic        collided;
  logic [1:0]  list_state [4];
  logic [9:0]  list_key [4];
  logic [1:0]  list_next;
  logic        ss3_valid;
  logic        ss3_scan;
  logic [1:0]  ss3_list;
  logic [9:0]  ss3_key;
  int          ss3_entry;
  logic        ss3_collided;
  logic        ss4_valid;
  logic        ss4_scan;
  logic [1:0]  ss4_list;
  logic [9:0]  ss4_key;
  int          ss4_entry;
  logic        ss4_collided;
  logic        ss5_valid;
  int          ss5_entry;
  context_t    ss5_image;
  logic        ss5_rcl_valid;
  logic [33:0] ss5_rcl;
  logic        ss5_push;
  logic        ss5_push_level;
  logic [7:0]  ss5_push_slot;
  logic [9:0]  ss5_key;
  logic [2:0]  wait_count;
  logic        guard_on;
  logic [1:0]  guard_port;
  logic        guard_armed;
  int          guard_entry;

  // merge cycles that the guard costs the arrivals, read by the benches
  longint      guard_fires = 0;
  longint      guard_stop_cycles = 0;
  longint      guard_hold_cycles = 0;

  // wheel unit
  logic [9:0]  pq_key [PUSH_DEPTH];
  int          pq_entry [PUSH_DEPTH];
  logic        pq_level [PUSH_DEPTH];
  logic [7:0]  pq_slot [PUSH_DEPTH];
  int          pq_count;
  logic [1:0]  wu_state;
  logic [31:0] wu_word;
  logic [7:0]  held0_head [4];
  logic [3:0]  held0_ne;
  logic [9:0]  held1_head;
  logic        held1_ne;

  // sweep controller
  control_t    ctl;
  logic [13:0] tick_now;
  logic [13:0] timeout_now;
  logic [13:0] filing;
  logic [13:0] scan_left;
  logic        scan_now;
  logic [13:0] horizon;
  logic        opened;
  logic        tick_pending;
  logic [13:0] tick_pending_count;

  // output queues
  logic [63:0] queue [3][QUEUE_SLOTS];
  logic [3:0]  queue_wait [3][QUEUE_SLOTS];
  int          queue_count [3];
  logic [2:0]  queue_ready;
  logic [2:0]  queue_head;

  // registers
  logic        reset_q;
  logic        req_valid;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [31:0] req_wdata;
  logic        rsp_valid;
  logic        rsp_error;
  logic [31:0] rsp_rdata;
  logic [13:0] timeout_reg;
  logic        sweep_yield;
  logic [31:0] counter [8];
  logic        init_busy;
  logic [7:0]  init_count;

  assign scan_out = '0;
  assign frag_ready = ready_q;
  // slots at and above the count hold zero
  for (genvar k = 0; k < 3; k++) begin : g_head
    assign queue_head[k] = (queue_count[k] != 0) && (queue_wait[k][0] == 0);
  end

  assign queue_ready = {rcl_ready, fdesc_ready, lnk_ready};
  assign lnk_valid = queue_head[LINK];
  assign lnk_data = queue[LINK][0][23:0];
  assign fdesc_valid = queue_head[FRAME];
  assign fdesc_data = queue[FRAME][0];
  assign rcl_valid = queue_head[SPLICE];
  assign rcl_data = queue[SPLICE][0][33:0];
  assign reg_rsp_valid = rsp_valid;
  assign reg_rsp_error = rsp_error;
  assign reg_rsp_rdata = rsp_rdata;

  function automatic logic [33:0] splice(logic [11:0] head, logic [11:0] tail, logic [9:0] count);
    return {count, tail, head};
  endfunction

  // the slice acts on its own registered copy of the reset
  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    // working copies, written back at the end of the cycle
    desc_t       n_in_buf [4][2];
    logic        n_in_rd [4];
    logic        n_in_wr [4];
    logic [1:0]  n_in_count [4];
    logic        n_ent_valid [ENTRIES];
    logic [9:0]  n_ent_key [ENTRIES];
    logic        n_ent_sweep [ENTRIES];
    context_t    n_ent_image [ENTRIES];
    logic        n_ent_link_wait [ENTRIES];
    logic        n_blocked [4][ENTRIES];
    logic        n_cand_wait [ENTRIES];
    logic [7:0]  n_held0_head [4];
    logic [3:0]  n_held0_ne;
    logic [9:0]  n_held1_head;
    logic        n_held1_ne;
    logic [1:0]  n_list_state [4];
    logic [9:0]  n_list_key [4];
    logic [63:0] n_queue [3][QUEUE_SLOTS];
    logic [3:0]  n_queue_wait [3][QUEUE_SLOTS];
    int          n_queue_count [3];
    logic        enter [3][2];
    logic [63:0] enter_data [3][2];
    logic [9:0]  n_pq_key [PUSH_DEPTH];
    int          n_pq_entry [PUSH_DEPTH];
    logic        n_pq_level [PUSH_DEPTH];
    logic [7:0]  n_pq_slot [PUSH_DEPTH];
    int          n_pq_count;
    logic [31:0] n_counter [8];

    logic        merge_open;
    logic        credit;
    logic        held_level;
    logic [7:0]  held_slot;
    logic        picked;
    logic [1:0]  pick_port;
    desc_t       pick_desc;
    logic        wrong_bank;
    logic        takeable;
    logic [3:0]  pop;

    logic [9:0]  a_key;
    logic        a_hit_vec [ENTRIES];
    logic        a_hit;
    logic        a_hit_sweep;
    int          a_hit_entry;
    logic        s_attempt;
    logic        same_port;
    logic        s_hit_vec [ENTRIES];
    logic        s_hit;
    logic        collide;
    logic        yield;
    logic        a_take;
    logic        a_alloc;
    logic        a_discard;
    logic        a_block;
    logic        s_issue;
    logic        release_vec [ENTRIES];
    logic        cand_held;
    int          low_free;
    int          high_free;
    logic        used_a;
    logic        used_s;

    context_t    c;
    context_t    u;
    desc_t       d;
    logic        is_open;
    logic        errored_now;
    logic        full;
    logic        lnk_push;
    logic [23:0] lnk_word;
    logic        rcl_push;
    logic [33:0] rcl_word;
    logic        fdesc_push;
    logic [63:0] fdesc_word;
    logic        opens;
    logic        orphan;
    logic        too_long;
    logic [1:0]  returned;
    logic        frame;
    logic [13:0] delta;

    logic        lnk_pop;
    int          lnk_left;

    logic        busy [ENTRIES];
    logic [3:0]  port_busy;
    logic        wb_found;
    int          wb_pick;
    logic        wb_ready [ENTRIES];
    logic        guard_fire;
    logic        done;
    logic        waiting;
    logic        loaded;
    int          load_list;
    logic [13:0] scan_count;
    logic [13:0] reach;
    int          e;
    logic [31:0] rdata;
    logic        err;
    logic        yield_clear;

    if (!reset_q) begin
      for (int q = 0; q < 4; q++) begin
        in_rd[q] <= 1'b0;
        in_wr[q] <= 1'b0;
        in_count[q] <= 2'd0;
        for (int i = 0; i < ENTRIES; i++) begin
          blocked[q][i] <= 1'b0;
        end
        list_state[q] <= LIST_EMPTY;
        list_key[q] <= '0;
        held0_head[q] <= '0;
      end
      for (int q = 0; q < 4; q++) begin
        for (int a = 0; a < 256; a++) begin
          ctx_mem[q][a] <= '0;
        end
      end
      for (int a = 0; a < 256; a++) begin
        wheel0_mem[a] <= '0;
        nonempty[a] <= '0;
      end
      for (int a = 0; a < 64; a++) begin
        wheel1_mem[a] <= '0;
      end
      for (int i = 0; i < ENTRIES; i++) begin
        ent_valid[i] <= 1'b0;
        ent_link_wait[i] <= 1'b0;
        cand_wait[i] <= 1'b0;
      end
      ready_q <= '0;
      accepted_q <= '0;
      merge_next <= '0;
      wrong_q <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s5_rcl_valid <= 1'b0;
      s5_fdesc_valid <= 1'b0;
      s5_orphan <= 1'b0;
      s5_too_long <= 1'b0;
      s5_returned <= 2'd0;
      s5_frame <= 1'b0;
      free_a_valid <= 1'b0;
      free_a <= 0;
      free_s_valid <= 1'b0;
      free_s <= 0;
      wb_valid <= 1'b0;
      wb_entry <= 0;
      for (int i = 0; i < ENTRIES; i++) begin
        wb_after[i] <= 1'b1;
      end
      cand_valid <= 1'b0;
      cand_yield <= 1'b0;
      collided <= 1'b0;
      list_next <= '0;
      ss3_valid <= 1'b0;
      ss4_valid <= 1'b0;
      ss5_valid <= 1'b0;
      ss5_rcl_valid <= 1'b0;
      ss5_push <= 1'b0;
      wait_count <= '0;
      guard_on <= 1'b0;
      guard_port <= '0;
      guard_armed <= 1'b0;
      guard_entry <= 0;
      pq_count <= 0;
      wu_state <= 2'd0;
      held0_ne <= '0;
      held1_head <= '0;
      held1_ne <= 1'b0;
      ctl <= CTL_IDLE;
      tick_now <= '0;
      timeout_now <= 14'd16383;
      filing <= 14'd16383;
      scan_left <= '0;
      scan_now <= 1'b0;
      horizon <= '0;
      opened <= 1'b0;
      tick_pending <= 1'b0;
      tick_pending_count <= '0;
      for (int k = 0; k < 3; k++) begin
        queue_count[k] <= 0;
        for (int i = 0; i < QUEUE_SLOTS; i++) begin
          queue[k][i] <= '0;
          queue_wait[k][i] <= '0;
        end
      end
      req_valid <= 1'b0;
      rsp_valid <= 1'b0;
      rsp_error <= 1'b0;
      rsp_rdata <= '0;
      timeout_reg <= 14'd16383;
      sweep_yield <= 1'b0;
      for (int i = 0; i < 8; i++) begin
        counter[i] <= '0;
      end
      init_busy <= 1'b1;
      init_count <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        n_in_buf[q] = in_buf[q];
        n_in_rd[q] = in_rd[q];
        n_in_wr[q] = in_wr[q];
        n_in_count[q] = in_count[q];
        n_held0_head[q] = held0_head[q];
        n_list_state[q] = list_state[q];
        n_list_key[q] = list_key[q];
        for (int i = 0; i < ENTRIES; i++) begin
          n_blocked[q][i] = blocked[q][i];
        end
      end
      for (int i = 0; i < ENTRIES; i++) begin
        n_ent_valid[i] = ent_valid[i];
        n_ent_key[i] = ent_key[i];
        n_ent_sweep[i] = ent_sweep[i];
        n_ent_image[i] = ent_image[i];
        n_ent_link_wait[i] = ent_link_wait[i];
        n_cand_wait[i] = cand_wait[i];
      end
      n_held0_ne = held0_ne;
      n_held1_head = held1_head;
      n_held1_ne = held1_ne;
      n_queue = queue;
      n_queue_wait = queue_wait;
      n_queue_count = queue_count;
      for (int k = 0; k < 3; k++) begin
        enter[k][0] = 1'b0;
        enter[k][1] = 1'b0;
        enter_data[k][0] = '0;
        enter_data[k][1] = '0;
      end
      n_pq_key = pq_key;
      n_pq_entry = pq_entry;
      n_pq_level = pq_level;
      n_pq_slot = pq_slot;
      n_pq_count = pq_count;
      n_counter = counter;

      held_level = timeout_now >= 14'd256;
      held_slot = held_level ? {2'b00, filing[13:8]} : filing[7:0];

      // merge
      merge_open = !init_busy && (ctl != CTL_DRAIN) && (ctl != CTL_FLUSH) && (ctl != CTL_LOAD) && (ctl != CTL_HEAD);
      credit = (queue_count[LINK] <= 4) && (queue_count[FRAME] <= 3) && (queue_count[SPLICE] <= 7);
      picked = 1'b0;
      pick_port = '0;
      pop = '0;
      takeable = 1'b0;
      for (int i = 0; i < 4; i++) begin
        logic [1:0] q;
        logic       eligible;
        logic       held_out;
        q = 2'(merge_next + 2'(i));
        held_out = 1'b0;
        for (int j = 0; j < ENTRIES; j++) begin
          held_out = held_out | blocked[q][j];
        end
        eligible = (in_count[q] != 0) && !(s2_valid && (s2_port == q)) && !held_out
                   && !(guard_on && (guard_port == q)) && merge_open && credit;
        if (eligible && !picked) begin
          picked = 1'b1;
          pick_port = q;
        end
        if ((in_count[q] != 0) && !(s2_valid && (s2_port == q)) && !held_out && merge_open && credit
            && (in_buf[q][in_rd[q]].buffer[11:9] == {slice_id[0], q})) begin
          takeable = 1'b1;
        end
      end
      pick_desc = in_buf[pick_port][in_rd[pick_port]];
      wrong_bank = pick_desc.buffer[11:9] != {slice_id[0], pick_port};
      if (picked) begin
        merge_next <= pick_port + 2'd1;
        if (wrong_bank) begin
          pop[pick_port] = 1'b1;
        end
      end
      s2_valid <= picked && !wrong_bank && !(guard_on && !guard_armed);
      wrong_q <= picked && wrong_bank;
      n_counter[1] = n_counter[1] + 32'(wrong_q);
      s2_port <= pick_port;
      s2_desc <= pick_desc;

      // A cycle counts as lost when the guard is on, the merge loads no
      // claim, and without the guard some port could have been taken.
      if (guard_on && takeable && !(picked && !wrong_bank && guard_armed)) begin
        if (!guard_armed) begin
          guard_stop_cycles <= guard_stop_cycles + 1;
        end else begin
          guard_hold_cycles <= guard_hold_cycles + 1;
        end
      end

      // claim
      a_key = {s2_port, s2_desc.frame_context};
      a_hit = 1'b0;
      a_hit_sweep = 1'b0;
      a_hit_entry = 0;
      s_hit = 1'b0;
      for (int i = 0; i < ENTRIES; i++) begin
        a_hit_vec[i] = s2_valid && ent_valid[i] && (ent_key[i] == a_key);
        s_hit_vec[i] = ent_valid[i] && (ent_key[i] == cand_key);
        if (a_hit_vec[i]) begin
          a_hit = 1'b1;
          a_hit_sweep = ent_sweep[i];
          a_hit_entry = i;
        end
        s_hit = s_hit | s_hit_vec[i];
      end
      cand_held = 1'b0;
      for (int i = 0; i < ENTRIES; i++) begin
        cand_held = cand_held | cand_wait[i];
      end
      s_attempt = cand_valid && !cand_held && free_s_valid && (queue_count[SPLICE] <= 7) && (pq_count <= 4);
      same_port = s2_valid && (s2_port == cand_key[9:8]) && (a_key != cand_key);
      collide = s2_valid && s_attempt && (a_key == cand_key) && !a_hit && !s_hit;
      // the revised policy gives a collision to the arrival, and the sweep
      // then waits for the arrival's entry as for any other
      yield = collide && REVISED;
      a_take = s2_valid && a_hit && !a_hit_sweep;
      a_block = s2_valid && a_hit && a_hit_sweep;
      a_discard = collide && !REVISED;
      a_alloc = s2_valid && !a_hit && !a_discard && free_a_valid;
      s_issue = s_attempt && !s_hit && !same_port && !yield;
      if (a_take || a_alloc || a_discard) begin
        pop[s2_port] = 1'b1;
      end

      for (int i = 0; i < ENTRIES; i++) begin
        release_vec[i] = wb_valid && (wb_entry == i) && !(s3_valid && !s3_discard && (s3_entry == i))
                         && !(a_take && a_hit_vec[i]);
        if (release_vec[i]) begin
          n_ent_valid[i] = 1'b0;
        end
      end
      if (a_alloc) begin
        n_ent_valid[free_a] = 1'b1;
        n_ent_key[free_a] = a_key;
        n_ent_sweep[free_a] = 1'b0;
      end
      if (s_issue) begin
        n_ent_valid[free_s] = 1'b1;
        n_ent_key[free_s] = cand_key;
        n_ent_sweep[free_s] = 1'b1;
      end
      for (int q = 0; q < 4; q++) begin
        for (int i = 0; i < ENTRIES; i++) begin
          if (a_block && (s2_port == 2'(q))) begin
            n_blocked[q][i] = a_hit_vec[i] && !release_vec[i];
          end else begin
            n_blocked[q][i] = blocked[q][i] && !release_vec[i];
          end
        end
      end
      for (int i = 0; i < ENTRIES; i++) begin
        if (s_attempt && s_hit) begin
          n_cand_wait[i] = s_hit_vec[i] && !release_vec[i];
        end else begin
          n_cand_wait[i] = cand_wait[i] && !release_vec[i];
        end
      end

      // free entries for the next cycle
      low_free = -1;
      high_free = -1;
      for (int i = 0; i < ENTRIES; i++) begin
        logic is_free;
        is_free = !ent_valid[i] && !(free_a_valid && (free_a == i)) && !(free_s_valid && (free_s == i));
        if (is_free && (low_free < 0)) begin
          low_free = i;
        end
        if (is_free) begin
          high_free = i;
        end
      end
      used_a = a_alloc || !free_a_valid;
      used_s = s_issue || !free_s_valid;
      if (used_a) begin
        free_a_valid <= low_free >= 0;
        free_a <= (low_free >= 0) ? low_free : 0;
      end
      if (used_s) begin
        if ((high_free >= 0) && !(used_a && (low_free == high_free))) begin
          free_s_valid <= 1'b1;
          free_s <= high_free;
        end else begin
          free_s_valid <= 1'b0;
          free_s <= 0;
        end
      end

      s3_valid <= a_take || a_alloc || a_discard;
      s3_discard <= a_discard;
      s3_take <= a_take;
      s3_port <= s2_port;
      s3_desc <= s2_desc;
      s3_entry <= a_take ? a_hit_entry : free_a;

      ss3_valid <= s_issue;
      ss3_scan <= ctl == CTL_SCAN;
      ss3_list <= cand_list;
      ss3_key <= cand_key;
      ss3_entry <= free_s;
      ss3_collided <= REVISED ? cand_yield : collide;
      cand_yield <= (cand_yield || yield) && !s_issue;
      collided <= collide;

      // arrival read
      if (s5_valid && !s5_discard && (s5_entry == s3_entry)) begin
        take_image <= s5_image;
      end else begin
        take_image <= ent_image[s3_entry];
      end
      s4_valid <= s3_valid;
      s4_discard <= s3_discard;
      s4_take <= s3_take;
      s4_port <= s3_port;
      s4_desc <= s3_desc;
      s4_entry <= s3_entry;

      // wheel unit
      if (wu_state == 2'd1) begin
        logic [1:0] q;
        logic [9:0] link;
        logic       link_valid;
        q = pq_key[0][9:8];
        if (!pq_level[0]) begin
          link_valid = nonempty[pq_slot[0]][q];
          link = {q, wheel0_mem[pq_slot[0]][8 * q +: 8]};
          wu_word <= wheel0_mem[pq_slot[0]];
          wu_word[8 * q +: 8] <= pq_key[0][7:0];
          nonempty[pq_slot[0]][q] <= 1'b1;
        end else begin
          link_valid = wheel1_mem[pq_slot[0][5:0]][10];
          link = wheel1_mem[pq_slot[0][5:0]][9:0];
          wu_word <= {21'd0, 1'b1, pq_key[0]};
        end
        n_ent_image[pq_entry[0]].link = link;
        n_ent_image[pq_entry[0]].link_valid = link_valid;
        n_ent_link_wait[pq_entry[0]] = 1'b0;
        wu_state <= 2'd2;
      end else if (wu_state == 2'd2) begin
        if (!pq_level[0]) begin
          wheel0_mem[pq_slot[0]] <= wu_word;
        end else begin
          wheel1_mem[pq_slot[0][5:0]] <= wu_word[20:0];
        end
        wu_state <= 2'd0;
        for (int i = 0; i < PUSH_DEPTH - 1; i++) begin
          n_pq_key[i] = n_pq_key[i + 1];
          n_pq_entry[i] = n_pq_entry[i + 1];
          n_pq_level[i] = n_pq_level[i + 1];
          n_pq_slot[i] = n_pq_slot[i + 1];
        end
        n_pq_count = n_pq_count - 1;
      end else if (pq_count != 0) begin
        if ((pq_level[0] == held_level) && (pq_slot[0] == held_slot)) begin
          logic [1:0] q;
          q = pq_key[0][9:8];
          if (!held_level) begin
            n_ent_image[pq_entry[0]].link = {q, held0_head[q]};
            n_ent_image[pq_entry[0]].link_valid = held0_ne[q];
            n_held0_head[q] = pq_key[0][7:0];
            n_held0_ne[q] = 1'b1;
          end else begin
            n_ent_image[pq_entry[0]].link = held1_head;
            n_ent_image[pq_entry[0]].link_valid = held1_ne;
            n_held1_head = pq_key[0];
            n_held1_ne = 1'b1;
          end
          n_ent_link_wait[pq_entry[0]] = 1'b0;
          for (int i = 0; i < PUSH_DEPTH - 1; i++) begin
            n_pq_key[i] = n_pq_key[i + 1];
            n_pq_entry[i] = n_pq_entry[i + 1];
            n_pq_level[i] = n_pq_level[i + 1];
            n_pq_slot[i] = n_pq_slot[i + 1];
          end
          n_pq_count = n_pq_count - 1;
        end else begin
          wu_state <= 2'd1;
        end
      end

      // arrival update
      d = s4_desc;
      c = s4_take ? take_image : ctx_mem[s4_port][d.frame_context];
      u = c;
      is_open = c.state != IDLE;
      errored_now = c.state == ERRORED;
      full = c.buffers == 10'd1023;
      lnk_push = 1'b0;
      lnk_word = {d.buffer, c.tail};
      rcl_push = 1'b0;
      rcl_word = '0;
      fdesc_push = 1'b0;
      fdesc_word = '0;
      opens = 1'b0;
      orphan = 1'b0;
      too_long = 1'b0;
      returned = 2'd0;
      frame = 1'b0;
      if (s4_discard) begin
        rcl_push = 1'b1;
        rcl_word = splice(d.buffer, d.buffer, 10'd1);
      end else if (!d.first) begin
        if (!is_open) begin
          rcl_push = 1'b1;
          rcl_word = splice(d.buffer, d.buffer, 10'd1);
          orphan = 1'b1;
        end else if (full) begin
          rcl_push = 1'b1;
          rcl_word = splice(d.buffer, d.buffer, 10'd1);
          too_long = 1'b1;
          u.state = ERRORED;
        end else begin
          lnk_push = 1'b1;
          u.tail = d.buffer;
          u.bytes = c.bytes + 16'(d.length);
          u.buffers = c.buffers + 10'd1;
          if (!d.last) begin
            u.state = (d.error || errored_now) ? ERRORED : OPEN;
          end else if (!errored_now && !d.error) begin
            fdesc_push = 1'b1;
            frame = 1'b1;
            u.state = IDLE;
          end else begin
            rcl_push = 1'b1;
            rcl_word = splice(c.head, d.buffer, u.buffers);
            returned = 2'd1;
            u.state = IDLE;
          end
        end
      end else if (is_open && d.last && d.error && !full) begin
        lnk_push = 1'b1;
        rcl_push = 1'b1;
        rcl_word = splice(c.head, d.buffer, c.buffers + 10'd1);
        returned = 2'd2;
        u.state = IDLE;
      end else begin
        if (is_open) begin
          rcl_push = 1'b1;
          rcl_word = splice(c.head, c.tail, c.buffers);
          returned = 2'd1;
        end
        u.head = d.buffer;
        u.tail = d.buffer;
        u.bytes = 16'(d.length);
        u.buffers = 10'd1;
        if (d.last && !d.error) begin
          fdesc_push = 1'b1;
          frame = 1'b1;
          u.state = IDLE;
        end else if (d.last && !is_open) begin
          rcl_push = 1'b1;
          rcl_word = splice(d.buffer, d.buffer, 10'd1);
          returned = 2'd1;
          u.state = IDLE;
        end else begin
          opens = 1'b1;
          u.state = d.error ? ERRORED : OPEN;
          u.deadline = filing;
        end
      end
      fdesc_word = {2'b00, d.frame_context, slice_id, s4_port, u.buffers, u.bytes, d.buffer, u.head};

      // filing into the held slot, after a push of the wheel unit
      if (s4_valid && !s4_discard && opens && !c.filed) begin
        logic [1:0] q;
        q = s4_port;
        u.filed = 1'b1;
        if (!held_level) begin
          u.link = {q, n_held0_head[q]};
          u.link_valid = n_held0_ne[q];
          n_held0_head[q] = d.frame_context;
          n_held0_ne[q] = 1'b1;
        end else begin
          u.link = n_held1_head;
          u.link_valid = n_held1_ne;
          n_held1_head = {q, d.frame_context};
          n_held1_ne = 1'b1;
        end
      end

      if (ctl == CTL_FLUSH) begin
        opened <= 1'b0;
      end else if (s4_valid && !s4_discard && opens) begin
        opened <= 1'b1;
      end

      s5_valid <= s4_valid;
      s5_discard <= s4_discard;
      s5_entry <= s4_entry;
      s5_image <= u;
      s5_rcl_valid <= s4_valid && rcl_push;
      s5_rcl <= rcl_word;
      s5_fdesc_valid <= s4_valid && fdesc_push;
      s5_fdesc <= fdesc_word;
      s5_orphan <= s4_valid && orphan;
      s5_too_long <= s4_valid && too_long;
      s5_returned <= s4_valid ? returned : 2'd0;
      s5_frame <= s4_valid && frame;

      // output queue pops
      lnk_pop = queue_head[LINK] && lnk_ready;
      lnk_left = queue_count[LINK] - (lnk_pop ? 1 : 0);
      for (int k = 0; k < 3; k++) begin
        if (queue_head[k] && queue_ready[k]) begin
          for (int i = 0; i < QUEUE_SLOTS - 1; i++) begin
            n_queue[k][i] = n_queue[k][i + 1];
            n_queue_wait[k][i] = n_queue_wait[k][i + 1];
          end
          n_queue[k][QUEUE_SLOTS - 1] = '0;
          n_queue_wait[k][QUEUE_SLOTS - 1] = '0;
          n_queue_count[k] = n_queue_count[k] - 1;
        end
        for (int i = 0; i < QUEUE_SLOTS; i++) begin
          if (lnk_pop && (n_queue_wait[k][i] != 0)) begin
            n_queue_wait[k][i] = n_queue_wait[k][i] - 4'd1;
          end
        end
      end

      // link request of cycle 4
      enter[LINK][0] = s4_valid && !s4_discard && lnk_push;
      enter_data[LINK][0] = 64'(lnk_word);

      // results of cycle 5
      if (s5_valid && !s5_discard) begin
        n_ent_image[s5_entry] = s5_image;
      end
      enter[FRAME][0] = s5_fdesc_valid;
      enter_data[FRAME][0] = s5_fdesc;
      enter[SPLICE][0] = s5_rcl_valid;
      enter_data[SPLICE][0] = 64'(s5_rcl);
      if (s5_valid && s5_discard) begin
        n_counter[2] = n_counter[2] + 32'd1;
      end
      n_counter[3] = n_counter[3] + 32'(s5_orphan);
      n_counter[4] = n_counter[4] + 32'(s5_frame);
      n_counter[6] = n_counter[6] + 32'(s5_returned);
      n_counter[7] = n_counter[7] + 32'(s5_too_long);

      // sweep read and visit
      ss4_valid <= ss3_valid;
      ss4_scan <= ss3_scan;
      ss4_list <= ss3_list;
      ss4_key <= ss3_key;
      ss4_entry <= ss3_entry;
      ss4_collided <= ss3_collided;

      c = ctx_mem[ss4_key[9:8]][ss4_key[7:0]];
      u = c;
      is_open = c.state != IDLE;
      rcl_push = 1'b0;
      rcl_word = splice(c.head, c.tail, c.buffers);
      delta = c.deadline - tick_now;
      ss5_push <= 1'b0;
      ss5_push_level <= delta >= 14'd256;
      ss5_push_slot <= (delta >= 14'd256) ? {2'b00, c.deadline[13:8]} : c.deadline[7:0];
      if (REVISED && ss4_collided && !ss4_scan) begin
        // a yielded walk visit goes to level-0 slot T + 1, and a deadline of T
        // moves with it
        ss5_push <= ss4_valid;
        ss5_push_level <= 1'b0;
        ss5_push_slot <= 8'(tick_now + 14'd1);
        if (is_open && (c.deadline == tick_now)) begin
          u.deadline = tick_now + 14'd1;
        end
      end else if (is_open && (c.deadline == tick_now)) begin
        rcl_push = 1'b1;
        u.state = IDLE;
        if (!ss4_scan) begin
          u.filed = 1'b0;
        end
      end else if (is_open) begin
        if (!ss4_scan) begin
          ss5_push <= ss4_valid;
        end
        if (ss4_collided && !REVISED) begin
          u.state = ERRORED;
        end
      end else if (!ss4_scan) begin
        u.filed = 1'b0;
      end
      if (ss4_valid && !ss4_scan) begin
        n_list_state[ss4_list] = c.link_valid ? LIST_READY : LIST_EMPTY;
        n_list_key[ss4_list] = c.link;
      end
      ss5_valid <= ss4_valid;
      ss5_entry <= ss4_entry;
      ss5_image <= u;
      ss5_rcl_valid <= ss4_valid && rcl_push;
      ss5_rcl <= rcl_word;
      ss5_key <= ss4_key;

      if (ss5_valid) begin
        n_ent_image[ss5_entry] = ss5_image;
      end
      enter[SPLICE][1] = ss5_rcl_valid;
      enter_data[SPLICE][1] = 64'(ss5_rcl);
      n_counter[5] = n_counter[5] + 32'(ss5_rcl_valid);

      // requests enter after the pops, arrivals before the sweep, and a frame
      // descriptor or splice waits for the link writes already queued
      for (int k = 0; k < 3; k++) begin
        for (int j = 0; j < 2; j++) begin
          if (enter[k][j]) begin
            assert (n_queue_count[k] < QUEUE_DEPTH[k]);
            n_queue[k][n_queue_count[k]] = enter_data[k][j];
            n_queue_wait[k][n_queue_count[k]] = (k == LINK) ? 4'd0 : 4'(lnk_left);
            n_queue_count[k] = n_queue_count[k] + 1;
          end
        end
      end
      if (ss5_valid && ss5_push) begin
        assert (n_pq_count < PUSH_DEPTH);
        n_pq_key[n_pq_count] = ss5_key;
        n_pq_entry[n_pq_count] = ss5_entry;
        n_pq_level[n_pq_count] = ss5_push_level;
        n_pq_slot[n_pq_count] = ss5_push_slot;
        n_pq_count = n_pq_count + 1;
        n_ent_link_wait[ss5_entry] = 1'b1;
      end

      // write-back
      if (wb_valid) begin
        ctx_mem[ent_key[wb_entry][9:8]][ent_key[wb_entry][7:0]] <= ent_image[wb_entry];
      end
      for (int i = 0; i < ENTRIES; i++) begin
        busy[i] = (s3_valid && !s3_discard && (s3_entry == i)) || (s4_valid && !s4_discard && (s4_entry == i))
                  || (ss3_valid && (ss3_entry == i)) || (ss4_valid && (ss4_entry == i))
                  || (ss5_valid && ss5_push && (ss5_entry == i));
      end
      port_busy = '0;
      if (s2_valid) begin
        port_busy[s2_port] = 1'b1;
      end
      if (s_attempt) begin
        port_busy[cand_key[9:8]] = 1'b1;
      end
      for (int i = 0; i < ENTRIES; i++) begin
        wb_ready[i] = ent_valid[i] && !busy[i] && !ent_link_wait[i] && !(wb_valid && (wb_entry == i))
                      && !port_busy[ent_key[i][9:8]];
      end
      wb_found = 1'b0;
      wb_pick = 0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (!wb_found && wb_ready[i] && wb_after[i]) begin
          wb_found = 1'b1;
          wb_pick = i;
        end
      end
      for (int i = 0; i < ENTRIES; i++) begin
        if (!wb_found && wb_ready[i]) begin
          wb_found = 1'b1;
          wb_pick = i;
        end
      end
      wb_valid <= wb_found;
      wb_entry <= wb_pick;

      // a held candidate's wait mask replaces the round-robin mask
      if (wb_found) begin
        for (int i = 0; i < ENTRIES; i++) begin
          wb_after[i] <= cand_held ? cand_wait[i] : (i > wb_pick);
        end
      end

      // sweep candidate
      loaded = 1'b0;
      load_list = 0;
      if (!cand_valid || s_issue) begin
        for (int i = 0; i < 4; i++) begin
          logic [1:0] l;
          l = 2'(list_next + 2'(i));
          if (!loaded && (list_state[l] == LIST_READY)) begin
            loaded = 1'b1;
            load_list = int'(l);
          end
        end
        cand_valid <= loaded;
        cand_list <= 2'(load_list);
        cand_key <= list_key[load_list];
        if (loaded) begin
          list_next <= 2'(load_list + 1);
          if (ctl == CTL_SCAN) begin
            n_list_key[load_list] = {list_key[load_list][9:8], list_key[load_list][7:0] + 8'd1};
            n_list_state[load_list] = (list_key[load_list][7:0] == 8'd255) ? LIST_EMPTY : LIST_READY;
          end else begin
            n_list_state[load_list] = LIST_TAKEN;
          end
        end
      end

      // starvation guard
      waiting = cand_valid && !s_issue;
      guard_fire = waiting && (wait_count == 3'd7) && !(guard_on && !guard_armed);
      if (waiting) begin
        if (wait_count != 3'd7) begin
          wait_count <= wait_count + 3'd1;
        end
      end else begin
        wait_count <= '0;
      end
      if (guard_fire) begin
        guard_fires <= guard_fires + 1;
        guard_on <= 1'b1;
        guard_port <= cand_key[9:8];
        guard_armed <= 1'b0;
      end else if (guard_on && guard_armed && release_vec[guard_entry]) begin
        guard_on <= 1'b0;
        guard_armed <= 1'b0;
      end else if (guard_on && !guard_armed && s_issue) begin
        guard_armed <= 1'b1;
        guard_entry <= free_s;
      end

      // sweep controller
      done = (list_state[0] == LIST_EMPTY) && (list_state[1] == LIST_EMPTY) && (list_state[2] == LIST_EMPTY)
             && (list_state[3] == LIST_EMPTY) && !cand_valid && !ss3_valid && !ss4_valid && !ss5_valid
             && (pq_count == 0) && (wu_state == 2'd0);
      case (ctl)
        CTL_IDLE: begin
          if (tick_pending && !init_busy) begin
            ctl <= CTL_DRAIN;
          end
        end
        CTL_DRAIN: begin
          if (!s2_valid && !s3_valid && !s4_valid) begin
            ctl <= CTL_FLUSH;
          end
        end
        CTL_FLUSH: begin
          if (!held_level) begin
            wheel0_mem[filing[7:0]] <= {n_held0_head[3], n_held0_head[2], n_held0_head[1], n_held0_head[0]};
            nonempty[filing[7:0]] <= n_held0_ne;
          end else begin
            wheel1_mem[filing[13:8]] <= {10'd0, n_held1_ne, n_held1_head};
          end
          reach = (horizon != 0) ? horizon - 14'd1 : 14'd0;
          if (opened && (timeout_now > reach)) begin
            reach = timeout_now;
          end
          horizon <= reach;
          scan_count = scan_left;
          if ((timeout_reg < timeout_now) && (reach > scan_count)) begin
            scan_count = reach;
          end
          scan_now <= scan_count != 0;
          scan_left <= (scan_count != 0) ? scan_count - 14'd1 : 14'd0;
          tick_now <= tick_pending_count;
          timeout_now <= timeout_reg;
          filing <= tick_pending_count + timeout_reg;
          ctl <= CTL_LOAD;
        end
        CTL_LOAD: begin
          ctl <= CTL_HEAD;
        end
        CTL_HEAD: begin
          if (!held_level) begin
            for (int q = 0; q < 4; q++) begin
              n_held0_head[q] = wheel0_mem[filing[7:0]][8 * q +: 8];
            end
            n_held0_ne = nonempty[filing[7:0]];
          end else begin
            n_held1_head = wheel1_mem[filing[13:8]][9:0];
            n_held1_ne = wheel1_mem[filing[13:8]][10];
          end
          ctl <= (tick_now[7:0] == 8'd0) ? CTL_CASCADE_READ : CTL_WALK_READ;
        end
        CTL_CASCADE_READ: begin
          ctl <= CTL_CASCADE_SETUP;
        end
        CTL_CASCADE_SETUP: begin
          n_list_state[0] = wheel1_mem[tick_now[13:8]][10] ? LIST_READY : LIST_EMPTY;
          n_list_key[0] = wheel1_mem[tick_now[13:8]][9:0];
          wheel1_mem[tick_now[13:8]] <= '0;
          ctl <= CTL_CASCADE;
        end
        CTL_CASCADE: begin
          if (done) begin
            ctl <= CTL_WALK_READ;
          end
        end
        CTL_WALK_READ: begin
          ctl <= CTL_WALK_SETUP;
        end
        CTL_WALK_SETUP: begin
          for (int q = 0; q < 4; q++) begin
            n_list_state[q] = nonempty[tick_now[7:0]][q] ? LIST_READY : LIST_EMPTY;
            n_list_key[q] = {2'(q), wheel0_mem[tick_now[7:0]][8 * q +: 8]};
          end
          nonempty[tick_now[7:0]] <= '0;
          ctl <= CTL_WALK;
        end
        CTL_WALK: begin
          if (done) begin
            if (scan_now) begin
              for (int q = 0; q < 4; q++) begin
                n_list_state[q] = LIST_READY;
                n_list_key[q] = {2'(q), 8'd0};
              end
              ctl <= CTL_SCAN;
            end else begin
              ctl <= CTL_IDLE;
            end
          end
        end
        CTL_SCAN: begin
          if (done) begin
            ctl <= CTL_IDLE;
          end
        end
        default: begin
          ctl <= CTL_IDLE;
        end
      endcase

      if (tick_valid) begin
        tick_pending <= 1'b1;
        tick_pending_count <= tick_count;
      end else if (ctl == CTL_FLUSH) begin
        tick_pending <= 1'b0;
      end

      // input buffers
      for (int q = 0; q < 4; q++) begin
        logic push;
        push = frag_valid[q] && ready_q[q];
        if (push) begin
          n_in_buf[q][in_wr[q]] = frag_data[64 * q +: 37];
          n_in_wr[q] = !in_wr[q];
        end
        if (pop[q]) begin
          n_in_rd[q] = !in_rd[q];
        end
        n_in_count[q] = in_count[q] + (push ? 2'd1 : 2'd0) - (pop[q] ? 2'd1 : 2'd0);
        ready_q[q] <= !(init_busy && (init_count != 8'd255)) && (n_in_count[q] != 2'd2);
      end
      accepted_q <= frag_valid & ready_q;
      n_counter[0] = n_counter[0] + 32'(accepted_q[0]) + 32'(accepted_q[1]) + 32'(accepted_q[2])
                     + 32'(accepted_q[3]);

      // registers
      rdata = '0;
      err = init_busy;
      case (req_addr)
        8'h00: rdata = {18'd0, timeout_reg};
        8'h01: rdata = {30'd0, sweep_yield, !init_busy};
        8'h04: rdata = counter[0];
        8'h05: rdata = counter[1];
        8'h06: rdata = counter[2];
        8'h07: rdata = counter[3];
        8'h08: rdata = counter[4];
        8'h09: rdata = counter[5];
        8'h0A: rdata = counter[6];
        8'h0B: rdata = counter[7];
        default: err = 1'b1;
      endcase
      yield_clear = req_valid && req_write && !err && (req_addr == 8'h01) && req_wdata[1];
      sweep_yield <= yield || (sweep_yield && !yield_clear);
      if (req_valid) begin
        rsp_error <= err;
        rsp_rdata <= (err || req_write) ? 32'd0 : rdata;
        if (req_write && !err && (req_addr == 8'h00)) begin
          timeout_reg <= (req_wdata[13:0] == 14'd0) ? 14'd1 : req_wdata[13:0];
        end
      end
      rsp_valid <= req_valid;
      req_valid <= reg_req_valid;
      req_write <= reg_req_write;
      req_addr <= reg_req_addr;
      req_wdata <= reg_req_wdata;

      // initialization
      if (init_busy) begin
        init_count <= init_count + 8'd1;
        if (init_count == 8'd255) begin
          init_busy <= 1'b0;
        end
      end

      for (int q = 0; q < 4; q++) begin
        in_buf[q] <= n_in_buf[q];
        in_rd[q] <= n_in_rd[q];
        in_wr[q] <= n_in_wr[q];
        in_count[q] <= n_in_count[q];
        held0_head[q] <= n_held0_head[q];
        list_state[q] <= n_list_state[q];
        list_key[q] <= n_list_key[q];
        for (int i = 0; i < ENTRIES; i++) begin
          blocked[q][i] <= n_blocked[q][i];
        end
      end
      for (int i = 0; i < ENTRIES; i++) begin
        ent_valid[i] <= n_ent_valid[i];
        ent_key[i] <= n_ent_key[i];
        ent_sweep[i] <= n_ent_sweep[i];
        ent_image[i] <= n_ent_image[i];
        ent_link_wait[i] <= n_ent_link_wait[i];
        cand_wait[i] <= n_cand_wait[i];
      end
      held0_ne <= n_held0_ne;
      held1_head <= n_held1_head;
      held1_ne <= n_held1_ne;
      queue <= n_queue;
      queue_wait <= n_queue_wait;
      queue_count <= n_queue_count;
      pq_key <= n_pq_key;
      pq_entry <= n_pq_entry;
      pq_level <= n_pq_level;
      pq_slot <= n_pq_slot;
      pq_count <= n_pq_count;
      counter <= n_counter;
    end
  end

endmodule
