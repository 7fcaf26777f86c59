module rts_slice_tb;
  import rts_slice_tb_pkg::*;

  localparam int REG_LATENCY = 2;
  localparam int INIT_CYCLES = 256;

  localparam logic [7:0] REG_TIMEOUT = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_ACCEPTED = 8'h04;

  // drop policy of the reference model, given by the design description
`ifdef REVISED_POLICY
  localparam bit REVISED = 1'b1;
`else
  localparam bit REVISED = 1'b0;
`endif

  // clock
  real period_ns;
  logic clk;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.851;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // inputs of dut and model
  logic         rst_n;
  logic [1:0]   slice_id;
  logic [3:0]   frag_valid;
  logic [255:0] frag_data;
  logic         fdesc_ready;
  logic         lnk_ready;
  logic         rcl_ready;
  logic         reg_req_valid;
  logic         reg_req_write;
  logic [7:0]   reg_req_addr;
  logic [31:0]  reg_req_wdata;
  logic         tick_valid;
  logic [13:0]  tick_count;
  logic         scan_en;
  logic [15:0]  scan_in;

  // outputs of dut
  logic [3:0]   frag_ready;
  logic         fdesc_valid;
  logic [63:0]  fdesc_data;
  logic         lnk_valid;
  logic [23:0]  lnk_data;
  logic         rcl_valid;
  logic [33:0]  rcl_data;
  logic         reg_rsp_valid;
  logic         reg_rsp_error;
  logic [31:0]  reg_rsp_rdata;
  logic [15:0]  scan_out;

  // outputs of the model
  logic [3:0]   model_frag_ready;
  logic         model_fdesc_valid;
  logic [63:0]  model_fdesc_data;
  logic         model_lnk_valid;
  logic [23:0]  model_lnk_data;
  logic         model_rcl_valid;
  logic [33:0]  model_rcl_data;
  logic         model_reg_rsp_valid;
  logic         model_reg_rsp_error;
  logic [31:0]  model_reg_rsp_rdata;
  logic [15:0]  model_scan_out;

  rts_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .slice_id      (slice_id),
    .frag_valid    (frag_valid),
    .frag_data     (frag_data),
    .frag_ready    (frag_ready),
    .fdesc_valid   (fdesc_valid),
    .fdesc_data    (fdesc_data),
    .fdesc_ready   (fdesc_ready),
    .lnk_valid     (lnk_valid),
    .lnk_data      (lnk_data),
    .lnk_ready     (lnk_ready),
    .rcl_valid     (rcl_valid),
    .rcl_data      (rcl_data),
    .rcl_ready     (rcl_ready),
    .reg_req_valid (reg_req_valid),
    .reg_req_write (reg_req_write),
    .reg_req_addr  (reg_req_addr),
    .reg_req_wdata (reg_req_wdata),
    .reg_rsp_valid (reg_rsp_valid),
    .reg_rsp_error (reg_rsp_error),
    .reg_rsp_rdata (reg_rsp_rdata),
    .tick_valid    (tick_valid),
    .tick_count    (tick_count),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  rts_slice_model #(.REVISED(REVISED)) model (
    .clk           (clk),
    .rst_n         (rst_n),
    .slice_id      (slice_id),
    .frag_valid    (frag_valid),
    .frag_data     (frag_data),
    .frag_ready    (model_frag_ready),
    .fdesc_valid   (model_fdesc_valid),
    .fdesc_data    (model_fdesc_data),
    .fdesc_ready   (fdesc_ready),
    .lnk_valid     (model_lnk_valid),
    .lnk_data      (model_lnk_data),
    .lnk_ready     (lnk_ready),
    .rcl_valid     (model_rcl_valid),
    .rcl_data      (model_rcl_data),
    .rcl_ready     (rcl_ready),
    .reg_req_valid (reg_req_valid),
    .reg_req_write (reg_req_write),
    .reg_req_addr  (reg_req_addr),
    .reg_req_wdata (reg_req_wdata),
    .reg_rsp_valid (model_reg_rsp_valid),
    .reg_rsp_error (model_reg_rsp_error),
    .reg_rsp_rdata (model_reg_rsp_rdata),
    .tick_valid    (tick_valid),
    .tick_count    (tick_count),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (model_scan_out)
  );

  // run settings
  bit     trace;
  bit     stalls_stop;
  bit     traffic_stop;
  int     running;
  string  test_name;
  int     seed;
  bit     revised;
  longint watchdog_cycles;
  int     errors;
  int     overdue_slack;

  // bench state
  longint cycle;
  bit     checking;
  bit     reset_hold;
  bit     reset_seen;
  bit     rst_n_before;
  longint init_end;
  longint release_cycle;
  int     epoch;
  int     tick_now;
  int     tick_period;
  int     tick_jump;
  longint next_tick_at;
  bit     ticks_on;
  int     timeout_now;
  int     timeout_next;
  int     scan_last;

  // fragment ports, and fragments that a framer holds before it takes
  // their buffers
  frag_t  port_queue[PORTS][$];
  frag_t  framer_line[PORTS][$];
  int     port_gap[PORTS][$];
  int     gap_left[PORTS];
  bit     presenting[PORTS];
  frag_t  presented[PORTS];
  bit     frag_taken[PORTS];
  bit     frag_held[PORTS];

  // request ports
  int     lnk_stall_pct;
  int     rcl_stall_pct;
  int     fdesc_stall_pct;
  bit     lnk_was_valid;
  bit     rcl_was_valid;
  bit     fdesc_was_valid;
  logic [23:0] lnk_last;
  logic [33:0] rcl_last;
  logic [63:0] fdesc_last;
  longint lnk_since;
  longint rcl_since;
  longint fdesc_since;

  // buffers
  int          owner[BUFFERS];
  logic [11:0] link_to[BUFFERS];
  bit          linked[BUFFERS];
  longint      linked_at[BUFFERS];
  int          frag_of[BUFFERS];
  logic [11:0] pool[8][$];
  logic [11:0] queue_head[$];
  int          queue_count[$];
  longint      queue_release[$];

  // a bank whose framer reuses buffers, checked against a fixed list
  int          loose_bank;
  out_t        loose_lnk[$];
  out_t        loose_rcl[$];
  out_t        loose_fdesc[$];

  // contexts and counts
  context_check checks[PORTS*CONTEXTS];
  bit     overdue_told[PORTS*CONTEXTS];
  int     counted[COUNTERS];
  int     loose_counted[COUNTERS];
  longint lnk_latency_max;
  longint lnk_latency_count;
  longint frags_counted;
  longint frags_offered;
  longint reclaims;
  longint reclaim_last_at;

  // wheel as the specification files it
  bit     filed[PORTS*CONTEXTS];
  bit     filed_level[PORTS*CONTEXTS];
  int     filed_slot[PORTS*CONTEXTS];
  int     visited_at[PORTS*CONTEXTS];
  bit     filing_unsure[PORTS*CONTEXTS];

  // register port
  typedef struct {
    bit          write;
    logic [7:0]  addr;
    logic [31:0] wdata;
    int          id;
    longint      sent_at;
    bit          error_due;
  } reg_request_t;

  reg_request_t reg_todo[$];
  reg_request_t reg_sent[$];
  int           reg_ids;
  logic [31:0]  reg_answer_data[int];
  bit           reg_answer_error[int];

  function automatic int bank_of_port(int port);
    return {slice_id[0], port[1:0]};
  endfunction

  function automatic int key_of(frag_t f);
    return f.port * CONTEXTS + f.context_id;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (errors >= 8) begin
      $display("BENCH FAIL %0d errors, run stopped", errors);
      $finish;
    end
  endfunction

  // dut against model, every output in every cycle
  function automatic void compare_outputs();
    if (frag_ready !== model_frag_ready)
      fail($sformatf("frag_ready %b, model %b", frag_ready, model_frag_ready));
    if (fdesc_valid !== model_fdesc_valid || fdesc_data !== model_fdesc_data)
      fail($sformatf("fdesc %b %016h, model %b %016h", fdesc_valid, fdesc_data, model_fdesc_valid,
                     model_fdesc_data));
    if (lnk_valid !== model_lnk_valid || lnk_data !== model_lnk_data)
      fail($sformatf("lnk %b %06h, model %b %06h", lnk_valid, lnk_data, model_lnk_valid, model_lnk_data));
    if (rcl_valid !== model_rcl_valid || rcl_data !== model_rcl_data)
      fail($sformatf("rcl %b %09h, model %b %09h", rcl_valid, rcl_data, model_rcl_valid, model_rcl_data));
    if (reg_rsp_valid !== model_reg_rsp_valid || reg_rsp_error !== model_reg_rsp_error ||
        reg_rsp_rdata !== model_reg_rsp_rdata)
      fail($sformatf("reg_rsp %b %b %08h, model %b %b %08h", reg_rsp_valid, reg_rsp_error, reg_rsp_rdata,
                     model_reg_rsp_valid, model_reg_rsp_error, model_reg_rsp_rdata));
    // scan_out is left out because the layout stitches the chains onto it,
    // so a final netlist drives it from registers that the model lacks
  endfunction

  // framers, queue manager and free lists restart with the slice
  function automatic void clear_state();
    epoch++;
    for (int q = 0; q < PORTS; q++) begin
      port_queue[q].delete();
      framer_line[q].delete();
      port_gap[q].delete();
      gap_left[q] = -1;
      presenting[q] = 0;
      frag_taken[q] = 0;
      frag_held[q] = 0;
    end
    for (int b = 0; b < BUFFERS; b++) begin
      owner[b] = OWN_FREE;
      linked[b] = 0;
      frag_of[b] = -1;
    end
    for (int k = 0; k < 8; k++) begin
      pool[k].delete();
      for (int b = 0; b < 512; b++) pool[k].push_back(12'(512 * k + b));
    end
    queue_head.delete();
    queue_count.delete();
    queue_release.delete();
    loose_bank = -1;
    loose_lnk.delete();
    loose_rcl.delete();
    loose_fdesc.delete();
    frags.delete();
    tick_cycle.delete();
    tick_cycle.push_back(0);
    foreach (checks[i]) checks[i].clear();
    foreach (overdue_told[i]) overdue_told[i] = 0;
    foreach (filed[i]) begin
      filed[i] = 0;
      visited_at[i] = -10;
      filing_unsure[i] = 0;
    end
    foreach (counted[i]) begin
      counted[i] = 0;
      loose_counted[i] = 0;
    end
    reg_todo.delete();
    reg_sent.delete();
    tick_now = 0;
    tick_jump = -1;
    ticks_on = 0;
    timeout_now = 16383;
    timeout_next = 16383;
    scan_last = -1;
    lnk_was_valid = 0;
    rcl_was_valid = 0;
    fdesc_was_valid = 0;
  endfunction

  // chain of a request, walked through the link writes already taken
  function automatic bit walk_chain(logic [11:0] head, logic [11:0] tail, int count, longint presented_at,
                                    string what);
    logic [11:0] b;
    b = head;
    if (count < 1 || count > MAX_BUFFERS) begin
      fail($sformatf("%s: buffer count %0d", what, count));
      return 0;
    end
    for (int i = 0; i < count; i++) begin
      if (owner[b] != OWN_SLICE) begin
        fail($sformatf("%s: buffer %03h is not held by the slice (owner %0d)", what, b, owner[b]));
        return 0;
      end
      if (b[11:9] != head[11:9]) begin
        fail($sformatf("%s: buffer %03h outside bank %0d", what, b, head[11:9]));
        return 0;
      end
      if (i == count - 1) break;
      if (!linked[b]) begin
        fail($sformatf("%s: buffer %03h has no link after %0d of %0d buffers", what, b, i + 1, count));
        return 0;
      end
      if (linked_at[b] >= presented_at) begin
        fail($sformatf("%s: presented in cycle %0d, link of %03h taken in cycle %0d", what, presented_at, b,
                       linked_at[b]));
        return 0;
      end
      b = link_to[b];
    end
    if (b != tail) begin
      fail($sformatf("%s: chain from %03h ends at %03h, not %03h", what, head, b, tail));
      return 0;
    end
    return 1;
  endfunction

  function automatic void set_chain_owner(logic [11:0] head, int count, int new_owner);
    logic [11:0] b;
    b = head;
    for (int i = 0; i < count; i++) begin
      logic [11:0] after;
      after = link_to[b];
      owner[b] = new_owner;
      if (new_owner == OWN_FREE) begin
        linked[b] = 0;
        frag_of[b] = -1;
        pool[b[11:9]].push_back(b);
      end
      b = after;
    end
  endfunction

  // a base-policy collision needs a sweep visit of the context in the
  // fragment's tick or the next
  function automatic bit collision_possible(frag_t f);
    int key;
    key = key_of(f);
    if (filing_unsure[key]) return 1;
    if (scan_last >= f.tick) return 1;
    return visited_at[key] == f.tick || visited_at[key] == f.tick + 1;
  endfunction

  // one to three sweep events placed among the last 16 fragments so that the
  // outputs fit, expiries tried before collisions, with a bound on the trials
  // so that a faulty design cannot stall the run here
  function automatic bit place_events(context_check c, int count, ref event_t trial[$], ref int budget);
    int from;
    if (trial.size() == count) begin
      budget--;
      return c.replay(trial) && c.fits(tick_now);
    end
    if (budget <= 0) return 0;
    from = trial.size() ? trial[$].position + 1 : (c.items.size() > 16 ? c.items.size() - 16 : 0);
    for (int kind = EV_EXPIRE; kind <= EV_COLLIDE_KEEP; kind++)
      for (int position = from; position <= c.items.size(); position++) begin
        event_t e;
        if (kind != EV_EXPIRE && (revised || position == c.items.size())) continue;
        if (kind != EV_EXPIRE && !collision_possible(frags[c.items[position]])) continue;
        e.kind = kind;
        e.position = position;
        trial.push_back(e);
        if (place_events(c, count, trial, budget)) return 1;
        void'(trial.pop_back());
      end
    return 0;
  endfunction

  function automatic bit explain(context_check c);
    int budget;
    budget = 20000;
    for (int count = 1; count <= 3; count++) begin
      event_t trial[$];
      if (place_events(c, count, trial, budget)) begin
        c.events = trial;
        return 1;
      end
    end
    void'(c.replay(c.events));
    return 0;
  endfunction

  // A first fragment on a due frame aborts it or finds it expired, as the
  // claims fall, and the ports show the same splice when it is taken after
  // the fragment. The bench then takes the splice's lane from the reference
  // model. The lane is kept in the seen output's counter field, because a
  // later search for sweep events starts again from none.
  bit model_swept[logic [33:0]];

  function automatic int rcl_counter(context_check c, int index);
    foreach (c.expected[i])
      if (c.expected[i].kind == OUT_RCL) begin
        if (index == 0) return c.expected[i].counter;
        index--;
      end
    return CNT_NONE;
  endfunction

  // an expiry placed before a first fragment, so that the splice of the
  // given index is an expiry
  function automatic void expire_before_first(context_check c, int index);
    int from;
    from = c.items.size() > 16 ? c.items.size() - 16 : 0;
    for (int position = from; position < c.items.size(); position++) begin
      event_t trial[$];
      event_t e;
      int at;
      if (!frags[c.items[position]].first) continue;
      e.kind = EV_EXPIRE;
      e.position = position;
      trial = c.events;
      at = 0;
      while (at < trial.size() && trial[at].position <= position) at++;
      trial.insert(at, e);
      if (c.replay(trial) && c.fits(tick_now) && rcl_counter(c, index) == CNT_EXPIRED) begin
        c.events = trial;
        return;
      end
    end
    void'(c.replay(c.events));
  endfunction

  function automatic void follow_model_lane(context_check c, out_t o);
    int index;
    if (o.kind == OUT_RCL && c.seen.size() > 0 && c.seen[$].data == o.data && model_swept.exists(o.data[33:0]) &&
        model_swept[o.data[33:0]])
      c.seen[$].counter = CNT_EXPIRED;
    index = -1;
    foreach (c.seen[i]) begin
      if (c.seen[i].kind != OUT_RCL) continue;
      index++;
      if (c.seen[i].counter == CNT_EXPIRED && rcl_counter(c, index) == CNT_RETURNED) expire_before_first(c, index);
    end
  endfunction

  // an output of the slice against the frame-handling table
  function automatic void observe(out_t o);
    context_check c;
    int id;
    id = frag_of[o.key];
    if (id < 0) begin
      fail($sformatf("%s names buffer %03h, which carries no fragment", out_text(o), o.key));
      return;
    end
    c = checks[key_of(frags[id])];
    o.tick = tick_now;
    c.seen.push_back(o);
    if (!c.fits(tick_now) && !explain(c)) begin
      fail($sformatf("%s on port %0d context %0d fits no outcome of its fragments", out_text(o), c.port,
                     c.context_id));
      foreach (c.items[i])
        $display("  fragment %03h first %0d last %0d error %0d, cycle %0d tick %0d deadline %0d", frags[c.items[i]].buffer,
                 frags[c.items[i]].first, frags[c.items[i]].last, frags[c.items[i]].error, frags[c.items[i]].cycle,
                 frags[c.items[i]].tick, frags[c.items[i]].deadline);
      foreach (c.events[i]) $display("  sweep event %0d before fragment %0d", c.events[i].kind, c.events[i].position);
      $display("  wheel: filed %0d level %0d slot %0d, visited in tick %0d, unsure %0d, tick now %0d",
               filed[key_of(frags[id])], filed_level[key_of(frags[id])], filed_slot[key_of(frags[id])],
               visited_at[key_of(frags[id])], filing_unsure[key_of(frags[id])], tick_now);
      foreach (c.expected[i]) $display("  expected %s", out_text(c.expected[i]));
      foreach (c.seen[i]) $display("  seen %s", out_text(c.seen[i]));
      c.seen.delete();
      void'(c.replay(c.events));
    end
    follow_model_lane(c, o);
    c.settle();
  endfunction

  // filing of a frame that opens, by the tick and timeout it meets
  function automatic void file_context(frag_t f);
    int key;
    int deadline;
    key = key_of(f);
    if (f.deadline != f.deadline_late) filing_unsure[key] = 1;
    if (visited_at[key] == tick_now) filing_unsure[key] = 1;
    if (filed[key]) return;
    filed[key] = 1;
    deadline = f.deadline;
    filed_level[key] = timeout_now >= 256;
    filed_slot[key] = filed_level[key] ? (deadline / 256) % 64 : deadline % 256;
  endfunction

  // the visits of one tick: cascade, level-0 walk, and the scan after a lowering
  function automatic void sweep_tick(int t);
    for (int key = 0; key < PORTS * CONTEXTS; key++) begin
      bit due;
      context_check c;
      if (!filed[key]) continue;
      due = (filed_level[key] && t % 256 == 0 && filed_slot[key] == (t / 256) % 64) ||
            (!filed_level[key] && filed_slot[key] == t % 256);
      if (!due) continue;
      c = checks[key];
      visited_at[key] = t;
      if (c.state == IDLE) begin
        filed[key] = 0;
      end else if (c.deadline == t) begin
        filed[key] = 0;
      end else begin
        filed_level[key] = (c.deadline - t) >= 256;
        filed_slot[key] = filed_level[key] ? (c.deadline / 256) % 64 : c.deadline % 256;
      end
    end
  endfunction

  // frames whose deadline has passed by more than the allowed ticks
  function automatic void check_overdue();
    foreach (checks[i]) begin
      context_check c;
      c = checks[i];
      if (c.state != IDLE && !overdue_told[i] && c.deadline_late + overdue_slack < tick_now) begin
        overdue_told[i] = 1;
        fail($sformatf("frame on port %0d context %0d, deadline %0d, still open in tick %0d", c.port,
                       c.context_id, c.deadline_late, tick_now));
      end
    end
  endfunction

  // a fragment whose transfer completes at the coming edge
  function automatic void accept(int port, frag_t f, longint stamp);
    f.id = frags.size();
    f.port = port;
    f.cycle = stamp;
    f.tick = tick_now;
    f.deadline = tick_now + timeout_now;
    f.deadline_late = f.deadline;
    if (ticks_on && next_tick_at > stamp && next_tick_at <= stamp + CLAIM_WINDOW)
      f.deadline_late = tick_now + 1 + timeout_next;
    frags.push_back(f);
    frags_counted++;

    if (f.buffer[11:9] == loose_bank) begin
      loose_counted[CNT_ACCEPTED]++;
      return;
    end
    counted[CNT_ACCEPTED]++;
    if (owner[f.buffer] != OWN_FRAMER)
      fail($sformatf("port %0d sent buffer %03h that it does not hold", port, f.buffer));
    if (f.buffer[11:9] != bank_of_port(port)) begin
      counted[CNT_WRONG_BANK]++;
      owner[f.buffer] = OWN_FREE;
      pool[f.buffer[11:9]].push_back(f.buffer);
      return;
    end
    owner[f.buffer] = OWN_SLICE;
    linked[f.buffer] = 0;
    frag_of[f.buffer] = f.id;
    if (checks[key_of(f)].add_frag(f.id)) file_context(f);
  endfunction

  function automatic void expect_loose(int kind, logic [63:0] data, int counter);
    out_t o;
    o.kind = kind;
    o.data = data;
    o.counter = counter;
    case (kind)
      OUT_LNK: loose_lnk.push_back(o);
      OUT_FDESC: loose_fdesc.push_back(o);
      default: loose_rcl.push_back(o);
    endcase
  endfunction

  function automatic void take_loose(ref out_t expected[$], out_t o);
    if (expected.size() == 0) fail($sformatf("%s from the reused bank, none expected", out_text(o)));
    else if (expected[0].data != o.data)
      fail($sformatf("%s from the reused bank, expected %s", out_text(o), out_text(expected[0])));
    else begin
      if (expected[0].counter != CNT_NONE) loose_counted[expected[0].counter]++;
      void'(expected.pop_front());
    end
  endfunction

  function automatic void take_lnk(logic [23:0] data, longint stamp);
    logic [11:0] a;
    logic [11:0] b;
    out_t o;
    a = data[11:0];
    b = data[23:12];
    o.kind = OUT_LNK;
    o.data = lnk_word(a, b);
    o.key = b;
    o.counter = CNT_NONE;
    if (a[11:9] == loose_bank) begin
      take_loose(loose_lnk, o);
      return;
    end
    if (owner[a] != OWN_SLICE || owner[b] != OWN_SLICE) begin
      fail($sformatf("lnk %03h->%03h on buffers not held by the slice", a, b));
      return;
    end
    if (a[11:9] != b[11:9]) fail($sformatf("lnk %03h->%03h across banks", a, b));
    if (linked[a]) fail($sformatf("lnk %03h->%03h overwrites the link to %03h", a, b, link_to[a]));
    linked[a] = 1;
    link_to[a] = b;
    linked_at[a] = stamp;
    if (frag_of[b] >= 0) begin
      longint latency;
      latency = lnk_since - frags[frag_of[b]].cycle;
      if (latency > lnk_latency_max) lnk_latency_max = latency;
      lnk_latency_count++;
    end
    observe(o);
  endfunction

  function automatic void take_rcl(logic [33:0] data, longint stamp);
    out_t o;
    o.kind = OUT_RCL;
    o.data = 64'(data);
    o.key = data[11:0];
    o.counter = CNT_NONE;
    reclaim_last_at = stamp;
    reclaims++;
    if (data[11:9] == loose_bank) begin
      take_loose(loose_rcl, o);
      return;
    end
    if (!walk_chain(data[11:0], data[23:12], data[33:24], rcl_since, out_text(o))) return;
    observe(o);
    set_chain_owner(data[11:0], data[33:24], OWN_FREE);
  endfunction

  function automatic void take_fdesc(logic [63:0] data, longint stamp);
    out_t o;
    o.kind = OUT_FDESC;
    o.data = data;
    o.key = data[11:0];
    o.counter = CNT_NONE;
    if (data[63:62] != 0) fail($sformatf("fdesc %016h: reserved bits set", data));
    if (data[11:9] == loose_bank) begin
      take_loose(loose_fdesc, o);
      return;
    end
    if (!walk_chain(data[11:0], data[23:12], data[49:40], fdesc_since, out_text(o))) return;
    observe(o);
    set_chain_owner(data[11:0], data[49:40], OWN_QUEUE);
    queue_head.push_back(data[11:0]);
    queue_count.push_back(data[49:40]);
    queue_release.push_back(stamp + 4 + $urandom_range(40));
  endfunction

  function automatic bit stall(int pct);
    return pct > 0 && $urandom_range(99) < pct;
  endfunction

  // once valid, a request holds until it is taken
  function automatic void check_hold(string name, bit valid, bit was_valid, logic [63:0] data, logic [63:0] last);
    if (was_valid && !valid) fail($sformatf("%s_valid fell before its transfer", name));
    if (was_valid && valid && data != last) fail($sformatf("%s_data changed before its transfer", name));
  endfunction

  // register answers, two cycles after each request
  function automatic void check_answer();
    if (!reg_rsp_valid) begin
      if (reg_sent.size() > 0 && reg_sent[0].sent_at + REG_LATENCY - 1 < cycle) begin
        fail($sformatf("register request to %02h got no answer", reg_sent[0].addr));
        reg_answer_data[reg_sent[0].id] = 0;
        reg_answer_error[reg_sent[0].id] = 1;
        void'(reg_sent.pop_front());
      end
      return;
    end
    if (reg_sent.size() == 0 || reg_sent[0].sent_at + REG_LATENCY - 1 != cycle) begin
      fail("register answer without a request two cycles before");
      return;
    end
    if (reg_sent[0].error_due && !reg_rsp_error)
      fail($sformatf("register request to %02h in initialization answered without error", reg_sent[0].addr));
    if (reg_rsp_error && reg_rsp_rdata != 0) fail("error answer with nonzero data");
    if (reg_sent[0].write && reg_rsp_rdata != 0) fail("write answered with nonzero data");
    reg_answer_data[reg_sent[0].id] = reg_rsp_rdata;
    reg_answer_error[reg_sent[0].id] = reg_rsp_error;
    void'(reg_sent.pop_front());
  endfunction

  // one bench cycle, from a falling edge to the next rising edge
  always @(negedge clk) begin
    cycle++;
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: run %s passed %0d cycles", test_name, watchdog_cycles);
      $finish;
    end

    if (checking) compare_outputs();

    // reset and initialization, checked from the edge after the first one
    // that samples the reset, since the slice registers rst_n at its boundary
    reset_seen = !rst_n && !rst_n_before;
    rst_n_before = rst_n;
    if (reset_hold && rst_n) begin
      rst_n = 0;
      clear_state();
    end else if (!reset_hold && !rst_n) begin
      rst_n = 1;
      init_end = cycle + INIT_CYCLES + 1;
      release_cycle = cycle;
    end
    // After a reset of one cycle, rst_n rises before the slice has acted on
    // it, so the ports stay closed for that cycle.
    if (reset_seen || (rst_n && cycle < init_end && cycle != release_cycle)) begin
      if (checking && frag_ready != 0) fail("frag_ready high in reset or initialization");
      if (checking && (lnk_valid || rcl_valid || fdesc_valid)) fail("request presented in reset or initialization");
    end
    if (rst_n) checking = 1;

    // fragment ports
    for (int q = 0; q < PORTS; q++) begin
      if (frag_taken[q]) begin
        presenting[q] = 0;
        frag_held[q] = 0;
      end
      frag_taken[q] = 0;
      if (!presenting[q] && port_queue[q].size() > 0) begin
        if (gap_left[q] < 0) gap_left[q] = port_gap[q][0];
        if (gap_left[q] == 0) begin
          presented[q] = port_queue[q].pop_front();
          void'(port_gap[q].pop_front());
          gap_left[q] = -1;
          presenting[q] = 1;
        end else begin
          gap_left[q]--;
        end
      end
      // reserved bits, and the whole word while valid is low, carry noise
      frag_valid[q] = presenting[q] && rst_n;
      if (!presenting[q] || !frag_valid[q]) frag_data[64*q+:64] = {$urandom, $urandom};
      else if (!frag_held[q])
        frag_data[64*q+:64] = ({$urandom, $urandom} & 64'hFFFF_FFE0_0000_0000) | frag_word(presented[q]);
      frag_held[q] = frag_valid[q];
    end

    // request ports
    lnk_ready = rst_n && cycle != release_cycle && !stall(lnk_stall_pct);
    rcl_ready = rst_n && cycle != release_cycle && !stall(rcl_stall_pct);
    fdesc_ready = rst_n && cycle != release_cycle && !stall(fdesc_stall_pct);

    // queue manager returns transmitted chains
    while (queue_release.size() > 0 && queue_release[0] <= cycle) begin
      set_chain_owner(queue_head[0], queue_count[0], OWN_FREE);
      void'(queue_head.pop_front());
      void'(queue_count.pop_front());
      void'(queue_release.pop_front());
    end

    // timebase
    tick_valid = 0;
    if (ticks_on && rst_n && cycle + 1 >= next_tick_at) begin
      while (tick_jump > tick_now + 1) begin
        tick_now++;
        tick_cycle.push_back(cycle + 1);
      end
      tick_jump = -1;
      tick_now++;
      tick_valid = 1;
      tick_count = 14'(tick_now);
      tick_cycle.push_back(cycle + 1);
      if (timeout_next < timeout_now) scan_last = (tick_now + timeout_now - 1 > scan_last) ?
                                                  tick_now + timeout_now - 1 : scan_last;
      timeout_now = timeout_next;
      next_tick_at = cycle + 1 + tick_period;
      sweep_tick(tick_now);
      check_overdue();
    end

    // register requests
    reg_req_valid = 0;
    if (checking) check_answer();
    if (reg_todo.size() > 0 && rst_n) begin
      reg_request_t r;
      r = reg_todo.pop_front();
      reg_req_valid = 1;
      reg_req_write = r.write;
      reg_req_addr = r.addr;
      reg_req_wdata = r.wdata;
      r.sent_at = cycle + 1;
      r.error_due = cycle + 2 <= init_end;
      if (r.write && r.addr == REG_TIMEOUT && !r.error_due) begin
        timeout_next = (r.wdata[13:0] == 0) ? 1 : r.wdata[13:0];
      end
      reg_sent.push_back(r);
    end

    // transfers at the coming edge
    if (rst_n && checking && cycle != release_cycle) begin
      check_hold("lnk", lnk_valid, lnk_was_valid, 64'(lnk_data), 64'(lnk_last));
      check_hold("rcl", rcl_valid, rcl_was_valid, 64'(rcl_data), 64'(rcl_last));
      check_hold("fdesc", fdesc_valid, fdesc_was_valid, fdesc_data, fdesc_last);
      if (lnk_valid && !lnk_was_valid) lnk_since = cycle + 1;
      if (rcl_valid && !rcl_was_valid) rcl_since = cycle + 1;
      if (fdesc_valid && !fdesc_was_valid) fdesc_since = cycle + 1;
      if (trace) begin
        for (int q = 0; q < PORTS; q++)
          if (frag_valid[q] && frag_ready[q]) $display("%0d tick %0d frag port %0d %016h", cycle + 1, tick_now, q,
                                                       frag_word(presented[q]));
        if (lnk_valid && lnk_ready) $display("%0d tick %0d lnk %06h", cycle + 1, tick_now, lnk_data);
        if (rcl_valid && rcl_ready) $display("%0d tick %0d rcl %09h", cycle + 1, tick_now, rcl_data);
        if (fdesc_valid && fdesc_ready) $display("%0d tick %0d fdesc %016h", cycle + 1, tick_now, fdesc_data);
        if (tick_valid) $display("%0d tick %0d sent", cycle + 1, tick_now);
      end
      for (int q = 0; q < PORTS; q++)
        if (frag_valid[q] && frag_ready[q]) begin
          frag_taken[q] = 1;
          accept(q, presented[q], cycle + 1);
        end
      if (lnk_valid && lnk_ready) take_lnk(lnk_data, cycle + 1);
      if (rcl_valid && rcl_ready) take_rcl(rcl_data, cycle + 1);
      if (fdesc_valid && fdesc_ready) take_fdesc(fdesc_data, cycle + 1);
      lnk_was_valid = lnk_valid && !lnk_ready;
      rcl_was_valid = rcl_valid && !rcl_ready;
      fdesc_was_valid = fdesc_valid && !fdesc_ready;
      lnk_last = lnk_data;
      rcl_last = rcl_data;
      fdesc_last = fdesc_data;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // register access, answered two cycles after the request
  function automatic int reg_issue(bit write, logic [7:0] addr, logic [31:0] wdata);
    reg_request_t r;
    r.write = write;
    r.addr = addr;
    r.wdata = wdata;
    r.id = reg_ids++;
    reg_todo.push_back(r);
    return r.id;
  endfunction

  task automatic reg_wait(int id, output logic [31:0] data, output bit error);
    while (!reg_answer_error.exists(id)) @(posedge clk);
    data = reg_answer_data[id];
    error = reg_answer_error[id];
    reg_answer_data.delete(id);
    reg_answer_error.delete(id);
  endtask

  task automatic reg_access(bit write, logic [7:0] addr, logic [31:0] wdata, output logic [31:0] data,
                            output bit error);
    reg_wait(reg_issue(write, addr, wdata), data, error);
  endtask

  task automatic reg_expect(logic [7:0] addr, logic [31:0] value, string name, bit error_due = 0);
    logic [31:0] data;
    bit error;
    reg_access(0, addr, 0, data, error);
    if (error != error_due) fail($sformatf("read of %s answered with error %0d", name, error));
    else if (!error && data !== value) fail($sformatf("%s reads %0d, bench expects %0d", name, data, value));
  endtask

  task automatic reg_write(logic [7:0] addr, logic [31:0] value, bit error_due = 0);
    logic [31:0] data;
    bit error;
    reg_access(1, addr, value, data, error);
    if (error != error_due) fail($sformatf("write of %02h answered with error %0d", addr, error));
  endtask

  // timeout writes keep clear of tick changes, so that the tick they apply from is known
  task automatic write_timeout(int value);
    while (ticks_on && (next_tick_at - cycle < 16 || cycle - tick_cycle[$] < 16)) @(posedge clk);
    reg_write(REG_TIMEOUT, 32'(value));
  endtask

  // buffers of the port's own bank, from the bench's free pool
  task automatic take_buffer(int bank, output logic [11:0] b);
    while (pool[bank].size() == 0) @(posedge clk);
    b = pool[bank].pop_front();
    if (owner[b] != OWN_FREE) fail($sformatf("buffer %03h on the free pool is not free", b));
    owner[b] = OWN_FRAMER;
  endtask

  function automatic void queue_frag(int port, int context_number, logic [11:0] b, int length, bit first,
                                     bit last, bit error, int gap);
    frag_t f;
    f.port = port;
    f.context_id = context_number;
    f.buffer = b;
    f.length = length;
    f.first = first;
    f.last = last;
    f.error = error;
    port_queue[port].push_back(f);
    port_gap[port].push_back(gap);
  endfunction

  task automatic send(int port, int context_number, int length, bit first, bit last, bit error, int gap = 0,
                      int bank = -1);
    logic [11:0] b;
    int my_epoch;
    my_epoch = epoch;
    take_buffer(bank < 0 ? bank_of_port(port) : bank, b);
    if (my_epoch != epoch) return;
    queue_frag(port, context_number, b, length, first, last, error, gap);
  endtask

  task automatic send_frame(int port, int context_number, int fragments, int gap = 0, bit error = 0);
    for (int i = 0; i < fragments; i++)
      send(port, context_number, 64 + $urandom_range(1400), i == 0, i == fragments - 1,
           error && i == fragments / 2, gap);
  endtask

  task automatic wait_port(int port, int depth = 0);
    while (port_queue[port].size() > depth || (depth == 0 && presenting[port])) @(posedge clk);
  endtask

  task automatic wait_ports();
    for (int q = 0; q < PORTS; q++) wait_port(q);
  endtask

  task automatic wait_ticks(int count);
    int target;
    target = tick_now + count;
    while (tick_now < target) @(posedge clk);
  endtask

  // a point this many cycles into the current tick
  task automatic wait_into_tick(int offset);
    while (cycle + 1 < tick_cycle[$] + offset) @(posedge clk);
  endtask

  task automatic start_ticks(int period);
    tick_period = period;
    next_tick_at = cycle + 2;
    ticks_on = 1;
  endtask

  // the first tick change loads the timeout before any frame opens, because
  // frames filed under the reset value of 16,383 would start a scan on every
  // later tick
  task automatic begin_ticks(int timeout, int period);
    write_timeout(timeout);
    start_ticks(period);
    wait_ticks(1);
    wait_into_tick(20);
  endtask

  task automatic core_reset(int cycles);
    reset_hold = 1;
    while (rst_n) @(posedge clk);
    repeat (cycles) @(posedge clk);
    reset_hold = 0;
    while (!rst_n) @(posedge clk);
  endtask

  task automatic wait_init();
    while (cycle < init_end) @(posedge clk);
  endtask

  task automatic set_stalls(int lnk_pct, int rcl_pct, int fdesc_pct);
    lnk_stall_pct = lnk_pct;
    rcl_stall_pct = rcl_pct;
    fdesc_stall_pct = fdesc_pct;
  endtask

  function automatic bit all_settled();
    foreach (checks[i])
      if (checks[i].state != IDLE || !checks[i].all_seen()) return 0;
    return loose_lnk.size() == 0 && loose_rcl.size() == 0 && loose_fdesc.size() == 0;
  endfunction

  function automatic void report_open();
    int shown;
    shown = 0;
    foreach (checks[i])
      if ((checks[i].state != IDLE || !checks[i].all_seen()) && shown < 8) begin
        $display("  port %0d context %0d state %0d deadline %0d, %0d of %0d outputs seen", checks[i].port,
                 checks[i].context_id, checks[i].state, checks[i].deadline_late, checks[i].seen.size(),
                 checks[i].expected.size());
        shown++;
      end
    if (loose_lnk.size() || loose_rcl.size())
      $display("  reused bank: %0d link writes and %0d splices missing", loose_lnk.size(), loose_rcl.size());
  endfunction

  // all frames closed or expired, every request taken, within a few ticks
  // of the last deadline
  task automatic drain(int spare_ticks);
    int last_deadline;
    set_stalls(0, 0, 0);
    wait_ports();
    wait_cycles(32);
    last_deadline = tick_now;
    foreach (checks[i])
      if (checks[i].state != IDLE && checks[i].deadline_late > last_deadline) last_deadline = checks[i].deadline_late;
    while (!all_settled()) begin
      if (!ticks_on) start_ticks(tick_period);
      wait_ticks(1);
      if (tick_now > last_deadline + spare_ticks) begin
        fail($sformatf("frames still open %0d ticks after the last deadline", spare_ticks));
        report_open();
        return;
      end
    end
    wait_cycles(32);
  endtask

  // every buffer of the bench's banks back on the free pool, once
  task automatic check_buffers();
    int on_pool[BUFFERS];
    while (queue_release.size() > 0) @(posedge clk);
    foreach (on_pool[b]) on_pool[b] = 0;
    for (int k = 0; k < 8; k++)
      if (k != loose_bank) foreach (pool[k][i]) on_pool[pool[k][i]]++;
    for (int b = 0; b < BUFFERS; b++) begin
      if (b / 512 == loose_bank) continue;
      if (owner[b] != OWN_FREE) fail($sformatf("buffer %03h still held (owner %0d) at the end", b, owner[b]));
      if (on_pool[b] != 1) fail($sformatf("buffer %03h is %0d times on the free pool", b, on_pool[b]));
    end
  endtask

  function automatic int expected_count(int counter);
    int total;
    total = counted[counter] + loose_counted[counter];
    if (counter >= CNT_COLLIDED) foreach (checks[i]) total += checks[i].total(counter);
    return total;
  endfunction

  task automatic check_counters();
    string names[COUNTERS] = '{"ACCEPTED", "WRONG_BANK", "COLLIDED", "ORPHANS", "FRAMES", "EXPIRED",
                               "RETURNED", "TOO_LONG"};
    logic [31:0] data;
    bit error;
    for (int n = 0; n < COUNTERS; n++) reg_expect(REG_ACCEPTED + 8'(n), 32'(expected_count(n)), names[n]);

    // whether an arrival won a collision is not seen at the ports, so the
    // revised policy leaves sweep_yield unchecked here
    reg_access(0, REG_STATUS, 0, data, error);
    if (error || (data & (revised ? 32'hFFFF_FFFD : 32'hFFFF_FFFF)) != 32'd1)
      fail($sformatf("STATUS reads %0h, error %0d", data, error));
    reg_expect(REG_TIMEOUT, 32'(timeout_next), "TIMEOUT");
  endtask

  // init_done set, and sweep_yield clear under the base policy; under the
  // revised one an arrival may have won a collision unseen at the ports
  task automatic expect_status_ready();
    logic [31:0] data;
    bit error;
    reg_access(0, REG_STATUS, 0, data, error);
    if (error || (data & (revised ? 32'hFFFF_FFFD : 32'hFFFF_FFFF)) != 32'd1)
      fail($sformatf("STATUS reads %0h, error %0d", data, error));
  endtask

  task automatic close_case(int spare_ticks);
    drain(spare_ticks);
    check_buffers();
    check_counters();
  endtask

  task automatic finish_run(int spare_ticks);
    close_case(spare_ticks);
    $display("FIGURE cycles %0d", cycle);
    $display("counts: accepted %0d, frames %0d, expired %0d, returned %0d, orphans %0d, collided %0d",
             expected_count(CNT_ACCEPTED), expected_count(CNT_FRAMES), expected_count(CNT_EXPIRED),
             expected_count(CNT_RETURNED), expected_count(CNT_ORPHANS), expected_count(CNT_COLLIDED));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // the guard's cost to the merge, counted by the reference model
  typedef struct {
    longint fires;
    longint stop_cycles;
    longint hold_cycles;
  } guard_count_t;

  function automatic guard_count_t guard_count();
    guard_count_t count;
    count.fires = model.guard_fires;
    count.stop_cycles = model.guard_stop_cycles;
    count.hold_cycles = model.guard_hold_cycles;
    return count;
  endfunction

  function automatic void print_guard_count(string prefix, guard_count_t first, guard_count_t last);
    $display("FIGURE %sguard_fires %0d", prefix, last.fires - first.fires);
    $display("FIGURE %sguard_stop_cycles %0d", prefix, last.stop_cycles - first.stop_cycles);
    $display("FIGURE %sguard_hold_cycles %0d", prefix, last.hold_cycles - first.hold_cycles);
  endfunction

  // The length of each guard's stop, from the first cycle after the guard
  // fires to the cycle of its claim, and the candidate's waiting cycles when
  // it fired. The wait count saturates at 7, so the count is taken in the
  // cycle in which the guard fires, before it moves on.
  int     stop_lengths[$];
  int     stop_fired_after[$];
  int     stop_running;
  int     stop_prior_wait;

  always @(posedge clk) begin
    if (!rst_n) begin
      stop_running = 0;
    end else if (model.guard_on && !model.guard_armed) begin
      if (stop_running == 0) stop_fired_after.push_back(stop_prior_wait + 1);
      stop_running++;
    end else if (stop_running > 0) begin
      stop_lengths.push_back(stop_running);
      stop_running = 0;
    end
    stop_prior_wait = model.wait_count;
  end

  // frame mix: 4 to 8 buffers a frame, uniform (6 on average), fragments
  // of one frame back-to-back on every port
  task automatic test_workload();
    longint start_cycle;
    longint start_count;
    guard_count_t start_guard;
    $display("frame mix: 4 to 8 buffers a frame, uniform, back-to-back fragments on all four ports");
    begin_ticks(3, 1000);
    traffic_stop = 0;
    for (int q = 0; q < PORTS; q++)
      fork
        automatic int port = q;
        begin
          int next_context;
          next_context = 0;
          running++;
          while (!traffic_stop) begin
            send_frame(port, next_context, 4 + $urandom_range(4));
            next_context = (next_context + 1) % CONTEXTS;
            wait_port(port, 12);
          end
          running--;
        end
      join_none
    wait_cycles(200);
    start_cycle = cycle;
    start_count = frags_counted;
    start_guard = guard_count();
    wait_cycles(4000);
    $display("FIGURE frags_per_cycle %0.4f", real'(frags_counted - start_count) / real'(cycle - start_cycle));
    print_guard_count("", start_guard, guard_count());
    traffic_stop = 1;
    while (running > 0) @(posedge clk);
  endtask

  // one port at a time and no ticks, frames of 8 back-to-back fragments
  task automatic test_latency();
    lnk_latency_max = 0;
    lnk_latency_count = 0;
    for (int n = 0; n < 8; n++) begin
      send_frame(n % PORTS, 10 + n, 8);
      wait_ports();
      wait_cycles(12);
    end
    $display("FIGURE link_latency_cycles %0d", lnk_latency_max);
    if (lnk_latency_count != 8 * 7) fail($sformatf("%0d link writes measured, 56 sent", lnk_latency_count));
    if (lnk_latency_max > 7) fail($sformatf("link write %0d cycles after acceptance, limit 7", lnk_latency_max));
  endtask

  // One refile through the wheel SRAM on port 0, and then frames of ports 1
  // to 3 alone in level-0 slot 154, so that each non-empty row is read
  // after other rows have been written.
  task automatic test_slot_rows();
    begin_ticks(4, 300);
    send(0, 30, 64, 1, 0, 0);
    wait_ports();
    wait_ticks(1);
    wait_into_tick(20);
    send(0, 30, 64, 0, 1, 0);
    send(0, 30, 64, 1, 0, 0);
    wait_ports();
    wait_ticks(5);
    tick_jump = 150;
    wait_ticks(1);
    wait_into_tick(20);
    for (int q = 1; q < PORTS; q++) send(q, 40, 64, 1, 0, 0);
    wait_ports();
  endtask

  // random flags, gaps and back-pressure on a few contexts of each port
  task automatic random_port(int port, int count, int contexts, int first_context = 0);
    bit open[CONTEXTS];
    int my_epoch;
    my_epoch = epoch;
    running++;
    foreach (open[k]) open[k] = 0;
    for (int n = 0; n < count && my_epoch == epoch; n++) begin
      int k;
      int gap;
      bit first;
      bit last;
      bit error;
      k = first_context + $urandom_range(contexts - 1);
      gap = ($urandom_range(3) == 0) ? $urandom_range(6) : 0;
      error = $urandom_range(99) < 3;
      if (!open[k]) begin
        first = $urandom_range(99) >= 4;
        last = $urandom_range(99) < (first ? 20 : 50);
      end else begin
        first = $urandom_range(99) < 5;
        last = $urandom_range(99) < 25;
      end
      if ($urandom_range(99) < 2)
        send(port, k, $urandom_range(16383), first, last, error, gap, bank_of_port(port) ^ (1 + $urandom_range(6)));
      else
        send(port, k, $urandom_range(16383), first, last, error, gap);
      open[k] = first ? !last : open[k] && !last;
      if (open[k] && $urandom_range(99) < 3) open[k] = 0;
      wait_port(port, 6);
    end
    running--;
  endtask

  // back-pressure only from 500 cycles into a tick to 150 cycles before the
  // next, so that each walk ends and the queues drain before the next tick
  // and every deadline follows from the tick of acceptance
  task automatic random_stalls();
    int levels[4] = '{0, 30, 60, 90};
    running++;
    while (!stalls_stop) begin
      set_stalls(0, 0, 0);
      while (!stalls_stop && cycle < tick_cycle[$] + 500) @(posedge clk);
      while (!stalls_stop && cycle + 150 < next_tick_at) begin
        set_stalls(levels[$urandom_range(3)], levels[$urandom_range(3)], levels[$urandom_range(3)]);
        wait_cycles(100 + $urandom_range(100));
      end
      set_stalls(0, 0, 0);
      while (!stalls_stop && cycle + 150 >= next_tick_at) @(posedge clk);
    end
    running--;
  endtask

  task automatic test_random();
    begin_ticks(2, 1200);
    stalls_stop = 0;
    fork
      random_stalls();
    join_none
    fork
      random_port(0, 1200, 8);
      random_port(1, 1200, 24);
      random_port(2, 1200, 64, 100);
      random_port(3, 1200, 256);
      begin
        for (int n = 0; n < 20; n++) begin
          wait_cycles(200 + $urandom_range(200));
          reg_expect(REG_TIMEOUT, 32'd2, "TIMEOUT");
          expect_status_ready();
          reg_expect(8'h0C + 8'($urandom_range(200)), 32'd0, "an unmapped register", 1);
        end
      end
    join
    stalls_stop = 1;
    while (running > 0) @(posedge clk);

    // every output queue filled with one- and two-buffer frames while the
    // request ports are held, then the frame and splice ports released ahead
    // of the link port, so that queued descriptors wait on their link writes
    wait_ticks(1);
    wait_into_tick(300);
    set_stalls(100, 100, 100);
    for (int n = 0; n < 12; n++)
      for (int q = 0; q < PORTS; q++) send_frame(q, 200 + n, 1 + (n + q) % 2);
    wait_cycles(150);
    set_stalls(100, 0, 0);
    wait_cycles(60);
    set_stalls(0, 0, 0);
    wait_ports();

    // frame descriptors queued behind link writes that are still pending
    // when the frame port opens, so that entries move down with waits left
    wait_ticks(1);
    wait_into_tick(300);
    set_stalls(80, 0, 100);
    for (int n = 0; n < 12; n++)
      for (int q = 0; q < PORTS; q++) send_frame(q, 212 + n, 1 + ((n + q) % 4 == 3));
    wait_cycles(40);
    set_stalls(80, 0, 0);
    wait_cycles(100);
    set_stalls(0, 0, 0);
    wait_ports();
    wait_ticks(3);
    test_slot_rows();
  endtask

  // contexts reopened within the timeout, in the same tick and the next one,
  // and a frame that loses its last fragment
  task automatic test_reopen();
    int t;
    begin_ticks(8, 300);
    t = tick_now;
    for (int q = 0; q < PORTS; q++) begin
      send(q, 9, 100, 1, 0, 0);
      send(q, 5, 100, 1, 0, 0);
      send(q, 7, 100, 1, 0, 0);
      send(q, 12, 100, 1, 0, 0);
      send(q, 20, 100, 1, 0, 0);
      send(q, 20, 100, 0, 0, 0);
      send(q, 5, 100, 0, 1, 0);
      send(q, 5, 100, 1, 0, 0);
      send(q, 5, 100, 0, 0, 0);
      send(q, 12, 100, 0, 1, 0);
      send(q, 20, 100, 0, 0, 0);
    end
    wait_ports();
    wait_ticks(1);
    wait_into_tick(20);
    for (int q = 0; q < PORTS; q++) begin
      send(q, 12, 100, 1, 0, 0);
      send(q, 40, 100, 1, 0, 0);
      send(q, 41, 100, 1, 0, 0);
      send(q, 41, 100, 0, 0, 0);
    end
    wait_ports();
    if (tick_now != t + 1) fail("reopen traffic spilled over a tick");

    // 128 contexts filed in one slot and reopened in the four ticks after,
    // so that the walk of that slot refiles them all through the push queue
    tick_period = 600;
    wait_ticks(1);
    wait_into_tick(20);
    for (int q = 0; q < PORTS; q++)
      for (int k = 100; k < 132; k++) send_frame(q, k, 2);
    wait_ports();
    for (int r = 0; r < 4; r++) begin
      wait_ticks(1);
      wait_into_tick(20);
      for (int q = 0; q < PORTS; q++)
        for (int k = 100 + 8 * r; k < 108 + 8 * r; k++) send(q, k, 64, 1, 0, 0);
      wait_ports();
    end

    // frames reopened in the next tick under a timeout of 300, so that the
    // walk of their level-0 slot refiles them into the held level-1 slot,
    // then closed once that walk is over
    for (int round = 0; round < 2; round++) begin
      wait_ticks(1);
      wait_into_tick(20);
      for (int q = 0; q < PORTS; q++)
        for (int k = 200; k < 208; k++) send(q, k, 64, 1, 0, 0);
      wait_ports();
      if (round == 0) write_timeout(300);
    end
    wait_ticks(7);
    wait_into_tick(300);
    for (int q = 0; q < PORTS; q++)
      for (int k = 200; k < 208; k++) send(q, k, 64, 0, 1, 0);
    wait_ports();
  endtask

  // the rest of a frame, sent once the tick has run this many cycles
  task automatic hit_at(int port, int context_number, int offset);
    wait_into_tick(offset);
    for (int i = 0; i < 4; i++) send(port, context_number, 200, 0, i == 3, 0);
  endtask

  // arrivals at the sweep's visits, one context a port in each tick, each
  // tick one cycle later than the one before, with refiling visits on ports
  // 0 and 1 and expiring visits on ports 2 and 3
  task automatic test_collide_refile();
    begin_ticks(4, 300);
    while (tick_now < 22) begin
      int t;
      t = tick_now;
      if (t >= 6)
        for (int q = 0; q < PORTS; q++) hit_at(q, 20 + t, t - 6 + q);
      if (t + 4 >= 6 && t + 4 <= 21) begin
        wait_into_tick(80);
        for (int q = 0; q < 2; q++) send_frame(q, 20 + t + 4, 2);
      end
      wait_into_tick(160);
      for (int q = 0; q < PORTS; q++) begin
        int due;
        due = (q < 2) ? t + 3 : t + 4;
        if (due >= 6 && due <= 21) begin
          send(q, 20 + due, 200, 1, 0, 0);
          send(q, 20 + due, 200, 0, 0, 0);
        end
      end
      wait_ports();
      wait_ticks(1);
    end
    wait_ports();
    $display("collisions at level-0 visits: %0d", expected_count(CNT_COLLIDED));

    // contexts filed in slot 212 under a timeout of 4 and reopened under 300,
    // so that the walk of tick 212 refiles them into level-1 slot 1 while the
    // held slot is level-1 slot 2; frames opened in ticks 209 and 210 share
    // level-1 slot 1, whose held head is reloaded at the second tick change
    tick_jump = 207;
    wait_ticks(1);
    wait_ticks(1);
    wait_into_tick(20);
    for (int k = 120; k < 128; k++)
      for (int q = 0; q < PORTS; q++) send_frame(q, k, 2);
    wait_ports();
    write_timeout(300);
    for (int round = 0; round < 2; round++) begin
      wait_ticks(1);
      wait_into_tick(50);
      for (int k = 100 + 8 * round; k < 108 + 8 * round; k++)
        for (int q = 0; q < PORTS; q++) begin
          send(q, k, 300, 1, 0, 0);
          send(q, k, 300, 0, 0, 0);
        end
      if (round == 0)
        for (int k = 120; k < 128; k++)
          for (int q = 0; q < PORTS; q++) send(q, k, 300, 1, 0, 0);
      wait_ports();
    end
    while (tick_now < 213) @(posedge clk);

    // the cascade of tick 256 meets the rest of the frames opened in ticks 209
    // and 210, and the refiled contexts expire at their deadline in tick 509
    tick_jump = 255;
    wait_ticks(1);
    tick_period = 800;
    wait_ticks(1);
    for (int k = 100; k < 116; k++)
      for (int q = 0; q < PORTS; q++)
        for (int i = 0; i < 4; i++) send(q, k, 300, 0, i == 3, 0);
    wait_ports();
    wait_ticks(1);
    tick_period = 300;
    tick_jump = 508;
    wait_ticks(2);
    $display("collisions in all: %0d", expected_count(CNT_COLLIDED));

    // the arrivals above win their collisions under the revised policy
    reg_expect(REG_STATUS, revised ? 32'd3 : 32'd1, "STATUS after the collisions");
    reg_write(REG_STATUS, 32'd2);
    reg_expect(REG_STATUS, 32'd1, "STATUS after clearing sweep_yield");
  endtask

  // cascade and walk refiling into the held slot under a timeout of 1, and a
  // timeout written in mid-tick
  task automatic test_timeout_one();
    begin_ticks(256, 300);
    for (int k = 50; k < 54; k++)
      for (int q = 0; q < PORTS; q++) send(q, k, 64, 1, 0, 0);
    wait_ports();
    tick_jump = 255;
    wait_ticks(1);
    wait_into_tick(20);
    reg_write(REG_TIMEOUT, 32'd0);
    reg_expect(REG_TIMEOUT, 32'd1, "TIMEOUT after a write of 0");
    tick_period = 1600;
    wait_ticks(1);
    wait_into_tick(10);
    for (int k = 60; k < 64; k++)
      for (int q = 0; q < PORTS; q++) send(q, k, 64, 1, 0, 0);
    wait_ticks(1);

    wait_into_tick(20);
    send_frame(0, 99, 2);
    for (int k = 100; k < 130; k++) send_frame(0, k, 2);
    wait_ports();
    wait_ticks(1);
    wait_into_tick(20);
    send(0, 99, 64, 1, 0, 0);
    for (int k = 140; k < 144; k++)
      for (int q = 0; q < PORTS; q++) send(q, k, 64, 1, 0, 0);
    wait_ports();
    wait_ticks(1);

    wait_into_tick(600);
    write_timeout(3);
    wait_into_tick(700);
    for (int q = 0; q < PORTS; q++) send(q, 150, 64, 1, 0, 0);
    wait_ticks(1);
    wait_into_tick(20);
    for (int q = 0; q < PORTS; q++) send(q, 160, 64, 1, 0, 0);
    wait_ports();
  endtask

  // a full level-0 slot on all four ports, then one port at its full rate
  // on other contexts while its own expire
  task automatic test_sweep_rate();
    int t;
    longint earlier;
    begin_ticks(2, 1400);
    t = tick_now;
    for (int k = 0; k < CONTEXTS; k++)
      for (int q = 0; q < PORTS; q++) send(q, k, 64, 1, 0, 0);
    wait_ports();
    if (tick_now != t) fail("the full slot spilled over a tick");
    while (tick_now < t + 2) @(posedge clk);
    earlier = reclaims;
    wait_ticks(1);
    if (reclaims - earlier != PORTS * CONTEXTS)
      fail($sformatf("%0d of 1024 frames expired in their tick", reclaims - earlier));
    $display("FIGURE reclaims_per_cycle %0.4f", real'(reclaims - earlier) /
             real'(reclaim_last_at - tick_cycle[t + 2]));

    wait_into_tick(20);
    t = tick_now;
    for (int k = 0; k < 128; k++)
      for (int q = 0; q < PORTS; q++) send(q, k, 64, 1, 0, 0);
    wait_ports();
    while (tick_now < t + 2) @(posedge clk);
    for (int k = 128; k < 160; k++) send_frame(0, k, 16);
    wait_ports();

    // a slot expiring into a back-pressured splice queue
    wait_ticks(1);
    wait_into_tick(20);
    t = tick_now;
    for (int k = 0; k < 64; k++)
      for (int q = 0; q < PORTS; q++) send(q, k, 64, 1, 0, 0);
    wait_ports();
    while (tick_now < t + 2) @(posedge clk);
    set_stalls(0, 60, 0);
    wait_cycles(900);
    set_stalls(0, 0, 0);
  endtask

  // one port at its full rate with one-buffer frames on other contexts while
  // the sweep walks a long list of that port, so that its write-backs wait,
  // the lock table fills and the starvation guard holds the port out
  task automatic test_starve();
    int t;
    begin_ticks(3, 1500);
    for (int round = 0; round < 2; round++) begin
      t = tick_now;
      for (int k = 0; k < 128; k++) send(0, k, 64, 1, 0, 0);
      for (int q = 1; q < PORTS; q++)
        for (int k = 0; k < 16; k++) send(q, k, 64, 1, 0, 0);
      wait_ports();
      while (tick_now < t + 3) @(posedge clk);

      // the second round opens frames that stay open, so that the entries
      // held up carry wheel links
      if (round == 0)
        for (int n = 0; n < 600; n++) send(0, 128 + n % 128, 64, 1, 1, 0);
      else
        for (int k = 128; k < 256; k++) send(0, k, 64, 1, 0, 0);
      fork
        trickle(1);
        trickle(2);
        trickle(3);
      join_none
      wait_ports();
      wait_ticks(1);
      wait_into_tick(20);
    end
  endtask

  // one-buffer frames on another port while port 0 fills the lock table,
  // so that some take entries just above the blocked ones of port 0
  task automatic trickle(int port);
    for (int n = 0; n < 60; n++) send(port, 200 + n % 16, 64, 1, 1, 0, 6 + 3 * port);
  endtask

  // A guard that fires in the cycle in which the armed guard's entry is
  // released, counted from the reference model, since the bench does not
  // look inside the slice. It counts as held out when a descriptor waits on
  // the new guard's port in the next cycle, which the merge would pick had
  // the release cleared the guard.
  localparam int TAKEOVER_CONTEXTS = 48;
  localparam int TAKEOVER_PAIRED = 16;

  bit     takeover_watch;
  bit     takeover_stop;
  bit     takeover_due;
  int     takeover_entry;
  int     takeovers;
  int     takeovers_held_out;

  always @(posedge clk) begin
    if (takeover_watch && rst_n) begin
      if (takeover_due && model.guard_on && !model.guard_armed && !model.ent_valid[takeover_entry]) begin
        takeovers++;
        if (model.in_count[model.guard_port] != 0) takeovers_held_out++;
      end
      takeover_due = model.guard_on && model.guard_armed && model.wb_valid && model.wb_entry == model.guard_entry
                     && model.cand_valid;
      takeover_entry = model.guard_entry;
    end
  end

  // descriptors of another bank, removed by the merge without a claim
  task automatic wrong_bank_feed(int port);
    running++;
    while (!takeover_stop) begin
      send(port, 0, 64, 1, 1, 0, 0, bank_of_port(port) ^ 1);
      wait_port(port, 1);
    end
    running--;
  endtask

  // contexts refiled by the walk of the takeover case
  function automatic bit takeover_refiles(int k, int q);
    if (k >= TAKEOVER_PAIRED) return ((TAKEOVER_CONTEXTS - 1 - k) % 3 == 2) ? (q == 1 || q == 3) : (q == 0 || q == 1);
    return k % 2 == 1 || q == 0 || q == 3;
  endfunction

  // Every context of the four ports opens a frame in one tick, and some open
  // again in the next. The walk two ticks on expires the others and refiles
  // these through the wheel SRAM, four ports a context. The wheel unit takes
  // three cycles a push, so the first port-0 candidate of each group waits
  // for room in the push queue and fires a guard. Its refile's entry waits
  // for its wheel link, and the watch needs its release in the firing cycle
  // of the next port-0 candidate. The walk has two parts, one for each wait
  // that the guard can be built with.
  //
  // Contexts 47 to 16 come in groups of three with six refiles (ports 0 and
  // 1 twice, then ports 1 and 3). A port-0 candidate waits 5 cycles, the next
  // one is loaded 13 cycles after its claim, and the entry is written back
  // 16 cycles after the claim, in the fourth waiting cycle of the next one.
  // Contexts 15 to 0 come in pairs, the odd context refiled on every port
  // and the even one on ports 0 and 3. A port-0 candidate waits 10 cycles,
  // the next one is loaded 8 cycles after its claim, and the entry is
  // written back 15 cycles after the claim, in the eighth waiting cycle.
  // Each part leaves the other guard's firing cycle clear of a release.
  // Port 0 sends descriptors of another bank through the walk, so that a
  // cleared guard shows as an early pick of port 0.
  task automatic test_guard_takeover();
    int t;
    takeovers = 0;
    takeovers_held_out = 0;
    takeover_due = 0;
    begin_ticks(2, 1000);
    t = tick_now;
    for (int k = 0; k < TAKEOVER_CONTEXTS; k++)
      for (int q = 0; q < PORTS; q++) send(q, k, 64, 1, 0, 0);
    wait_ports();
    wait_ticks(1);
    wait_into_tick(20);
    for (int k = 0; k < TAKEOVER_CONTEXTS; k++)
      for (int q = 0; q < PORTS; q++)
        if (takeover_refiles(k, q)) send(q, k, 64, 1, 0, 0);
    wait_ports();

    // the walk
    takeover_stop = 0;
    fork
      wrong_bank_feed(0);
    join_none
    while (tick_now < t + 2) @(posedge clk);
    takeover_watch = 1;
    wait_ticks(1);
    takeover_watch = 0;
    takeover_stop = 1;
    while (running > 0) @(posedge clk);

    $display("guard takeovers at a release: %0d, %0d with a descriptor held out", takeovers, takeovers_held_out);
    if (takeovers_held_out == 0) fail("no guard fired in the cycle of the armed entry's release with a descriptor held out");
  endtask

  // lists headed by context 0, ending in it, and context 0 alone through
  // empty slots, with deadlines across the wrap of the tick number
  task automatic test_context0();
    begin_ticks(6, 300);
    tick_jump = 16378;
    wait_ticks(1);
    wait_into_tick(20);
    for (int q = 0; q < PORTS; q++) send(q, 0, 64, 1, 0, 0);
    wait_ports();
    wait_ticks(7);
    wait_into_tick(20);
    for (int q = 0; q < PORTS; q++) begin
      send(q, 3, 64, 1, 0, 0);
      send(q, 0, 64, 1, 1, 0);
      send(q, 0, 64, 1, 0, 0);
      send(q, 1, 64, 1, 0, 0);
      send(q, 2, 64, 1, 0, 0);
    end
    wait_ports();
    wait_ticks(7);
    wait_into_tick(20);
    for (int q = 0; q < PORTS; q++) begin
      send(q, 1, 64, 1, 0, 0);
      send(q, 0, 64, 1, 0, 0);
    end
    wait_ports();
    while (!all_settled()) @(posedge clk);

    // frames in each of 256 ticks, on a set of ports that changes from tick to
    // tick, so that every level-0 list is filed and walked and slots that
    // differ in any one bit are live together
    write_timeout(136);
    tick_period = 40;
    wait_ticks(1);
    for (int n = 0; n < CONTEXTS; n++) begin
      wait_into_tick(12);
      for (int q = 0; q < PORTS; q++)
        if ((n % 15 + 1) & (1 << q)) send(q, n, 64, 1, 0, 0);
      wait_ticks(1);
    end
  endtask

  // timeout lowered while contexts are still filed under the old one
  task automatic test_lowered_timeout();
    begin_ticks(6, 300);
    for (int q = 0; q < PORTS; q++) begin
      for (int k = 1; k <= 8; k++) send_frame(q, k, 2);
      send(q, 9, 64, 1, 0, 0);
      send(q, 10, 64, 1, 0, 0);
    end
    wait_ports();
    write_timeout(2);
    tick_period = 1600;
    wait_ticks(1);
    wait_into_tick(20);
    for (int q = 0; q < PORTS; q++) begin
      for (int k = 1; k <= 8; k++) send(q, k, 64, 1, 0, 0);
      for (int k = 20; k < 24; k++) send(q, k, 64, 1, 0, 0);
    end
    wait_ports();

    // frames opened in tick 5 under the new timeout are filed in slot 7,
    // which holds the lists filed in tick 1 under the old one
    wait_ticks(3);
    wait_into_tick(20);
    for (int q = 0; q < PORTS; q++) begin
      send(q, 30, 64, 1, 0, 0);
      send(q, 11, 64, 1, 0, 0);
    end
    wait_ports();
  endtask

  task automatic core_traffic();
    begin_ticks(3, 1200);
    stalls_stop = 0;
    fork
      random_stalls();
    join_none
    for (int q = 0; q < PORTS; q++)
      fork
        automatic int port = q;
        random_port(port, 400, 16);
      join_none
  endtask

  // core resets in mid-traffic and with requests in the result stage, then a
  // fragment on every port and register requests around the end of
  // initialization
  task automatic test_core_reset();
    int ids[4];
    logic [31:0] data;
    bit error;

    core_traffic();
    wait_cycles(900 + $urandom_range(200));
    stalls_stop = 1;
    set_stalls(90, 90, 90);
    wait_cycles(30);
    core_reset(3);
    set_stalls(0, 0, 0);
    while (running > 0) @(posedge clk);
    wait_init();

    // alone in the pipeline, an orphan, then a first fragment that aborts
    // one frame and closes another, each with the reset sampled at the edge
    // that ends its cycle 5
    for (int n = 0; n < 2; n++) begin
      begin_ticks(3, 300);
      send(1 + n, 9, 64, 1, n == 0, 0);
      send(1 + n, 10, 64, 0, 0, 0);
      wait_ports();
      wait_cycles(30);
      send(1 + n, 9, 64, n == 1, 1, 0);
      wait_ports();
      while (cycle < frags[frags.size() - 1].cycle + 3) @(posedge clk);
      core_reset(3);
      if (n == 0) wait_init();
    end

    for (int q = 0; q < PORTS; q++) send(q, 5 + q, 64, 1, 1, 0);
    wait_cycles(40);
    reg_expect(REG_STATUS, 32'd0, "STATUS in initialization", 1);
    while (cycle + 1 < init_end - 3) @(posedge clk);
    for (int i = 0; i < 4; i++) ids[i] = reg_issue(0, REG_STATUS, 0);
    for (int i = 0; i < 4; i++) begin
      reg_wait(ids[i], data, error);
      if (error != (i < 2)) fail($sformatf("STATUS read %0d cycles before the end of initialization: error %0d",
                                           3 - i, error));
      if (!error && data != 1) fail($sformatf("STATUS reads %0h at the end of initialization", data));
    end
    wait_ports();
    foreach (frags[i])
      if (frags[i].cycle != init_end + 1)
        fail($sformatf("fragment of port %0d accepted in cycle %0d, initialization ended in %0d", frags[i].port,
                       frags[i].cycle, init_end + 1));
    reg_expect(REG_TIMEOUT, 32'd16383, "TIMEOUT after reset");
    begin_ticks(3, 300);
    for (int q = 0; q < PORTS; q++) begin
      send_frame(q, 20, 3);
      send(q, 21, 64, 1, 0, 0);
    end
    wait_ports();
    short_resets();
  endtask

  // resets of one cycle, each sampled while an orphan is in a later stage
  // of the fragment pipeline than the one before
  task automatic short_resets();
    wait_cycles(40);
    for (int offset = 1; offset <= 5; offset++) begin
      send(2, 11, 64, 0, 0, 0);
      wait_ports();
      while (cycle < frags[frags.size() - 1].cycle + offset) @(posedge clk);
      core_reset(0);
      wait_init();
    end
  endtask

  // register map edges, and frames of 1,023 buffers from a framer that
  // sends each buffer of its bank twice
  task automatic test_limits();
    int ids[8];
    logic [31:0] data;
    bit error;
    int bank;
    logic [11:0] base;
    int bytes;

    reg_expect(8'h02, 0, "register 02", 1);
    reg_expect(8'h03, 0, "register 03", 1);
    reg_expect(8'h0C, 0, "register 0C", 1);
    reg_expect(8'hFF, 0, "register FF", 1);
    reg_write(8'h02, 32'h1234, 1);
    for (int n = 0; n < COUNTERS; n++) reg_write(REG_ACCEPTED + 8'(n), 32'hFFFF_FFFF);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'd1, "STATUS after writing ones");
    reg_write(REG_TIMEOUT, 32'hFFFF_C005);
    reg_expect(REG_TIMEOUT, 32'd5, "TIMEOUT after writing FFFFC005");
    reg_write(REG_TIMEOUT, 32'd20000);
    reg_expect(REG_TIMEOUT, 32'd3616, "TIMEOUT after writing 20000");
    for (int i = 0; i < 8; i++) ids[i] = reg_issue(0, i < 4 ? REG_TIMEOUT : 8'h0D, 0);
    for (int i = 0; i < 8; i++) begin
      reg_wait(ids[i], data, error);
      if (error != (i >= 4) || data != (i < 4 ? 32'd3616 : 32'd0))
        fail($sformatf("back-to-back read %0d: error %0d data %0d", i, error, data));
    end
    for (int n = 0; n < COUNTERS; n++) reg_expect(REG_ACCEPTED + 8'(n), 32'd0, "a counter after a write");

    begin_ticks(3, 1200);

    // frame handling outside the random mix
    send_frame(0, 1, 3);
    send(0, 1, 100, 1, 1, 1);
    send_frame(0, 2, 3);
    send(0, 2, 100, 1, 1, 0);
    send_frame(0, 3, 2);
    send(0, 3, 100, 1, 0, 0);
    send(0, 3, 100, 0, 0, 1);
    send(0, 3, 100, 0, 1, 0);
    send(0, 4, 100, 1, 1, 1);
    send(0, 5, 100, 0, 0, 0);
    send(0, 6, 100, 1, 0, 0, 0, bank_of_port(0) ^ 1);
    send(0, 6, 100, 1, 0, 1);
    send(0, 6, 100, 0, 1, 0);
    wait_ports();

    bank = bank_of_port(3);
    base = 12'(512 * bank);
    loose_bank = bank;
    bytes = 0;
    for (int i = 0; i < MAX_BUFFERS; i++) begin
      queue_frag(3, 7, base + 12'(i % 512), 100, i == 0, i == MAX_BUFFERS - 1, 0, 0);
      bytes += 100;
      if (i > 0) expect_loose(OUT_LNK, lnk_word(base + 12'((i - 1) % 512), base + 12'(i % 512)), CNT_NONE);
      wait_port(3, 8);
    end
    expect_loose(OUT_FDESC, fdesc_word(base, base + 12'((MAX_BUFFERS - 1) % 512), bytes, MAX_BUFFERS,
                                       4 * slice_id + 3, 7), CNT_FRAMES);
    wait_ports();

    for (int i = 0; i < MAX_BUFFERS + 2; i++) begin
      queue_frag(3, 8, base + 12'(i % 512), 100, i == 0, i == MAX_BUFFERS + 1, 0, 0);
      if (i > 0 && i < MAX_BUFFERS)
        expect_loose(OUT_LNK, lnk_word(base + 12'((i - 1) % 512), base + 12'(i % 512)), CNT_NONE);
      else if (i >= MAX_BUFFERS)
        expect_loose(OUT_RCL, rcl_word(base + 12'(i % 512), base + 12'(i % 512), 1), CNT_TOO_LONG);
      wait_port(3, 8);
    end
    queue_frag(3, 8, base + 12'd100, 100, 1, 1, 1, 0);
    expect_loose(OUT_RCL, rcl_word(base, base + 12'((MAX_BUFFERS - 1) % 512), MAX_BUFFERS), CNT_RETURNED);
    expect_loose(OUT_RCL, rcl_word(base + 12'd100, base + 12'd100, 1), CNT_EXPIRED);
    wait_ports();
  endtask

  // claims and collisions as the reference model makes them, each by the
  // edge that ends its claim cycle
  longint sweep_claimed_at[PORTS*CONTEXTS];
  longint arrival_claimed_at[BUFFERS];
  int     collisions_seen;
  int     scan_collisions;
  longint last_collision_at;

  typedef struct {
    int          kind;
    logic [63:0] data;
    int          tick;
  } taken_t;

  taken_t taken_log[$];

  // pushes of the wheel unit into the held slot, and arrivals in cycle 4,
  // each by the edge that ends its cycle
  longint held_push_at;
  longint status_access_at[$];
  longint update_at[BUFFERS];
  bit     model_held_level;
  logic [7:0] model_held_slot;

  always @(posedge clk) begin
    if (model.ss3_valid) sweep_claimed_at[model.ss3_key] = cycle;
    if (model.s3_valid) arrival_claimed_at[model.s3_desc.buffer] = cycle;
    model_held_level = model.timeout_now >= 14'd256;
    model_held_slot = model_held_level ? {2'b00, model.filing[13:8]} : model.filing[7:0];
    if (model.wu_state == 2'd0 && model.pq_count != 0 && model.pq_level[0] == model_held_level &&
        model.pq_slot[0] == model_held_slot)
      held_push_at = cycle + 1;
    if (model.s4_valid && !model.s4_discard) update_at[model.s4_desc.buffer] = cycle + 1;
    if (model.req_valid && model.req_addr == REG_STATUS) status_access_at.push_back(cycle + 1);
    if (model.s5_rcl_valid) model_swept[model.s5_rcl] = 0;
    if (model.ss5_rcl_valid) model_swept[model.ss5_rcl] = 1;
    if (model.collided) begin
      collisions_seen++;
      last_collision_at = cycle;
      if (model.ss3_scan) scan_collisions++;
    end
    if (rst_n && checking) begin
      if (rcl_valid && rcl_ready) taken_log.push_back('{OUT_RCL, 64'(rcl_data), tick_now});
      if (fdesc_valid && fdesc_ready) taken_log.push_back('{OUT_FDESC, fdesc_data, tick_now});
    end
  end

  // tick in which a request was taken, or -1
  function automatic int taken_tick(int kind, logic [63:0] data);
    foreach (taken_log[i])
      if (taken_log[i].kind == kind && taken_log[i].data == data) return taken_log[i].tick;
    return -1;
  endfunction

  function automatic int taken_total(int kind, logic [63:0] data);
    int total;
    total = 0;
    foreach (taken_log[i])
      if (taken_log[i].kind == kind && taken_log[i].data == data) total++;
    return total;
  endfunction

  // a named buffer of the port's bank, taken off the free pool
  task automatic send_buffer(int port, int context_number, logic [11:0] b, bit first, bit last, bit error = 0);
    int index[$];
    index = pool[b[11:9]].find_first_index(x) with (x == b);
    if (index.size() == 0) begin
      fail($sformatf("buffer %03h is not on the free pool", b));
      return;
    end
    pool[b[11:9]].delete(index[0]);
    owner[b] = OWN_FRAMER;
    queue_frag(port, context_number, b, 64, first, last, error, 0);
  endtask

  // Cycles from a tick to the sweep's claim of the first context of a walk.
  // The probe opens a frame and closes it before the walk, so that the visit
  // only unfiles the context and sends nothing.
  task automatic sweep_lead(int port, int context_number, output int lead);
    int key;
    key = port * CONTEXTS + context_number;
    wait_into_tick(20);
    send(port, context_number, 64, 1, 0, 0);
    send(port, context_number, 64, 0, 1, 0);
    wait_ports();
    wait_ticks(1);
    sweep_claimed_at[key] = 0;
    while (sweep_claimed_at[key] == 0 && cycle < tick_cycle[$] + 200) @(posedge clk);
    lead = int'(sweep_claimed_at[key] - tick_cycle[$]);
    if (sweep_claimed_at[key] == 0) fail("the probe's context was not visited");
  endtask

  // a fragment sent so that its claim cycle ends at the edge given
  task automatic claim_at(int port, int context_number, logic [11:0] b, bit first, bit last, longint claim_edge,
                          bit error = 0);
    if (cycle + 4 > claim_edge) fail($sformatf("claim for edge %0d set up too late, in cycle %0d", claim_edge, cycle));
    while (cycle + 4 < claim_edge) @(posedge clk);
    send_buffer(port, context_number, b, first, last, error);
  endtask

  task automatic expect_claim(logic [11:0] b, longint claim_edge);
    while (cycle < claim_edge + 2) @(posedge clk);
    if (arrival_claimed_at[b] != claim_edge)
      fail($sformatf("fragment %03h claimed at edge %0d, the case needs %0d", b, arrival_claimed_at[b], claim_edge));
  endtask

  task automatic expect_taken(int kind, logic [63:0] data, int tick, string what);
    int seen;
    seen = taken_tick(kind, data);
    if (seen != tick) fail($sformatf("%s taken in tick %0d, expected in tick %0d", what, seen, tick));
    if (taken_total(kind, data) > 1) fail($sformatf("%s taken %0d times", what, taken_total(kind, data)));
  endtask

  task automatic clear_yield();
    reg_write(REG_STATUS, 32'd2);
  endtask

  // The frame of context 3 meets the sweep with its middle fragment. Under
  // the base policy the fragment is discarded and the frame expires at once.
  // Under the revised one the fragment is applied and the frame expires one
  // tick later.
  task automatic test_yielded_frame_expiry();
    int lead;
    int t;
    int expired;
    int collided;
    longint meet;
    logic [31:0] data;
    bit error;
    begin_ticks(1, 300);
    sweep_lead(0, 20, lead);
    $display("sweep claims %0d cycles after the tick", lead);
    wait_ticks(1);
    wait_into_tick(20);
    t = tick_now;
    send_buffer(0, 3, 12'h010, 1, 0);
    wait_ports();
    reg_access(0, REG_ACCEPTED + 8'(CNT_EXPIRED), 0, data, error);
    expired = int'(data);
    wait_ticks(1);
    meet = tick_cycle[$] + lead;
    collided = collisions_seen;
    claim_at(0, 3, 12'h011, 0, 0, meet);
    expect_claim(12'h011, meet);
    if (collisions_seen != collided + 1 || last_collision_at != meet) fail("the claims did not meet");
    wait_into_tick(200);
    reg_expect(REG_STATUS, revised ? 32'd3 : 32'd1, "STATUS after the collision");
    reg_expect(REG_ACCEPTED + 8'(CNT_COLLIDED), revised ? 32'd0 : 32'd1, "COLLIDED");
    wait_ticks(1);
    wait_into_tick(200);
    wait_ticks(1);
    wait_into_tick(20);
    send_buffer(0, 3, 12'h012, 1, 1);
    wait_ports();
    wait_cycles(40);
    reg_expect(REG_ACCEPTED + 8'(CNT_EXPIRED), 32'(expired + 1), "EXPIRED");
    if (revised) begin
      expect_taken(OUT_RCL, rcl_word(12'h010, 12'h011, 2), t + 2, "splice of 010 to 011");
    end else begin
      expect_taken(OUT_RCL, rcl_word(12'h011, 12'h011, 1), t + 1, "discarded 011");
      expect_taken(OUT_RCL, rcl_word(12'h010, 12'h010, 1), t + 1, "splice of 010");
    end
    expect_taken(OUT_FDESC, fdesc_word(12'h012, 12'h012, 64, 1, 4 * slice_id, 3), t + 3, "frame of 012");
  endtask

  // The same meeting with the middle fragment presented from 4 cycles before
  // to 4 cycles after the time that meets the sweep, two ticks for each
  // offset. Only offset 0 collides. The merge takes no port until 2 cycles
  // before the sweep's claim, so offsets -4 to -2 all claim there.
  task automatic test_sweep_claim_same_key();
    int lead;
    longint meet;
    logic [11:0] b;
    begin_ticks(1, 300);
    sweep_lead(0, 20, lead);
    for (int offset = -4; offset <= 4; offset++) begin
      int context_number;
      int collided;
      context_number = (offset == 0) ? 3 : 40 + offset;
      wait_ticks(1);
      wait_into_tick(20);
      if (offset == 0) send_buffer(0, 3, 12'h010, 1, 0);
      else send(0, context_number, 64, 1, 0, 0);
      wait_ports();
      wait_ticks(1);
      meet = tick_cycle[$] + lead;
      collided = collisions_seen;
      if (offset == 0) begin
        claim_at(0, 3, 12'h011, 0, 0, meet);
        b = 12'h011;
      end else begin
        b = pool[bank_of_port(0)][0];
        claim_at(0, context_number, b, 0, 0, meet + offset);
      end
      if (offset == 0) expect_claim(b, meet);
      wait_into_tick(200);
      if ((collisions_seen != collided) != (offset == 0))
        fail($sformatf("offset %0d: %0d collisions", offset, collisions_seen - collided));
      reg_expect(REG_STATUS, (revised && offset == 0) ? 32'd3 : 32'd1, $sformatf("STATUS at offset %0d", offset));
      if (revised && offset == 0) begin
        clear_yield();
        reg_expect(REG_STATUS, 32'd1, "STATUS after the clear");
      end
    end
    reg_expect(REG_ACCEPTED + 8'(CNT_COLLIDED), revised ? 32'd0 : 32'd1, "COLLIDED");
  endtask

  // A frame opened under a timeout of 1 meets the sweep at its first visit
  // with its middle fragment, one tick later. The claim edge is returned.
  task automatic meet_sweep(int port, int context_number, int lead, output longint meet, output logic [11:0] b,
                            input bit error = 0);
    wait_into_tick(20);
    send(port, context_number, 64, 1, 0, 0);
    wait_ports();
    wait_ticks(1);
    meet = tick_cycle[$] + lead;
    b = pool[bank_of_port(port)][0];
    claim_at(port, context_number, b, 0, 0, meet, error);
  endtask

  // STATUS requests around the cycle in which sweep_yield is set: a read of
  // that cycle and one of the next, or a clearing write that takes effect in
  // that cycle and a read after it.
  task automatic status_at_set(longint meet, bit clear);
    int ids[2];
    logic [31:0] data[2];
    bit error[2];
    if (reg_todo.size() != 0 || cycle + 3 > meet) fail("STATUS requests set up too late");
    while (cycle + 3 < meet) @(posedge clk);
    status_access_at.delete();
    ids[0] = reg_issue(clear, REG_STATUS, clear ? 32'd2 : 32'd0);
    ids[1] = reg_issue(0, REG_STATUS, 0);
    for (int i = 0; i < 2; i++) reg_wait(ids[i], data[i], error[i]);
    if (status_access_at.size() != 2 || status_access_at[0] != meet)
      fail($sformatf("STATUS request decoded in the cycle ending at edge %0d, the set is at %0d",
                     status_access_at.size() ? status_access_at[0] : 0, meet));
    if (!clear && data[0] != 32'd1) fail($sformatf("STATUS read in the cycle of the set reads %0h", data[0]));
    if (data[1] != (revised ? 32'd3 : 32'd1))
      fail($sformatf("STATUS after a %s in the cycle of the set reads %0h", clear ? "clear" : "read", data[1]));
  endtask

  // The next tick arrives one cycle before, in, and one cycle after the cycle
  // of the collision, while the walk still has the yielded visit to make. The
  // timeout is raised to 3 after each frame opens, so that the refile into
  // slot T + 1 goes through the wheel word. STATUS is read, and then cleared,
  // in the cycle in which the collision sets sweep_yield. The last fragment
  // carries an error, so that the yielded visit finds an errored frame due.
  task automatic test_yield_at_tick();
    int lead;
    // a tick sent before the walk has ended finds the walk's expiries still
    // to come
    overdue_slack = 1;
    begin_ticks(1, 300);
    sweep_lead(0, 20, lead);
    for (int shift = -1; shift <= 1; shift++) begin
      longint meet;
      logic [11:0] b;
      int t;
      wait_ticks(1);
      t = tick_now;
      fork
        begin
          wait_into_tick(60);
          write_timeout(3);
        end
      join_none
      meet_sweep(0, 60 + shift, lead, meet, b, shift == 1);
      next_tick_at = meet + shift;
      if (shift < 1) status_at_set(meet, shift == 0);
      expect_claim(b, meet);
      if (last_collision_at != meet) fail($sformatf("tick at %0d: the claims did not meet", shift));
      while (tick_now < t + 2) @(posedge clk);
      if (tick_cycle[$] != meet + shift) fail($sformatf("tick sent at edge %0d, not %0d", tick_cycle[$], meet + shift));
      wait_into_tick(100);
      write_timeout(1);
      reg_expect(REG_STATUS, revised ? 32'd3 : 32'd1, $sformatf("STATUS with the tick at %0d", shift));
      if (revised) begin
        clear_yield();
        expect_taken(OUT_RCL, rcl_word(frags[frags.size() - 2].buffer, b, 2), t + 2,
                     $sformatf("expiry with the tick at %0d", shift));
      end
    end
  endtask

  // Under a timeout of 1 the yielded visit refiles into slot T + 1, which is
  // the held slot, and a frame that opens on another context of the port is
  // filed into the same list in the same cycle. Round 0 measures the cycle of
  // the yielded context's claim, round 1 the cycle of the wheel unit's push,
  // and later rounds move the new frame around it until both fall in one
  // cycle. A yielded cascade visit follows.
  //
  // A guard of 4 cycles fires at every yield and holds port 0 out until the
  // yielded entry is released, which waits for the push, so a guard of port 1
  // must take over in between. Seven contexts walked ahead of the yielded one
  // were reopened with deadline T + 2, and their refiles keep the wheel unit
  // busy and delay the push. Two arrivals hold the port 1 context walked
  // after it until that candidate has waited 4 cycles. A marker on port 3 in
  // slot T - 1 starts every walk of slot T at port 0, so the order is fixed.
  task automatic test_yield_held_slot();
    int lead;
    int claim_lead;
    int push_delay;
    int tries[$] = '{0, -1, 1, -2, 2, -3, 3, -4, 4};
    bit met;
    begin_ticks(1, 300);
    sweep_lead(0, 20, lead);
    met = 0;
    push_delay = -1;
    claim_lead = -1;

    // Lowering the timeout from 3 to 1 starts a scan of every context at the
    // end of the next ticks, which takes over 1,000 cycles.
    tick_period = 1200;
    for (int round = 0; round <= tries.size() + 1 && !met; round++) begin
      int yielded;
      int holder;
      longint meet;
      logic [11:0] b;
      logic [11:0] opener;
      logic [11:0] held[2];
      yielded = 80 + 2 * round;
      holder = 130 + round;

      // marker in slot T - 1
      wait_ticks(1);
      write_timeout(2);
      wait_ticks(1);
      wait_into_tick(20);
      send(3, 200 + round, 64, 1, 0, 0);
      wait_ports();

      // frames in slot T
      wait_ticks(1);
      wait_into_tick(20);
      send(0, yielded, 64, 1, 0, 0);
      send(1, holder, 64, 1, 0, 0);
      for (int q = 0; q < 3; q++) send(q, 160 + round, 64, 1, 0, 0);
      for (int q = 0; q < PORTS; q++) send(q, 110 + round, 64, 1, 0, 0);
      wait_ports();
      write_timeout(3);

      // reopened with deadline T + 2
      wait_ticks(1);
      wait_into_tick(20);
      for (int q = 0; q < 3; q++) send(q, 160 + round, 64, 1, 0, 0);
      for (int q = 0; q < PORTS; q++) send(q, 110 + round, 64, 1, 0, 0);
      wait_ports();
      write_timeout(1);
      wait_ticks(1);

      if (round == 0) begin
        sweep_claimed_at[yielded] = 0;
        while (sweep_claimed_at[yielded] == 0 && cycle < tick_cycle[$] + 200) @(posedge clk);
        if (sweep_claimed_at[yielded] == 0) fail("the yielded context was not visited");
        claim_lead = int'(sweep_claimed_at[yielded] - tick_cycle[$]);
        $display("context %0d claimed %0d cycles after the tick", yielded, claim_lead);
        continue;
      end

      // collision, holder arrivals and new frame
      meet = tick_cycle[$] + claim_lead;
      b = pool[bank_of_port(0)][0];
      opener = pool[bank_of_port(0)][1];
      held[0] = pool[bank_of_port(1)][0];
      held[1] = pool[bank_of_port(1)][1];
      fork
        begin
          claim_at(0, yielded, b, 0, 0, meet);
          if (round > 1 && revised) claim_at(0, 81 + 2 * round, opener, 1, 0, meet + push_delay - 2 + tries[round - 2]);
        end
        begin
          claim_at(1, holder, held[0], 0, 0, meet + 3);
          claim_at(1, holder, held[1], 0, 0, meet + 6);
        end
      join
      expect_claim(b, meet);
      if (last_collision_at != meet) fail($sformatf("round %0d: the claims did not meet", round));
      wait_into_tick(150);
      if (!revised) break;
      if (round == 1) begin
        push_delay = int'(held_push_at - meet);
        $display("held push %0d cycles after the collision", push_delay);
      end else if (update_at[opener] == held_push_at) begin
        met = 1;
        $display("held push and filing in one cycle, round %0d", round);
      end else begin
        $display("round %0d: filing %0d cycles after the collision", round, int'(update_at[opener] - meet));
      end
      reg_expect(REG_STATUS, 32'd3, "STATUS after the collision");
      clear_yield();
    end

    // the last round's scans end before the shorter period starts
    wait_ticks(2);
    tick_period = 300;
    if (revised && !met) fail("no round put the held push and a filing in one cycle");
    wait_ticks(2);

    // Under a timeout raised to 300, a first fragment meets the walk's visit
    // of its context and reopens the frame with a deadline 300 ticks on. The
    // yielded visit files it into level-0 slot T + 1 all the same, and the
    // next walk into level 1. A frame opened in tick 199 lies in level-1
    // slot 1 too and is met at its cascade visit in tick 256. Both expire at
    // their deadlines.
    if (revised) begin
      longint meet;
      logic [11:0] b;
      logic [11:0] reopened;
      int far_deadline;
      int deadline;
      wait_ticks(1);
      wait_into_tick(20);
      send(0, 92, 64, 1, 0, 0);
      wait_ports();
      write_timeout(300);
      wait_ticks(1);
      far_deadline = tick_now + 300;
      meet = tick_cycle[$] + lead;
      reopened = pool[bank_of_port(0)][0];
      claim_at(0, 92, reopened, 1, 0, meet);
      expect_claim(reopened, meet);
      if (last_collision_at != meet) fail("the reopening fragment's claims did not meet");
      wait_ticks(1);

      tick_jump = 199;
      wait_ticks(1);
      wait_into_tick(20);
      deadline = tick_now + 300;
      send(0, 90, 64, 1, 0, 0);
      wait_ports();
      tick_jump = 255;
      wait_ticks(1);
      wait_ticks(1);
      if (tick_now != 256) fail($sformatf("tick %0d, the cascade needs 256", tick_now));
      meet = tick_cycle[$] + lead;
      b = pool[bank_of_port(0)][0];
      claim_at(0, 90, b, 0, 0, meet);
      expect_claim(b, meet);
      if (last_collision_at != meet) fail("the cascade visit's claims did not meet");
      wait_ticks(1);
      tick_jump = far_deadline;
      wait_ticks(1);
      wait_into_tick(100);
      expect_taken(OUT_RCL, rcl_word(reopened, reopened, 1), far_deadline, "frame reopened at its visit");
      tick_jump = deadline;
      wait_ticks(1);
      wait_into_tick(100);
      expect_taken(OUT_RCL, rcl_word(frags[frags.size() - 2].buffer, b, 2), deadline, "frame met in the cascade");
    end
  endtask

  // Collisions while the lowered-timeout scan runs. Frames opened under a
  // timeout of 6 and reopened under 2 sit in a slot later than their
  // deadline, so the scan expires them in place. In the tick where they are
  // due, one frame meets the sweep in the walk, and then middle fragments
  // chase the scan's cursor over the due frames.
  task automatic test_yield_lowered_timeout();
    int lead;
    int t;
    int scan_before;
    longint meet;
    logic [11:0] b;
    begin_ticks(1, 1600);
    sweep_lead(0, 20, lead);
    write_timeout(6);
    wait_ticks(1);
    wait_into_tick(20);
    for (int k = 1; k <= 16; k++) send(0, k, 64, 1, 0, 0);
    for (int q = 1; q < PORTS; q++)
      for (int k = 1; k <= 4; k++) send(q, k, 64, 1, 0, 0);
    wait_ports();
    write_timeout(2);
    wait_ticks(1);
    t = tick_now;
    wait_into_tick(20);
    for (int k = 1; k <= 16; k++) send(0, k, 64, 1, 0, 0);
    send(0, 30, 64, 1, 0, 0);
    wait_ports();

    // the walk of tick t + 2 has context 30 alone, and the scan follows it
    wait_ticks(2);
    meet = tick_cycle[$] + lead;
    b = pool[bank_of_port(0)][0];
    claim_at(0, 30, b, 0, 0, meet);
    expect_claim(b, meet);
    if (last_collision_at != meet) fail("the walk's claims did not meet");

    scan_before = scan_collisions;
    while (!model.ss3_scan && cycle < tick_cycle[$] + 400) @(posedge clk);
    if (!model.ss3_scan) fail("no scan in the tick after the lowering");
    // The port's next candidate is loaded 4 cycles after its cursor moves on,
    // so a fragment sent one cycle after the move meets it in the claim
    // register. Every fourth context gets its fragment a cycle late instead.
    for (int k = 1; k <= 16; k++) begin
      while (model.ss3_scan && model.list_key[0][7:0] < 8'(k)) @(posedge clk);
      wait_cycles((k % 4 == 0) ? 2 : 1);
      send(0, k, 64, 0, 0, 0);
    end
    $display("collisions in the scan: %0d", scan_collisions - scan_before);
    if (scan_collisions == scan_before) fail("no collision in the scan");
    wait_ticks(2);
    wait_into_tick(100);
    reg_expect(REG_STATUS, revised ? 32'd3 : 32'd1, "STATUS after the collisions");
  endtask

  // Core resets while the sweep waits after losing a collision and while its
  // yielded visit is in S4, with fragments on every port and a STATUS read
  // in the first cycles after initialization, then a collision on a clean
  // slice.
  task automatic test_yield_reset();
    int lead;
    longint meet;
    logic [11:0] b;
    for (int round = 0; round < 3; round++) begin
      int key;
      int t;
      begin_ticks(1, 300);

      // the first visit after a reset finds a frame due and expires it, as
      // no mark of the visit before the reset may reach it
      if (round > 0) begin
        wait_into_tick(20);
        send(0, 10, 64, 1, 0, 0);
        wait_ports();
        t = tick_now;
        wait_ticks(1);
        wait_into_tick(100);
        expect_taken(OUT_RCL, rcl_word(frags[frags.size() - 1].buffer, frags[frags.size() - 1].buffer, 1), t + 1,
                     "first expiry after the reset");
      end
      sweep_lead(0, 20, lead);
      key = 40 + round;
      wait_ticks(1);
      t = tick_now;
      meet_sweep(0, key, lead, meet, b);
      expect_claim(b, meet);
      if (last_collision_at != meet) fail($sformatf("round %0d: the claims did not meet", round));
      if (round == 2) begin
        wait_into_tick(100);
        reg_expect(REG_STATUS, revised ? 32'd3 : 32'd1, "STATUS after a reset and a collision");
        wait_ticks(2);
        if (revised) expect_taken(OUT_RCL, rcl_word(frags[frags.size() - 2].buffer, b, 2), t + 2, "expiry after the resets");
        break;
      end
      if (round == 0) begin
        while (cycle < meet + 2) @(posedge clk);
      end else begin
        while (!(model.ss3_valid && model.ss3_key == 10'(key)) && cycle < meet + 60) @(posedge clk);
        @(posedge clk);
        if (revised && !model.ss4_collided) fail("the visit in S4 is not marked as yielded");
      end
      core_reset(2);
      taken_log.delete();
      for (int q = 0; q < PORTS; q++) send(q, 5 + q, 64, 1, 1, 0);
      while (cycle + 1 < init_end - 1) @(posedge clk);
      void'(reg_issue(0, REG_STATUS, 0));
      wait_ports();
      foreach (frags[i])
        if (frags[i].cycle != init_end + 1)
          fail($sformatf("fragment of port %0d accepted in cycle %0d, initialization ended in %0d", frags[i].port,
                         frags[i].cycle, init_end + 1));
      expect_status_ready();
      reg_expect(REG_STATUS, 32'd1, "STATUS after the reset");
    end
  endtask

  // A stream of middle fragments, one every 5 cycles, follows a collision, so
  // that the sweep's retries keep meeting new fragments. Lost collisions
  // count toward the starvation guard, which must hold the port out and let
  // the visit through within the tick. Then one frame meets the sweep in
  // three ticks in a row and expires in the fourth.
  task automatic test_yield_stream();
    int lead;
    int t;
    int before_stream;
    bit guard_seen;
    longint meet;
    logic [11:0] b;
    begin_ticks(1, 300);
    sweep_lead(0, 20, lead);
    wait_ticks(1);
    t = tick_now;
    before_stream = collisions_seen;
    meet_sweep(0, 50, lead, meet, b);
    for (int n = 0; n < 10; n++) send(0, 50, 64, 0, 0, 0, 4);
    guard_seen = 0;
    while (cycle < meet + 100) begin
      if (model.guard_on) guard_seen = 1;
      @(posedge clk);
    end
    $display("collisions in the stream: %0d", collisions_seen - before_stream);
    if (revised && !guard_seen) fail("the starvation guard never held the port");
    if (sweep_claimed_at[50] < meet) fail("the yielded visit was not made in its tick");
    wait_ports();
    wait_into_tick(250);
    if (tick_now != t + 1) fail("the stream spilled over the tick");
    reg_expect(REG_STATUS, revised ? 32'd3 : 32'd1, "STATUS after the stream");
    if (revised) clear_yield();

    // the same frame met at three visits in a row, which postpones its
    // expiry by three ticks under the revised policy
    overdue_slack = 3;
    wait_ticks(1);
    t = tick_now;
    meet_sweep(0, 51, lead, meet, b);
    for (int round = 1; round < 3; round++) begin
      wait_ticks(1);
      meet = tick_cycle[$] + lead;
      b = pool[bank_of_port(0)][0];
      claim_at(0, 51, b, 0, 0, meet);
      expect_claim(b, meet);
      if (revised && last_collision_at != meet) fail($sformatf("visit %0d: the claims did not meet", round + 1));
    end
    wait_ticks(2);
    wait_into_tick(100);
    if (revised) expect_taken(OUT_RCL, rcl_word(frags[frags.size() - 4].buffer, b, 4), t + 4, "frame met three times");
  endtask

  // The walk's candidate finds its key in an entry that port 0's frame keeps
  // taking over, one fragment every other cycle, so the guard fires. The
  // fragment merged in the firing cycle takes the entry over once more, and
  // the claim issues in the sixth cycle of the stop: the fragment's claim,
  // read, update and result, the write-back in the result cycle's next
  // cycle, then the sweep's claim. The stream starts one cycle later in the
  // second round, so that the case does not rest on one phase of the port
  // against the firing cycle. The frame's deadline is the visit's tick, so
  // the visit expires it and the stream's later fragments are orphans.
  task automatic test_guard_held_key();
    int lead;
    longint meet;
    int first_stop;
    int longest;
    bit met;
    begin_ticks(1, 300);
    sweep_lead(0, 20, lead);
    met = 0;
    for (int round = 0; round < 2; round++) begin
      int key;
      key = 40 + round;
      wait_into_tick(20);
      send(0, key, 64, 1, 0, 0);
      wait_ports();
      wait_ticks(1);
      meet = tick_cycle[$] + lead;
      while (cycle < meet - 24 + round) @(posedge clk);
      first_stop = stop_lengths.size();
      for (int n = 0; n < 30; n++) send(0, key, 64, 0, 0, 0);
      send(0, key, 64, 0, 1, 0);
      wait_ports();
      wait_into_tick(250);
      if (sweep_claimed_at[key] == 0) fail($sformatf("round %0d: context %0d was not visited", round, key));
      if (stop_lengths.size() == first_stop) fail($sformatf("round %0d: no guard fired", round));
      longest = 0;
      for (int i = first_stop; i < stop_lengths.size(); i++) begin
        $display("round %0d: guard fired after %0d cycles, stop of %0d cycles", round, stop_fired_after[i],
                 stop_lengths[i]);
        if (stop_lengths[i] > longest) longest = stop_lengths[i];
      end
      if (longest > 6) fail($sformatf("round %0d: a stop of %0d cycles, limit 6", round, longest));
      if (longest == 6) met = 1;
    end
    if (!met) fail("no round had a fragment merged in the guard's firing cycle");
  endtask

  // A first fragment on a due frame is claimed one cycle before, in, and one
  // and two cycles after the sweep's claim of the expiring visit, and is
  // accepted before the frame's splice is taken. Only RETURNED and EXPIRED
  // tell an abort from an expiry then.
  task automatic test_first_meets_expiry();
    int lead;
    logic [31:0] data;
    bit error;
    begin_ticks(1, 300);
    sweep_lead(0, 20, lead);
    for (int offset = -1; offset <= 2; offset++) begin
      int context_number;
      int expired;
      int returned;
      bit swept;
      longint meet;
      longint accepted_at;
      logic [11:0] head;
      logic [11:0] b;
      context_number = 50 + offset;
      swept = offset > 0 || (offset == 0 && !revised);
      wait_ticks(1);
      wait_into_tick(20);
      head = pool[bank_of_port(0)][0];
      send(0, context_number, 64, 1, 0, 0);
      wait_ports();
      reg_access(0, REG_ACCEPTED + 8'(CNT_EXPIRED), 0, data, error);
      expired = int'(data);
      reg_access(0, REG_ACCEPTED + 8'(CNT_RETURNED), 0, data, error);
      returned = int'(data);

      wait_ticks(1);
      meet = tick_cycle[$] + lead;
      b = pool[bank_of_port(0)][0];
      claim_at(0, context_number, b, 1, 0, meet + offset);
      wait_port(0);
      accepted_at = frags[$].cycle;
      if (taken_tick(OUT_RCL, rcl_word(head, head, 1)) >= 0)
        fail($sformatf("offset %0d: the splice of %03h was taken before the fragment", offset, head));
      if (offset <= 0) expect_claim(b, meet + offset);
      if (offset == 0 && last_collision_at != meet) fail("offset 0: the claims did not meet");
      if (offset > 0) begin
        while (arrival_claimed_at[b] < accepted_at && cycle < meet + 100) @(posedge clk);
        if (sweep_claimed_at[context_number] != meet || arrival_claimed_at[b] <= meet)
          fail($sformatf("offset %0d: the sweep claimed at edge %0d and the fragment at %0d, the case needs %0d first",
                         offset, sweep_claimed_at[context_number], arrival_claimed_at[b], meet));
      end

      wait_into_tick(200);
      reg_expect(REG_ACCEPTED + 8'(CNT_EXPIRED), 32'(expired + swept), $sformatf("EXPIRED at offset %0d", offset));
      reg_expect(REG_ACCEPTED + 8'(CNT_RETURNED), 32'(returned + !swept), $sformatf("RETURNED at offset %0d", offset));
      if (revised && offset == 0) begin
        reg_expect(REG_STATUS, 32'd3, "STATUS after the collision");
        clear_yield();
      end
    end
  endtask

  // Sustained load on distinct contexts. Each port sends to each of its
  // contexts 0 to 247 once a round, so a context is met again only after
  // about 1,000 cycles and no claim takes an entry over. A context's
  // fragments alternate between a first one, which opens a frame, and a last
  // one, which closes it. Context 255 of each port holds a frame that is
  // never continued.
  localparam int ROTATION = 248;
  localparam int ABANDONED_CONTEXT = 255;
  localparam int WARM_TICK_CYCLES = 1200;
  localparam int MIN_TICK_CYCLES = 65536;
  localparam int SCAN_TICK = 4;
  localparam int CASCADE_TICK = 512;

  // sweep controller states, numbered as in the reference model
  localparam int CTL_IDLE = 0;
  localparam int CTL_FLUSH = 2;
  localparam int CTL_CASCADE = 7;
  localparam int CTL_WALK = 10;
  localparam int CTL_SCAN = 11;

  localparam int FRAMER_STAGED = 2;

  bit     distinct_stop;
  bit     frame_load;
  longint framer_short;

  // sweep work by the controller's tick, from the reference model
  int     work_tick;
  int     load_interval;
  logic [11:0] abandoned[PORTS];
  bit     load_watch;
  bit     expiry_watch;
  bit     work_busy;
  int     walk_visits[int];
  int     scan_visits[int];
  longint work_end_at[int];
  longint frags_at_end[int];
  longint frags_at_tick[int];
  longint offered_at_end[int];
  longint offered_at_tick[int];
  int     backlog_at_end[int];
  int     backlog_at_tick[int];
  guard_count_t guard_at_end[int];
  guard_count_t guard_at_tick[int];
  int     ticks_overrun;
  int     ticks_lost;
  int     lateness_max;

  // fragments offered and not yet accepted by the slice
  function automatic int framer_backlog();
    int backlog;
    backlog = 0;
    for (int q = 0; q < PORTS; q++) backlog += framer_line[q].size() + port_queue[q].size() + presenting[q];
    return backlog;
  endfunction

  always @(posedge clk) begin
    // a visit expires only a deadline equal to the controller's tick
    if (expiry_watch && rst_n && model.ss5_rcl_valid && tick_now - int'(model.tick_now) > lateness_max)
      lateness_max = tick_now - int'(model.tick_now);

    if (load_watch && rst_n) begin
      if (model.ss3_valid && model.ss3_scan) scan_visits[model.tick_now]++;
      if (model.ss3_valid && !model.ss3_scan) walk_visits[model.tick_now]++;

      if (int'(model.ctl) != CTL_IDLE) begin
        work_busy = 1;
      end else if (work_busy) begin
        work_end_at[model.tick_now] = cycle;
        frags_at_end[model.tick_now] = frags_counted;
        offered_at_end[model.tick_now] = frags_offered;
        backlog_at_end[model.tick_now] = framer_backlog();
        guard_at_end[model.tick_now] = guard_count();
        work_busy = 0;
      end

      // A tick that arrives while the one before is pending replaces it,
      // unless the controller takes the pending one at the same edge.
      if (tick_valid) begin
        if (int'(model.ctl) != CTL_IDLE || model.tick_pending) ticks_overrun++;
        if (model.tick_pending && int'(model.ctl) != CTL_FLUSH) ticks_lost++;
        frags_at_tick[tick_now] = frags_counted;
        offered_at_tick[tick_now] = frags_offered;
        backlog_at_tick[tick_now] = framer_backlog();
        guard_at_tick[tick_now] = guard_count();
      end
    end
  end

  // With +visit_report the run also breaks the sweep's work in the scan tick
  // down from the reference model. A visit's cycles run from the cycle after
  // the claim before it in the same phase to its own claim, and each cycle in
  // which its candidate made no claim is put down to the first hold below.
  localparam int PHASE_WALK = 0;
  localparam int PHASE_SCAN = 1;
  localparam int KIND_WALK = 0;
  localparam int KIND_PUSH = 1;
  localparam int KIND_WALK_WAIT = 2;
  localparam int KIND_SCAN = 3;
  localparam int KIND_SCAN_WAIT = 4;
  localparam int HOLD_CLAIM = 0;
  localparam int HOLD_CURSOR = 1;
  localparam int HOLD_ENTRY = 2;
  localparam int HOLD_GUARD = 3;
  localparam int HOLD_WRITE_BACK = 4;
  localparam int HOLD_QUEUE = 5;
  localparam int HOLD_PORT = 6;
  localparam int HOLDS = 7;
  localparam string KIND_NAME[5] = '{"walk", "walk_push", "walk_wait", "scan", "scan_wait"};
  localparam string HOLD_NAME[HOLDS] = '{"claim", "cursor", "no_entry", "guard", "write_back", "queue", "port"};

  typedef struct {
    int phase;
    bit waited;
    int held[HOLDS];
  } visit_t;

  bit     visit_report;
  int     open_phase;
  int     last_cause;
  int     last_idle;
  visit_t open_visit;
  visit_t claimed[$];
  int     kind_visits[5];
  longint kind_held[5][HOLDS];
  longint phase_cycles[2];
  longint phase_tail[2];
  longint phase_merge_idle[2];
  longint phase_idle_empty[2];
  longint phase_idle_alternate[2];
  longint phase_idle_guard[2];
  longint phase_idle_queue[2];
  longint phase_idle_blocked[2];
  longint phase_idle_other[2];
  longint phase_arrival_fail[2];
  longint phase_write_backs[2];
  longint phase_entries_held[2];
  longint phase_guard_on[2];
  longint phase_pool_empty[2];
  longint phase_guard_armed[2];
  longint phase_idle_armed[2];
  int     phase_backlog_start[2];
  int     phase_backlog_end[2];
  longint phase_offered_start[2];
  longint phase_offered_end[2];

  function automatic void clear_visit_report();
    open_phase = -1;
    last_cause = -1;
    last_idle = -1;
    open_visit = '{phase: -1, waited: 0, held: '{default: 0}};
    claimed.delete();
    foreach (kind_visits[k]) kind_visits[k] = 0;
    foreach (kind_held[k, h]) kind_held[k][h] = 0;
    for (int p = 0; p < 2; p++) begin
      phase_cycles[p] = 0;
      phase_tail[p] = 0;
      phase_merge_idle[p] = 0;
      phase_idle_empty[p] = 0;
      phase_idle_alternate[p] = 0;
      phase_idle_guard[p] = 0;
      phase_idle_queue[p] = 0;
      phase_idle_blocked[p] = 0;
      phase_idle_other[p] = 0;
      phase_arrival_fail[p] = 0;
      phase_write_backs[p] = 0;
      phase_entries_held[p] = 0;
      phase_guard_on[p] = 0;
      phase_pool_empty[p] = 0;
      phase_guard_armed[p] = 0;
      phase_idle_armed[p] = 0;
      phase_backlog_start[p] = 0;
      phase_backlog_end[p] = 0;
      phase_offered_start[p] = 0;
      phase_offered_end[p] = 0;
    end
  endfunction

  // the sweep candidate's hold in the current cycle, if it makes no claim
  function automatic int candidate_hold();
    bit held;
    if (!model.cand_valid) return HOLD_CURSOR;
    held = 0;
    for (int i = 0; i < $size(model.ent_valid); i++)
      held |= model.cand_wait[i] || (model.ent_valid[i] && model.ent_key[i] == model.cand_key);
    if (held) return HOLD_WRITE_BACK;
    if (!model.free_s_valid) return model.guard_on ? HOLD_GUARD : HOLD_ENTRY;
    if (model.queue_count[2] > 7 || model.pq_count > 4) return HOLD_QUEUE;
    return HOLD_PORT;
  endfunction

  // why the merge may take no port in the current cycle: 0 no descriptor,
  // 1 only the port in the claim register has one, 2 the guard holds out the
  // rest, 3 an output queue at its limit, 4 a claim waits for a sweep-held
  // entry, 5 another rule
  function automatic int merge_hold();
    int loaded;
    int other;
    int free;
    loaded = 0;
    other = 0;
    free = 0;
    for (int q = 0; q < PORTS; q++)
      if (model.in_count[q] != 0) begin
        loaded++;
        if (model.s2_valid && model.s2_port == q) continue;
        other++;
        if (!(model.guard_on && model.guard_port == q)) free++;
      end
    if (loaded == 0) return 0;
    if (other == 0) return 1;
    if (free == 0) return 2;
    if (model.queue_count[0] > 4 || model.queue_count[1] > 3 || model.queue_count[2] > 7) return 3;
    for (int q = 0; q < PORTS; q++)
      for (int i = 0; i < $size(model.ent_valid); i++)
        if (model.blocked[q][i]) return 4;
    return 5;
  endfunction

  always @(posedge clk) begin
    if (visit_report && load_watch && rst_n && int'(model.tick_now) == work_tick) begin
      int phase;
      int entries;

      // the cycle before: a claim closes its visit, which is sorted at S5
      if (last_cause >= 0) begin
        if (model.ss3_valid) begin
          open_visit.held[HOLD_CLAIM]++;
          claimed.push_back(open_visit);
          open_visit = '{phase: open_phase, waited: 0, held: '{default: 0}};
        end else begin
          open_visit.held[last_cause]++;
          if (last_cause != HOLD_CURSOR) open_visit.waited = 1;
        end
      end
      if (model.ss5_valid && claimed.size() > 0) begin
        visit_t v;
        int kind;
        v = claimed.pop_front();
        if (v.phase == PHASE_SCAN) kind = v.waited ? KIND_SCAN_WAIT : KIND_SCAN;
        else if (v.waited) kind = KIND_WALK_WAIT;
        else kind = model.ss5_push ? KIND_PUSH : KIND_WALK;
        kind_visits[kind]++;
        for (int h = 0; h < HOLDS; h++) kind_held[kind][h] += v.held[h];
      end

      // cycles after the last claim of a phase are its tail
      phase = (int'(model.ctl) == CTL_WALK || int'(model.ctl) == CTL_CASCADE) ? PHASE_WALK :
              int'(model.ctl) == CTL_SCAN ? PHASE_SCAN : -1;
      if (phase != open_phase) begin
        if (open_phase >= 0)
          for (int h = 0; h < HOLDS; h++) phase_tail[open_phase] += open_visit.held[h];
        open_phase = phase;
        open_visit = '{phase: phase, waited: 0, held: '{default: 0}};
      end

      // arrivals, write-backs and the guard, and the framers' backlog and
      // pools
      if (phase >= 0) begin
        int backlog;
        backlog = framer_backlog();
        for (int q = 0; q < PORTS; q++)
          if (pool[bank_of_port(q)].size() == 0) phase_pool_empty[phase]++;
        if (phase_cycles[phase] == 0) begin
          phase_backlog_start[phase] = backlog;
          phase_offered_start[phase] = frags_offered;
        end
        phase_backlog_end[phase] = backlog;
        phase_offered_end[phase] = frags_offered;
        phase_cycles[phase]++;
        if (!model.s2_valid) begin
          phase_merge_idle[phase]++;
          if (model.guard_armed) phase_idle_armed[phase]++;
          case (last_idle)
            0: phase_idle_empty[phase]++;
            1: phase_idle_alternate[phase]++;
            2: phase_idle_guard[phase]++;
            3: phase_idle_queue[phase]++;
            4: phase_idle_blocked[phase]++;
            5: phase_idle_other[phase]++;
            default: ;
          endcase
        end else if (!model.free_a_valid) begin
          phase_arrival_fail[phase]++;
        end
        if (model.wb_valid) phase_write_backs[phase]++;
        if (model.guard_on) phase_guard_on[phase]++;
        if (model.guard_on && model.guard_armed) phase_guard_armed[phase]++;
        entries = 0;
        for (int i = 0; i < $size(model.ent_valid); i++) entries += model.ent_valid[i];
        phase_entries_held[phase] += entries;
      end
      last_cause = phase >= 0 ? candidate_hold() : -1;
      last_idle = merge_hold();
    end
  end

  function automatic void print_visit_report(int interval);
    string line;
    $display("LOAD tick_cycles %0d entries %0d", interval, $size(model.ent_valid));
    $display("LOAD work_tick %0d", work_tick);
    for (int k = 0; k < 5; k++) begin
      longint total;
      total = 0;
      for (int h = 0; h < HOLDS; h++) total += kind_held[k][h];
      line = $sformatf("VISITS %s %0d cycles %0d", KIND_NAME[k], kind_visits[k], total);
      for (int h = 0; h < HOLDS; h++) line = {line, $sformatf(" %s %0d", HOLD_NAME[h], kind_held[k][h])};
      $display("%s", line);
    end
    for (int p = 0; p < 2; p++) begin
      line = $sformatf("PHASE %s cycles %0d tail %0d merge_idle %0d idle_no_descriptor %0d idle_alternate %0d",
                       p == PHASE_WALK ? "walk" : "scan", phase_cycles[p], phase_tail[p], phase_merge_idle[p],
                       phase_idle_empty[p], phase_idle_alternate[p]);
      line = {line, $sformatf(" idle_guard %0d idle_queue %0d idle_blocked %0d idle_other %0d",
                              phase_idle_guard[p], phase_idle_queue[p], phase_idle_blocked[p], phase_idle_other[p])};
      line = {line, $sformatf(" arrival_no_entry %0d", phase_arrival_fail[p])};
      line = {line, $sformatf(" write_backs %0d guard_on %0d guard_armed %0d idle_armed %0d", phase_write_backs[p],
                              phase_guard_on[p], phase_guard_armed[p], phase_idle_armed[p])};
      line = {line, $sformatf(" backlog_start %0d backlog_end %0d pool_empty %0d", phase_backlog_start[p],
                              phase_backlog_end[p], phase_pool_empty[p])};
      line = {line, $sformatf(" offered %0.4f", phase_cycles[p] > 0 ?
                              real'(phase_offered_end[p] - phase_offered_start[p]) / real'(phase_cycles[p]) : 0.0)};
      line = {line, $sformatf(" entries_held %0.1f",
                              phase_cycles[p] > 0 ? real'(phase_entries_held[p]) / real'(phase_cycles[p]) : 0.0)};
      $display("%s", line);
    end
  endfunction

  // Each port's framer takes 99 fragments in 400 cycles from its line, 0.99 a
  // cycle for the four, whatever the slice accepts. A fragment takes its
  // buffer only when the framer stages it, at most FRAMER_STAGED ahead of
  // the port, so the backlog stays in the framer's line and its bank never
  // runs dry. Framers run apart, so that a port held out by the starvation
  // guard leaves the other three loaded. Each port steps through its
  // contexts with a stride of its own, prime to 248. In plain order the
  // arrivals would follow the scan's cursors and wait on the sweep's entries,
  // which leaves the sweep idle cycles of the merge that a load on distinct
  // contexts does not give it. Once stopped, one more round closes the
  // frames still open, so that none is left to expire under a deadline taken
  // from a tick that the controller had not yet taken.
  task automatic distinct_feed(int port);
    bit open[ROTATION];
    int stride;
    int credit;
    int n;
    int stop_at;
    running++;
    foreach (open[k]) open[k] = 0;
    stride = 61 + 36 * port;
    credit = 0;
    n = 0;
    stop_at = -1;
    while (stop_at < 0 || n < stop_at || framer_line[port].size() > 0) begin
      if (distinct_stop && stop_at < 0) stop_at = n + ROTATION;
      while (stop_at >= 0 && n < stop_at && !open[(n * stride) % ROTATION]) n++;

      // offer
      credit += 99;
      if (credit >= 400 && (stop_at < 0 || n < stop_at)) begin
        frag_t f;
        int k;
        credit -= 400;
        k = (n * stride) % ROTATION;
        f.context_id = k;
        f.length = 64;
        f.first = !open[k];
        f.last = open[k];
        f.error = 0;
        framer_line[port].push_back(f);
        frags_offered++;
        open[k] = !open[k];
        n++;
      end

      stage_framer(port);
      @(posedge clk);
    end
    running--;
  endtask

  task automatic stage_framer(int port);
    while (framer_line[port].size() > 0 && port_queue[port].size() < FRAMER_STAGED) begin
      frag_t f;
      logic [11:0] b;
      if (pool[bank_of_port(port)].size() == 0) begin
        framer_short++;
        break;
      end
      f = framer_line[port].pop_front();
      take_buffer(bank_of_port(port), b);
      queue_frag(port, f.context_id, b, f.length, f.first, f.last, f.error, 0);
    end
  endtask

  // The same framers with frames of FRAME_LOAD_FRAGMENTS fragments, each
  // frame's fragments in a row on one context, so that each fragment takes
  // over the entry of the one before it and the lock table stays mostly
  // free. A stop lets the frame in progress end.
  localparam int FRAME_LOAD_FRAGMENTS = 8;

  task automatic frame_feed(int port);
    int stride;
    int credit;
    int n;
    int position;
    running++;
    stride = 61 + 36 * port;
    credit = 0;
    n = 0;
    position = 0;
    while (!distinct_stop || position != 0 || framer_line[port].size() > 0) begin
      credit += 99;
      if (credit >= 400 && (!distinct_stop || position != 0)) begin
        frag_t f;
        credit -= 400;
        f.context_id = (n * stride) % ROTATION;
        f.length = 64;
        f.first = position == 0;
        f.last = position == FRAME_LOAD_FRAGMENTS - 1;
        f.error = 0;
        framer_line[port].push_back(f);
        frags_offered++;
        position = f.last ? 0 : position + 1;
        if (f.last) n++;
      end
      stage_framer(port);
      @(posedge clk);
    end
    running--;
  endtask

  // The load starts in tick 1 under the given timeout, with the abandoned
  // frames opened first. The tick after the measured one is due 65,536
  // cycles after it, the shortest interval that the specification allows, or
  // +load_tick_cycles=N later.
  task automatic begin_load(int timeout);
    if (!$value$plusargs("load_tick_cycles=%d", load_interval)) load_interval = MIN_TICK_CYCLES;
    watchdog_cycles = cycle + 200000 + 2 * (load_interval - MIN_TICK_CYCLES);
    work_busy = 0;
    ticks_overrun = 0;
    ticks_lost = 0;
    lateness_max = 0;
    walk_visits.delete();
    scan_visits.delete();
    work_end_at.delete();
    frags_at_end.delete();
    frags_at_tick.delete();
    offered_at_end.delete();
    offered_at_tick.delete();
    backlog_at_end.delete();
    backlog_at_tick.delete();
    guard_at_end.delete();
    guard_at_tick.delete();
    framer_short = 0;
    visit_report = $test$plusargs("visit_report");
    clear_visit_report();
    takeovers = 0;
    takeovers_held_out = 0;
    takeover_due = 0;
    takeover_watch = 1;
    load_watch = 1;
    expiry_watch = 1;

    begin_ticks(timeout, WARM_TICK_CYCLES);
    for (int q = 0; q < PORTS; q++) begin
      abandoned[q] = pool[bank_of_port(q)][0];
      send_buffer(q, ABANDONED_CONTEXT, abandoned[q], 1, 0);
    end
    distinct_stop = 0;
    for (int q = 0; q < PORTS; q++)
      fork
        automatic int port = q;
        if (frame_load) frame_feed(port);
        else distinct_feed(port);
      join_none
  endtask

  // The load runs on until the tick after the measured one has come and the
  // measured tick's work has ended, or else for one more tick. The figures
  // follow, and the checks that each tick's work ends before the next tick
  // and that each frame expires in the tick of its deadline.
  task automatic end_load();
    longint work_cycles;
    longint interval_cycles;
    longint stop_at;
    int interval;
    int most_walk;
    int taken;
    int on_time;
    interval = load_interval;
    while ((!work_end_at.exists(work_tick) || tick_now < work_tick + 1) && tick_now < work_tick + 2) @(posedge clk);
    wait_cycles(2);
    distinct_stop = 1;
    tick_period = WARM_TICK_CYCLES;
    while (running > 0) @(posedge clk);
    load_watch = 0;
    takeover_watch = 0;

    // frames due in the measured tick and not yet expired may still expire late
    stop_at = cycle;
    do begin
      taken = 0;
      for (int q = 0; q < PORTS; q++)
        if (taken_tick(OUT_RCL, rcl_word(abandoned[q], abandoned[q], 1)) >= 0) taken++;
      if (taken < PORTS) wait_cycles(64);
    end while (taken < PORTS && cycle < stop_at + 20000);
    expiry_watch = 0;

    // figures
    for (int t = 1; t <= tick_now; t++) begin
      string ended;
      if (t < work_tick && !frags_at_tick.exists(t)) continue;
      if (!work_end_at.exists(t)) ended = "work not ended when the load stopped";
      else ended = $sformatf("work ended %0d cycles after the tick", work_end_at[t] - tick_cycle[t]);
      $display("tick %0d: walk %0d visits, scan %0d visits, %s", t, walk_visits.exists(t) ? walk_visits[t] : 0,
               scan_visits.exists(t) ? scan_visits[t] : 0, ended);
    end
    work_cycles = (work_end_at.exists(work_tick) ? work_end_at[work_tick] : cycle) - tick_cycle[work_tick];
    most_walk = 0;
    foreach (walk_visits[t])
      if (walk_visits[t] > most_walk) most_walk = walk_visits[t];
    $display("FIGURE load_frags_per_cycle %0.4f", real'(frags_at_tick[work_tick] - frags_at_tick[2]) /
             real'(tick_cycle[work_tick] - tick_cycle[2]));
    if (work_end_at.exists(work_tick)) begin
      $display("FIGURE scan_tick_offered_frags %0d", offered_at_end[work_tick] - offered_at_tick[work_tick]);
      $display("FIGURE scan_tick_accepted_frags %0d", frags_at_end[work_tick] - frags_at_tick[work_tick]);
      $display("FIGURE scan_tick_offered_per_cycle %0.4f",
               real'(offered_at_end[work_tick] - offered_at_tick[work_tick]) / real'(work_cycles));
      $display("FIGURE scan_tick_frags_per_cycle %0.4f", real'(frags_at_end[work_tick] - frags_at_tick[work_tick]) /
               real'(work_cycles));
      $display("FIGURE scan_tick_backlog_start %0d", backlog_at_tick[work_tick]);
      $display("FIGURE scan_tick_backlog_end %0d", backlog_at_end[work_tick]);
      print_guard_count("scan_tick_", guard_at_tick[work_tick], guard_at_end[work_tick]);
    end
    if (frags_at_tick.exists(work_tick + 1)) begin
      interval_cycles = tick_cycle[work_tick + 1] - tick_cycle[work_tick];
      $display("FIGURE interval_cycles %0d", interval_cycles);
      $display("FIGURE interval_offered_per_cycle %0.4f",
               real'(offered_at_tick[work_tick + 1] - offered_at_tick[work_tick]) / real'(interval_cycles));
      $display("FIGURE interval_frags_per_cycle %0.4f",
               real'(frags_at_tick[work_tick + 1] - frags_at_tick[work_tick]) / real'(interval_cycles));
      $display("FIGURE interval_backlog_end %0d", backlog_at_tick[work_tick + 1]);
    end
    $display("FIGURE framer_short_cycles %0d", framer_short);
    $display("FIGURE scan_tick_visits %0d", walk_visits[work_tick] + scan_visits[work_tick]);
    $display("FIGURE scan_tick_work_cycles %0d", work_cycles);
    $display("FIGURE walk_visits_max %0d", most_walk);
    $display("FIGURE ticks_overrun %0d", ticks_overrun);
    $display("FIGURE ticks_lost %0d", ticks_lost);
    $display("FIGURE expiry_lateness_ticks %0d", lateness_max);
    $display("FIGURE guard_takeovers_at_release %0d", takeovers_held_out);
    $display("collisions in the load: %0d", collisions_seen);
    if (visit_report) print_visit_report(interval);
    check_stop_lengths();

    // a tick's work ends before the next tick, and each frame expires in the
    // tick of its deadline
    if (ticks_overrun != 0) fail($sformatf("%0d ticks arrived before the work of the tick before had ended",
                                           ticks_overrun));
    if (ticks_lost != 0) fail($sformatf("%0d pending ticks were replaced", ticks_lost));
    if (lateness_max != 0) fail($sformatf("a frame expired %0d ticks after its deadline", lateness_max));
    on_time = 0;
    for (int q = 0; q < PORTS; q++)
      if (taken_tick(OUT_RCL, rcl_word(abandoned[q], abandoned[q], 1)) == work_tick) on_time++;
    if (on_time != PORTS) fail($sformatf("%0d of %0d frames due in tick %0d expired in it", on_time, PORTS, work_tick));
  endtask

  // The stop of a guard that fires after G waiting cycles lasts at most
  // max(G + 9, 16) - G + 1 cycles while the output queues drain (slice
  // chapter, section Minimum tick interval): 10 at G = 8 and 13 at G = 4.
  function automatic void check_stop_lengths();
    int longest;
    int limit;
    longest = 0;
    foreach (stop_lengths[i]) begin
      limit = (stop_fired_after[i] + 9 > 16 ? stop_fired_after[i] + 9 : 16) - stop_fired_after[i] + 1;
      if (stop_lengths[i] > longest) longest = stop_lengths[i];
      if (stop_lengths[i] > limit)
        fail($sformatf("a guard fired after %0d cycles stopped the merge for %0d cycles, limit %0d",
                       stop_fired_after[i], stop_lengths[i], limit));
    end
    $display("FIGURE guard_stops %0d", stop_lengths.size());
    $display("FIGURE guard_stop_longest %0d", longest);
  endfunction

  // Ticks 1 to 3 find nothing to walk, so they come 1,200 cycles apart. The
  // frames opened in tick 1 under a timeout of 3 fill slot 4, and the timeout
  // lowered to 2 makes tick 4 end with a scan.
  task automatic test_distinct_load();
    work_tick = SCAN_TICK;
    begin_load(3);
    wait_ticks(2);
    tick_period = load_interval;
    wait_into_tick(20);
    write_timeout(2);
    wait_ticks(1);
    end_load();
  endtask

  // the scan tick of distinct_load under frames of several fragments on one
  // context, where entries do not bind
  task automatic test_takeover_load();
    frame_load = 1;
    test_distinct_load();
    frame_load = 0;
  endtask

  // Under a timeout of 511 every frame opened in ticks 1 to 3 files in
  // level-1 slot 2, which tick 512 cascades. The load meets each of its
  // contexts at least twice in those ticks, and contexts 248 to 254 of each
  // port open a frame that is never continued, so the slot lists all 1,024
  // keys. The timebase then jumps to tick 511, and the timeout lowered to 2
  // makes tick 512 end with a scan. Its cascade expires the frames still
  // open from tick 1 and refiles the open frames of later ticks.
  task automatic test_cascade_load();
    work_tick = CASCADE_TICK;
    begin_load(CASCADE_TICK - 1);
    for (int k = ROTATION; k < ABANDONED_CONTEXT; k++)
      for (int q = 0; q < PORTS; q++) send(q, k, 64, 1, 0, 0);
    wait_ticks(2);
    tick_jump = CASCADE_TICK - 1;
    wait_ticks(1);
    tick_period = load_interval;
    wait_into_tick(20);
    write_timeout(2);
    wait_ticks(1);
    end_load();
  endtask

  task automatic run_case(string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "random": test_random();
      "reopen": test_reopen();
      "collide_refile": test_collide_refile();
      "timeout_one": test_timeout_one();
      "sweep_rate": test_sweep_rate();
      "starve": test_starve();
      "context0": test_context0();
      "lowered_timeout": test_lowered_timeout();
      "core_reset": test_core_reset();
      "limits": test_limits();
      "yielded_frame_expiry": test_yielded_frame_expiry();
      "sweep_claim_same_key": test_sweep_claim_same_key();
      "yield_at_tick": test_yield_at_tick();
      "yield_held_slot": test_yield_held_slot();
      "yield_lowered_timeout": test_yield_lowered_timeout();
      "yield_reset": test_yield_reset();
      "yield_stream": test_yield_stream();
      "guard_held_key": test_guard_held_key();
      "first_meets_expiry": test_first_meets_expiry();
      "distinct_load": test_distinct_load();
      "takeover_load": test_takeover_load();
      "cascade_load": test_cascade_load();
      "guard_takeover": test_guard_takeover();
      default: fail($sformatf("no test named %s", name));
    endcase
  endtask

  // Claims, collisions and taken requests are logged from the model by edge
  // and by buffer, so they are cleared before each case. This also sets the
  // counters where the simulator starts every variable at ones.
  function automatic void clear_case_log();
    foreach (sweep_claimed_at[i]) sweep_claimed_at[i] = 0;
    foreach (arrival_claimed_at[i]) arrival_claimed_at[i] = 0;
    foreach (update_at[i]) update_at[i] = 0;
    collisions_seen = 0;
    scan_collisions = 0;
    last_collision_at = 0;
    held_push_at = 0;
    status_access_at.delete();
    model_swept.delete();
    taken_log.delete();
    stop_lengths.delete();
    stop_fired_after.delete();
  endfunction

  // Several cases, named by a list such as +test=reopen,yield_at_tick, run
  // in one simulation. Each ends with the checks of a whole run, and a core
  // reset of the bench's own length comes before the next.
  function automatic void split_names(string list, ref string names[$]);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  initial begin
    string names[$];
    cycle = 0;
    running = 0;
    frame_load = 0;
    errors = 0;
    epoch = 0;
    reg_ids = 0;
    checking = 0;
    reset_hold = 1;
    init_end = 0;
    release_cycle = -1;
    frags_counted = 0;
    frags_offered = 0;
    reclaims = 0;
    lnk_latency_max = 0;
    lnk_latency_count = 0;
    overdue_slack = 0;
    set_stalls(0, 0, 0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("slice=%d", slice_id)) slice_id = 2'd1;
    revised = REVISED;
    trace = $test$plusargs("trace");
    if (revised) overdue_slack = 1;
    void'($urandom(seed));
    for (int q = 0; q < PORTS; q++)
      for (int k = 0; k < CONTEXTS; k++) checks[q * CONTEXTS + k] = new(q, k, 4 * slice_id + q);
    watchdog_cycles = 60000;
    rst_n = 1;
    frag_valid = 0;
    frag_data = 0;
    reg_req_valid = 0;
    reg_req_write = 0;
    reg_req_addr = 0;
    reg_req_wdata = 0;
    tick_valid = 0;
    tick_count = 0;
    scan_en = 0;
    scan_in = 0;
    fdesc_ready = 0;
    lnk_ready = 0;
    rcl_ready = 0;
    tick_period = 300;
    clear_state();
    while (rst_n) @(posedge clk);
    repeat (4) @(posedge clk);
    reset_hold = 0;
    while (!rst_n) @(posedge clk);
    wait_init();
    split_names(test_name, names);
    foreach (names[n]) begin
      if (n > 0) begin
        close_case(4);
        core_reset(4);
        wait_init();
        overdue_slack = revised ? 1 : 0;
        set_stalls(0, 0, 0);
        tick_period = 300;
        watchdog_cycles = cycle + 60000;
      end
      clear_case_log();
      run_case(names[n]);
    end
    finish_run(4);
  end

endmodule
