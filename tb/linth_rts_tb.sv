module linth_rts_tb;

  import linth_rts_tb_pkg::*;

  // edges after e1, the first clk edge that samples rst_n high
  localparam int GATE_OPEN = 1;
  localparam int PARTITIONS_RUN = 3;
  localparam int ALLOC_FIRST = PARTITIONS_RUN + 129;
  localparam int EFREE_FIRST = PARTITIONS_RUN + 129;
  localparam int FRAG_FIRST = PARTITIONS_RUN + 257;
  localparam int BANK_LAST_ERROR = PARTITIONS_RUN + 126;
  localparam int SLICE_LAST_ERROR = PARTITIONS_RUN + 255;

  localparam real RING_PERIOD = 10.0;
  localparam real RING_OFFSET = 3.3055;
  localparam real RESET_NS = 40.0;
  localparam int RING_READY = 3;
  localparam int RING_WAIT = 200;
  localparam logic [5:0] NODE = 6'd37;
  localparam int CONTEXTS = 256;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int TICK_QUIET = 1300;
  localparam int IDLE_FIRST = 16;
  localparam int COLLIDE_WINDOW = 40;
  localparam int COLLIDE_WAIT = 7;

  // drop policy of the reference model, given by the design description
`ifdef REVISED_POLICY
  localparam bit REVISED = 1'b1;
`else
  localparam bit REVISED = 1'b0;
`endif

  // asynchronous clocks
  real period_ns = clock_period();
  logic clk;
  logic ring_clk;

  initial drive_clock(clk, period_ns);

  initial begin
    ring_clk = 1'b0;
    #(RING_OFFSET);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0) ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // design and model
  logic          rst_n;
  logic          ring_rst_n;
  logic [15:0]   frag_valid;
  logic [1023:0] frag_data;
  logic [15:0]   alloc_ready;
  logic [3:0]    fdesc_ready;
  logic          efree_valid;
  logic [11:0]   efree_head;
  logic [11:0]   efree_tail;
  logic [9:0]    efree_count;
  logic          pon_tick;
  logic          ring_in_valid;
  logic [53:0]   ring_in_data;
  logic [5:0]    ring_node;
  logic          scan_en;
  logic          scan_mode;
  logic [78:0]   scan_in;

  logic [15:0]   frag_ready;
  logic [15:0]   alloc_valid;
  logic [191:0]  alloc_buf;
  logic [3:0]    fdesc_valid;
  logic [255:0]  fdesc_data;
  logic          efree_ready;
  logic          ring_out_valid;
  logic [53:0]   ring_out_data;
  logic [78:0]   scan_out;

  logic [15:0]   model_frag_ready;
  logic [15:0]   model_alloc_valid;
  logic [191:0]  model_alloc_buf;
  logic [3:0]    model_fdesc_valid;
  logic [255:0]  model_fdesc_data;
  logic          model_efree_ready;
  logic          model_ring_out_valid;
  logic [53:0]   model_ring_out_data;
  logic [78:0]   model_scan_out;

  linth_rts dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .frag_valid     (frag_valid),
    .frag_data      (frag_data),
    .frag_ready     (frag_ready),
    .alloc_valid    (alloc_valid),
    .alloc_buf      (alloc_buf),
    .alloc_ready    (alloc_ready),
    .fdesc_valid    (fdesc_valid),
    .fdesc_data     (fdesc_data),
    .fdesc_ready    (fdesc_ready),
    .efree_valid    (efree_valid),
    .efree_head     (efree_head),
    .efree_tail     (efree_tail),
    .efree_count    (efree_count),
    .efree_ready    (efree_ready),
    .pon_tick       (pon_tick),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node      (ring_node),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  linth_rts_model #(.REVISED(REVISED)) model (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .frag_valid     (frag_valid),
    .frag_data      (frag_data),
    .frag_ready     (model_frag_ready),
    .alloc_valid    (model_alloc_valid),
    .alloc_buf      (model_alloc_buf),
    .alloc_ready    (alloc_ready),
    .fdesc_valid    (model_fdesc_valid),
    .fdesc_data     (model_fdesc_data),
    .fdesc_ready    (fdesc_ready),
    .efree_valid    (efree_valid),
    .efree_head     (efree_head),
    .efree_tail     (efree_tail),
    .efree_count    (efree_count),
    .efree_ready    (model_efree_ready),
    .pon_tick       (pon_tick),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (model_ring_out_valid),
    .ring_out_data  (model_ring_out_data),
    .ring_node      (ring_node),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (model_scan_out)
  );

  typedef enum logic [1:0] {
    IDLE,
    OPEN,
    ERRORED
  } frame_state_t;

  typedef struct {
    logic [7:0]  context_number;
    logic [13:0] length;
    bit          first;
    bit          last;
    bit          error;
    int          lender;
    logic [11:0] buffer;
  } fragment_t;

  typedef struct {
    logic [11:0] head;
    logic [11:0] tail;
    logic [15:0] bytes;
    logic [9:0]  count;
  } descriptor_t;

  typedef struct {
    logic [11:0] head;
    logic [11:0] tail;
    logic [9:0]  count;
    int          due;
  } chain_t;

  typedef struct {
    int          due;
    logic [53:0] frame;
    bit          completes;
  } ring_frame_t;

  typedef struct {
    logic [53:0] frame;
    logic [31:0] value;
  } ring_read_t;

  // core state
  string        test;
  bit           last_case;
  int           seed;
  int           cycle;
  int           release_edge;
  bit           core_down;
  bit           compare_on;
  bit           ring_compare_on;
  int           ring_reset_edges;
  int           reset_edges;
  buffer_ledger ledger;

  // framers
  logic [11:0]  held[PORTS][$];
  fragment_t    streams[PORTS * 4][$];
  bit           planned[PORTS * CONTEXTS];
  int           context_pointer[PORTS];
  bit           frag_on[PORTS];
  fragment_t    frag_now[PORTS];
  int           hold_target[PORTS];
  bit           offer_valid[PORTS];
  logic [11:0]  offer_buf[PORTS];
  bit           strict_on[BANKS];
  logic [11:0]  strict_order[BANKS][$];

  // frame reference
  frame_state_t state[PORTS * CONTEXTS];
  logic [11:0]  chain_head[PORTS * CONTEXTS];
  logic [11:0]  chain_tail[PORTS * CONTEXTS];
  int           chain_count[PORTS * CONTEXTS];
  logic [15:0]  chain_bytes[PORTS * CONTEXTS];
  int           deadline[PORTS * CONTEXTS];
  logic [11:0]  chain_next[BUFFERS];
  descriptor_t  expected[PORTS * CONTEXTS][$];

  // expected counters
  int accepted[SLICES];
  int wrong_bank[SLICES];
  int orphans[SLICES];
  int frames[SLICES];
  int expired[SLICES];
  int returned[SLICES];
  int timeout[SLICES];
  int timeout_current[SLICES];
  int tick_number;
  int closed_edge;

  // A fragment that reaches a context just after its frame expired at a tick may still be taken by the slice
  // before the sweep's visit, meet the visit's claim and collide, or come after it as an orphan.
  int expired_at[PORTS * CONTEXTS];
  int uncertain[SLICES];

  // a framer that sends its few buffers again and again
  int           reuse_port;
  int           reuse_sent;
  logic [11:0]  reuse_spare;

  // queue manager
  chain_t       returns[$];
  bit           efree_on;
  bit           returns_held;
  chain_t       efree_now;
  int           descriptors_seen;

  // traffic policy
  bit framers_on;
  bit new_frames;
  bit port_on[PORTS];
  int streams_used;
  int frame_min;
  int frame_max;
  int length_max;
  int error_percent;
  int orphan_percent;
  int abort_percent;
  int wrong_percent;
  int abandon_percent;
  int ready_percent;
  int fdesc_percent;
  int return_delay;
  int context_base;
  int context_span;
  int ticks_wanted;
  int tick_phase;
  int tick_period;
  bit tick_seen;
  bit efree_stale;

  // measurement
  bit measuring;
  int measured_cycles;
  int measured_frags;
  int model_frags;
  int last_progress;

  // ring controller
  int          ring_cycle;
  bit          ring_down;
  int          ring_run_edge;
  bit          core_down_ring;
  real         gate_open_time;
  int          ring_edges_since_gate;
  logic [53:0] ring_sends[$];
  ring_frame_t ring_expected[$];
  bit          ring_pending;
  int          ring_capture;
  int          ring_capture_cycle;
  bit          ring_drop_pending;
  logic [53:0] ring_held;
  bit          ring_done;
  bit          ring_dropped;
  bit          ring_waiting;
  bit          ring_refused;
  logic [53:0] ring_wait_frame;
  ring_read_t  ring_batch[$];
  bit          batch_waiting;
  ring_read_t  batch_current;
  logic [1:0]  ring_status;
  logic [31:0] ring_rdata;
  int          ring_answers;

  logic [15:0]   next_frag_valid;
  logic [1023:0] next_frag_data;
  logic [15:0]   next_alloc_ready;
  logic [3:0]    next_fdesc_ready;
  logic          next_efree_valid;
  logic          next_pon_tick;
  logic          next_ring_valid;
  logic [53:0]   next_ring_data;

  function automatic int draw(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic logic [11:0] offered(int port);
    return alloc_buf[12*port +: 12];
  endfunction

  // framers and queue manager reset with the block
  function automatic void clear_core();
    ledger.clear();
    for (int port = 0; port < PORTS; port++) begin
      held[port].delete();
      frag_on[port] = 1'b0;
      offer_valid[port] = 1'b0;
      context_pointer[port] = (context_pointer[port] + CONTEXTS - 4) % CONTEXTS;
      for (int stream = 0; stream < 4; stream++)
        streams[port * 4 + stream].delete();
    end
    for (int index = 0; index < PORTS * CONTEXTS; index++) begin
      planned[index] = 1'b0;
      state[index] = IDLE;
      expected[index].delete();
      expired_at[index] = -BUFFERS;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      strict_on[bank] = 1'b0;
      strict_order[bank].delete();
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      accepted[slice] = 0;
      wrong_bank[slice] = 0;
      orphans[slice] = 0;
      frames[slice] = 0;
      expired[slice] = 0;
      returned[slice] = 0;
      timeout[slice] = TIMEOUT_RESET;
      timeout_current[slice] = TIMEOUT_RESET;
      uncertain[slice] = 0;
    end
    tick_number = 0;
    returns.delete();
    efree_on = 1'b0;
    returns_held = 1'b0;
  endfunction

  // scan_out is left out, because the layout stitches the chains and the final netlist drives it from their
  // last flops
  function automatic void compare_core();
    expect_model("frag_ready", cycle, 256'(frag_ready), 256'(model_frag_ready));
    expect_model("alloc_valid", cycle, 256'(alloc_valid), 256'(model_alloc_valid));
    expect_model("alloc_buf", cycle, 256'(alloc_buf), 256'(model_alloc_buf));
    expect_model("fdesc_valid", cycle, 256'(fdesc_valid), 256'(model_fdesc_valid));
    expect_model("fdesc_data", cycle, fdesc_data, model_fdesc_data);
    expect_model("efree_ready", cycle, 256'(efree_ready), 256'(model_efree_ready));
  endfunction

  function automatic void compare_ring();
    expect_model("ring_out_valid at ring edge", ring_cycle, 256'(ring_out_valid), 256'(model_ring_out_valid));
    expect_model("ring_out_data at ring edge", ring_cycle, 256'(ring_out_data), 256'(model_ring_out_data));
  endfunction

  // initialization timing
  function automatic void check_initialization();
    int since = cycle - release_edge;
    logic [15:0] frag_expected = since >= FRAG_FIRST ? 16'hffff : 16'h0000;
    if (since < FRAG_FIRST || since == FRAG_FIRST) begin
      if (frag_ready != frag_expected)
        fail($sformatf("edge %0d after reset: frag_ready %h, expected %h", since, frag_ready, frag_expected));
    end
    if (since < ALLOC_FIRST && alloc_valid != 0)
      fail($sformatf("edge %0d after reset: alloc_valid %h before initialization ends", since, alloc_valid));
    if (since == ALLOC_FIRST && alloc_valid[7:0] != 8'hff)
      fail($sformatf("edge %0d after reset: first allocation ports offer %h", since, alloc_valid));
    if (since == ALLOC_FIRST + 1 && alloc_valid[15:8] != 8'hff)
      fail($sformatf("edge %0d after reset: second allocation ports offer %h", since, alloc_valid));
    if (since < EFREE_FIRST && efree_ready)
      fail($sformatf("edge %0d after reset: efree_ready before initialization ends", since));
    if (since == EFREE_FIRST && !efree_ready)
      fail($sformatf("edge %0d after reset: efree_ready still low", since));
  endfunction

  // chain hand-over
  function automatic void chain_to(logic [11:0] head, int count, place_t from, place_t to, string why);
    logic [11:0] buffer = head;
    int bank = bank_of(head);
    for (int index = 0; index < count; index++) begin
      ledger.move(buffer, from, to, why);
      if (to == RETURNING && strict_on[bank])
        strict_order[bank].push_back(buffer);
      buffer = chain_next[buffer];
    end
  endfunction

  function automatic void return_frame(int key, string why);
    chain_to(chain_head[key], chain_count[key], IN_CHAIN, RETURNING, why);
    state[key] = IDLE;
  endfunction

  function automatic void return_buffer(logic [11:0] buffer, string why);
    int bank = bank_of(buffer);
    ledger.move(buffer, IN_CHAIN, RETURNING, why);
    if (strict_on[bank])
      strict_order[bank].push_back(buffer);
  endfunction

  // The framer gets each buffer back at once and sends it again, which the
  // interface forbids, so that one frame reaches 1,023 buffers from a few.
  // The fragment after those carries a spare buffer, which the slice returns
  // alone as too long.
  function automatic void reuse_fragment(int port, fragment_t fragment);
    accepted[port / 4]++;
    reuse_sent++;
    if (reuse_sent < MAX_CHAIN) begin
      held[port].push_back(fragment.buffer);
    end else if (reuse_sent == MAX_CHAIN) begin
      held[port].delete();
      held[port].push_back(reuse_spare);
    end else begin
      ledger.move(fragment.buffer, AT_FRAMER, RETURNING, "frame too long");
    end
  endfunction

  // frame handling of one fragment
  function automatic void apply_fragment(int port, fragment_t fragment);
    int slice = port / 4;
    int key = port * CONTEXTS + int'(fragment.context_number);
    logic [11:0] buffer = fragment.buffer;
    descriptor_t descriptor;

    if (port == reuse_port) begin
      reuse_fragment(port, fragment);
      return;
    end
    accepted[slice]++;
    if (bank_of(buffer) != port % BANKS) begin
      wrong_bank[slice]++;
      if (fragment.lender >= 0)
        held[fragment.lender].push_front(buffer);
      return;
    end
    ledger.move(buffer, AT_FRAMER, IN_CHAIN, "fragment");

    if (state[key] != IDLE && fragment.first) begin
      if (fragment.last && fragment.error) begin
        chain_next[chain_tail[key]] = buffer;
        chain_count[key]++;
        return_frame(key, "abort and return");
        returned[slice] += 2;
        return;
      end
      return_frame(key, "abort");
      returned[slice]++;
    end

    if (state[key] == IDLE) begin
      if (!fragment.first) begin
        return_buffer(buffer, "orphan");
        if (cycle - expired_at[key] < COLLIDE_WINDOW)
          uncertain[slice]++;
        orphans[slice]++;
      end else if (fragment.last && fragment.error) begin
        return_buffer(buffer, "errored frame of one buffer");
        returned[slice]++;
      end else if (fragment.last) begin
        descriptor.head = buffer;
        descriptor.tail = buffer;
        descriptor.bytes = 16'(fragment.length);
        descriptor.count = 10'd1;
        expected[key].push_back(descriptor);
        frames[slice]++;
        closed_edge = cycle;
      end else begin
        state[key] = fragment.error ? ERRORED : OPEN;
        chain_head[key] = buffer;
        chain_tail[key] = buffer;
        chain_count[key] = 1;
        chain_bytes[key] = 16'(fragment.length);
        deadline[key] = (tick_number + timeout_current[slice]) % 16384;
      end
      return;
    end

    chain_next[chain_tail[key]] = buffer;
    chain_tail[key] = buffer;
    chain_count[key]++;
    chain_bytes[key] += 16'(fragment.length);
    if (fragment.error)
      state[key] = ERRORED;
    if (!fragment.last)
      return;
    if (state[key] == OPEN) begin
      descriptor.head = chain_head[key];
      descriptor.tail = chain_tail[key];
      descriptor.bytes = chain_bytes[key];
      descriptor.count = 10'(chain_count[key]);
      expected[key].push_back(descriptor);
      frames[slice]++;
      closed_edge = cycle;
      state[key] = IDLE;
    end else begin
      return_frame(key, "errored frame");
      returned[slice]++;
    end
  endfunction

  // expiry at a tick
  function automatic void apply_tick();
    tick_number = (tick_number + 1) % 16384;
    for (int slice = 0; slice < SLICES; slice++)
      timeout_current[slice] = timeout[slice];
    for (int key = 0; key < PORTS * CONTEXTS; key++)
      if (state[key] != IDLE && deadline[key] == tick_number) begin
        return_frame(key, "expiry");
        expired[key / (4 * CONTEXTS)]++;
        expired_at[key] = cycle;
        planned[key] = 1'b0;
      end
  endfunction

  // allocation offers
  function automatic void observe_offers();
    for (int port = 0; port < PORTS; port++) begin
      int bank = port % BANKS;
      logic [11:0] buffer = offered(port);
      if (!alloc_valid[port]) begin
        if (offer_valid[port])
          fail($sformatf("cycle %0d: port %0d withdrew buffer 0x%03h", cycle, port, offer_buf[port]));
        continue;
      end
      if (offer_valid[port]) begin
        if (buffer != offer_buf[port])
          fail($sformatf("cycle %0d: port %0d changed its offer from 0x%03h to 0x%03h", cycle, port,
                         offer_buf[port], buffer));
        continue;
      end
      if (bank_of(buffer) != bank)
        fail($sformatf("cycle %0d: port %0d offers 0x%03h of another bank", cycle, port, buffer));
      if (ledger.place[buffer] != IN_FREE_LIST && ledger.place[buffer] != RETURNING)
        fail($sformatf("cycle %0d: port %0d offers 0x%03h, which is %s", cycle, port, buffer,
                       ledger.place[buffer].name()));
      if (strict_on[bank]) begin
        if (strict_order[bank].size() == 0)
          fail($sformatf("cycle %0d: port %0d offers 0x%03h, but bank %0d should be empty", cycle, port, buffer, bank));
        if (buffer != strict_order[bank][0])
          fail($sformatf("cycle %0d: port %0d offers 0x%03h, but the chain's order gives 0x%03h", cycle, port,
                         buffer, strict_order[bank][0]));
        void'(strict_order[bank].pop_front());
      end
      ledger.move(buffer, ledger.place[buffer], ON_OFFER, "offer");
      offer_valid[port] = 1'b1;
      offer_buf[port] = buffer;
    end
  endfunction

  function automatic void observe_takes();
    for (int port = 0; port < PORTS; port++)
      if (alloc_valid[port] && alloc_ready[port]) begin
        ledger.move(offer_buf[port], ON_OFFER, AT_FRAMER, "take");
        held[port].push_back(offer_buf[port]);
        offer_valid[port] = 1'b0;
        last_progress = cycle;
      end
  endfunction

  function automatic void observe_fragments();
    for (int port = 0; port < PORTS; port++) begin
      if (model_frag_ready[port] && frag_valid[port])
        model_frags += measuring;
      if (frag_valid[port] && frag_ready[port]) begin
        apply_fragment(port, frag_now[port]);
        frag_on[port] = 1'b0;
        last_progress = cycle;
        if (measuring)
          measured_frags++;
      end
    end
  endfunction

  // queue manager
  function automatic void observe_descriptors();
    for (int slice = 0; slice < SLICES; slice++) begin
      logic [63:0] word = fdesc_data[64*slice +: 64];
      int port = int'(word[53:50]);
      int key = port * CONTEXTS + int'(word[61:54]);
      descriptor_t want;
      chain_t chain;
      if (!(fdesc_valid[slice] && fdesc_ready[slice]))
        continue;
      if (port / 4 != slice || word[63:62] != 0)
        fail($sformatf("cycle %0d: slice %0d sent descriptor %h", cycle, slice, word));
      if (expected[key].size() == 0)
        fail($sformatf("cycle %0d: slice %0d sent a descriptor for port %0d context %0d, which has no closed frame",
                       cycle, slice, port, word[61:54]));
      want = expected[key].pop_front();
      if (word[11:0] != want.head || word[23:12] != want.tail || word[39:24] != want.bytes ||
          word[49:40] != want.count)
        fail($sformatf("cycle %0d: port %0d context %0d: descriptor %h, expected head %03h tail %03h bytes %0d count %0d",
                       cycle, port, word[61:54], word, want.head, want.tail, want.bytes, want.count));
      chain_to(want.head, int'(want.count), IN_CHAIN, AT_QUEUE, "descriptor");
      chain.head = want.head;
      chain.tail = want.tail;
      chain.count = want.count;
      chain.due = cycle + return_delay;
      returns.push_back(chain);
      descriptors_seen++;
      last_progress = cycle;
    end
  endfunction

  function automatic void observe_returns();
    if (efree_valid && efree_ready) begin
      chain_to(efree_now.head, int'(efree_now.count), AT_QUEUE, RETURNING, "egress free");
      efree_on = 1'b0;
      last_progress = cycle;
    end
  endfunction

  // context choice
  function automatic int pick_context(int port);
    for (int step = 0; step < context_span; step++) begin
      int number = context_base + (context_pointer[port] + step) % context_span;
      if (!planned[port * CONTEXTS + number]) begin
        context_pointer[port] = (context_pointer[port] + step + 1) % context_span;
        return number;
      end
    end
    return -1;
  endfunction

  function automatic fragment_t make_fragment(int number, bit first, bit last, bit error);
    fragment_t fragment;
    fragment.context_number = 8'(number);
    fragment.length = 14'(draw(0, length_max));
    fragment.first = first;
    fragment.last = last;
    fragment.error = error;
    fragment.lender = -1;
    fragment.buffer = '0;
    return fragment;
  endfunction

  // traffic episode
  function automatic void plan_episode(int port, int stream);
    int queue = port * 4 + stream;
    int number = pick_context(port);
    int count = draw(frame_min, frame_max);
    int errored = chance(error_percent) ? draw(0, count - 1) : -1;
    fragment_t fragment;
    if (number < 0)
      return;
    if (chance(wrong_percent)) begin
      fragment = make_fragment(number, chance(50), chance(50), chance(20));
      fragment.lender = (port + 1) % PORTS;
      streams[queue].push_back(fragment);
      return;
    end
    if (chance(orphan_percent)) begin
      streams[queue].push_back(make_fragment(number, 1'b0, chance(50), chance(20)));
      return;
    end
    planned[port * CONTEXTS + number] = 1'b1;
    if (chance(abort_percent)) begin
      int cut = draw(1, 3);
      for (int index = 0; index < cut; index++)
        streams[queue].push_back(make_fragment(number, index == 0, 1'b0, chance(10)));
    end
    for (int index = 0; index < count; index++)
      streams[queue].push_back(make_fragment(number, index == 0, index == count - 1 && count > 0,
                                             index == errored));
    if (count > 1 && chance(abandon_percent))
      void'(streams[queue].pop_back());
  endfunction

  // framer
  function automatic void plan_framer(int port);
    int choices[$];
    int queue;
    int source;
    fragment_t fragment;
    if (frag_on[port])
      return;
    if (!framers_on)
      return;
    for (int stream = 0; stream < 4; stream++) begin
      if (streams[port * 4 + stream].size() == 0 && new_frames && port_on[port] && stream < streams_used)
        plan_episode(port, stream);
      if (streams[port * 4 + stream].size() > 0)
        choices.push_back(port * 4 + stream);
    end
    if (choices.size() == 0)
      return;
    queue = choices[draw(0, choices.size() - 1)];
    fragment = streams[queue][0];
    source = fragment.lender < 0 ? port : fragment.lender;
    if (held[source].size() == 0)
      return;
    fragment.buffer = held[source].pop_front();
    void'(streams[queue].pop_front());
    if (fragment.last && fragment.lender < 0)
      planned[port * CONTEXTS + int'(fragment.context_number)] = 1'b0;
    frag_now[port] = fragment;
    frag_on[port] = 1'b1;
  endfunction

  function automatic void plan_next();
    for (int port = 0; port < PORTS; port++) begin
      plan_framer(port);
      next_frag_valid[port] = frag_on[port];
      next_frag_data[64*port +: 64] = frag_on[port] ? fragment(frag_now[port].context_number, frag_now[port].buffer,
                                                               frag_now[port].length, frag_now[port].first,
                                                               frag_now[port].last, frag_now[port].error)
                                                    : 64'(0);
      next_alloc_ready[port] = held[port].size() + int'(offer_valid[port]) < hold_target[port] &&
                               chance(ready_percent);
    end
    for (int slice = 0; slice < SLICES; slice++)
      next_fdesc_ready[slice] = chance(fdesc_percent);
    if (efree_stale && cycle - release_edge >= EFREE_FIRST - 4) begin
      efree_on = 1'b0;
      efree_stale = 1'b0;
    end
    if (!efree_on && !returns_held && returns.size() > 0 && returns[0].due <= cycle) begin
      efree_now = returns.pop_front();
      efree_on = 1'b1;
    end
    next_efree_valid = efree_on;

    // pon_tick pulse
    next_pon_tick = 1'b0;
    if (tick_phase > 0) begin
      tick_phase--;
      next_pon_tick = tick_phase >= tick_period - 1;
    end else if (ticks_wanted > 0) begin
      ticks_wanted--;
      tick_phase = tick_period;
      next_pon_tick = 1'b1;
    end
  endfunction

  // core sampling edge
  always @(posedge clk) begin
    cycle++;
    if (!rst_n && reset_edges < 4)
      reset_edges++;
    if (compare_on) begin
      compare_core();
      if (!core_down && release_edge >= 0)
        check_initialization();
    end
    if (!rst_n) begin
      if (frag_ready != 0 || alloc_valid != 0 || efree_ready)
        fail($sformatf("cycle %0d: a port is open while rst_n is low", cycle));
      release_edge = -1;
      next_fdesc_ready = '0;
      tick_seen = 1'b1;
    end else begin
      if (release_edge < 0) begin
        release_edge = cycle;
        core_down = 1'b0;
      end
      if (cycle - release_edge == GATE_OPEN) begin
        gate_open_time = $realtime;
        ring_edges_since_gate = 0;
      end
      observe_offers();
      observe_takes();
      observe_fragments();
      observe_descriptors();
      observe_returns();
      if (pon_tick && !tick_seen)
        apply_tick();
      tick_seen = pon_tick;
      if (measuring)
        measured_cycles++;
      plan_next();
    end
    if (cycle - last_progress > 20000)
      fail($sformatf("cycle %0d: no transfer for 20000 cycles", cycle));
  end

  always @(negedge clk) begin
    if (reset_edges >= 4)
      compare_on = 1'b1;
    frag_valid = next_frag_valid;
    frag_data = next_frag_data;
    alloc_ready = next_alloc_ready;
    fdesc_ready = next_fdesc_ready;
    efree_valid = next_efree_valid;
    efree_head = efree_on ? efree_now.head : 12'd0;
    efree_tail = efree_on ? efree_now.tail : 12'd0;
    efree_count = efree_on ? efree_now.count : 10'd0;
    pon_tick = next_pon_tick;
  end

  // core reset
  always @(negedge rst_n) begin
    core_down = 1'b1;
    core_down_ring = 1'b1;
    gate_open_time = -1.0;
    clear_core();
    hold_through_reset();
    ring_drop_pending = 1'b1;
    #0.01;
    if (frag_ready != 0 || alloc_valid != 0 || efree_ready)
      fail($sformatf("cycle %0d: a port stays open after rst_n falls", cycle));
  end

  // Every fragment port holds a descriptor through the reset, with a buffer of another bank so that the block
  // discards it, and the egress-free port holds a chain until just before initialization ends.
  function automatic void hold_through_reset();
    for (int port = 0; port < PORTS; port++) begin
      frag_now[port] = make_fragment(port, 1'b1, 1'b1, 1'b0);
      frag_now[port].buffer = 12'(((port + 1) % BANKS) * BANK_BUFFERS + port);
      frag_now[port].lender = -1;
      frag_on[port] = 1'b1;
      next_frag_valid[port] = 1'b1;
      next_frag_data[64*port +: 64] = fragment(frag_now[port].context_number, frag_now[port].buffer,
                                               frag_now[port].length, 1'b1, 1'b1, 1'b0);
    end
    next_alloc_ready = '1;
    efree_now.head = 12'h000;
    efree_now.tail = 12'h001;
    efree_now.count = 10'd2;
    efree_on = 1'b1;
    efree_stale = 1'b1;
    next_efree_valid = 1'b1;
    next_fdesc_ready = '0;
    next_pon_tick = 1'b0;
    ticks_wanted = 0;
    tick_phase = 0;
  endfunction

  // ring answers
  function automatic logic [53:0] answer(logic [53:0] frame, logic [1:0] status, logic [31:0] data);
    logic [53:0] reply = frame;
    reply[47] = 1'b1;
    reply[45:44] = status;
    reply[31:0] = frame[46] ? frame[31:0] : (status == RING_DONE ? data : 32'd0);
    return reply;
  endfunction

  // A response is taken in any free slot after its earliest edge, because it can wait for the acknowledge of
  // the request before. Its exact edge is left to the model.
  function automatic void check_ring_out();
    if (ring_expected.size() > 0 && ring_expected[0].due == ring_cycle) begin
      ring_frame_t want = ring_expected.pop_front();
      if (!ring_out_valid || ring_out_data != want.frame)
        fail($sformatf("ring cycle %0d: ring_out %b %h, expected %h", ring_cycle, ring_out_valid, ring_out_data,
                       want.frame));
      if (want.completes) begin
        ring_status = want.frame[45:44];
        ring_rdata = want.frame[31:0];
        ring_done = 1'b1;
        ring_answers++;
      end
    end else if (ring_out_valid && ring_pending && ring_cycle > ring_capture + RING_READY) begin
      logic [53:0] reply = ring_out_data;
      if (reply[53:48] != NODE || !reply[47] || reply[46] != ring_held[46] || reply[43:32] != ring_held[43:32] ||
          reply[45])
        fail($sformatf("ring cycle %0d: response %h to request %h", ring_cycle, reply, ring_held));
      if (ring_held[46] && reply[31:0] != ring_held[31:0])
        fail($sformatf("ring cycle %0d: write response %h does not echo %h", ring_cycle, reply, ring_held));
      if (!ring_held[46] && reply[44] && reply[31:0] != 0)
        fail($sformatf("ring cycle %0d: error response %h carries data", ring_cycle, reply));
      ring_status = reply[45:44];
      ring_rdata = reply[31:0];
      ring_pending = 1'b0;
      ring_done = 1'b1;
      ring_answers++;
      if (batch_waiting && ring_held == batch_current.frame) begin
        batch_waiting = 1'b0;
        if (ring_status != RING_DONE || ring_rdata != batch_current.value)
          fail($sformatf("ring read of %0d:%02h: status %0d data %0d, expected %0d", ring_held[43:40],
                         ring_held[39:32], ring_status, ring_rdata, batch_current.value));
      end
    end else if (ring_out_valid) begin
      fail($sformatf("ring cycle %0d: unexpected frame %h", ring_cycle, ring_out_data));
    end else if (ring_out_data != 0) begin
      fail($sformatf("ring cycle %0d: ring_out_data %h while ring_out_valid is low", ring_cycle, ring_out_data));
    end
    if (ring_pending && ring_cycle - ring_capture > RING_WAIT)
      fail($sformatf("ring cycle %0d: request %h was never answered", ring_cycle, ring_held));
  endfunction

  // sampled ring frame
  function automatic void classify_ring_in();
    bit mine = ring_in_valid && !ring_in_data[47] && ring_in_data[53:48] == NODE;
    bit waited = ring_waiting && ring_in_data == ring_wait_frame;
    if (ring_down || ring_cycle < ring_run_edge)
      return;
    if (ring_in_valid && !mine) begin
      ring_expected.push_back('{ring_cycle + 1, ring_in_data, 1'b0});
    end else if (mine && core_down_ring) begin
      ring_expected.push_back('{ring_cycle + 1, answer(ring_in_data, RING_ERROR, 32'd0), waited});
      ring_refused = ring_refused | waited;
    end else if (mine && ring_pending) begin
      ring_expected.push_back('{ring_cycle + 1, answer(ring_in_data, RING_BUSY, 32'd0), waited});
    end else if (mine) begin
      ring_pending = 1'b1;
      ring_capture = ring_cycle;
      ring_capture_cycle = cycle;
      ring_held = ring_in_data;
    end
  endfunction

  // a response loaded before a reset still leaves, so requests are dropped after that check
  always @(posedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n && ring_reset_edges < 2)
      ring_reset_edges++;
    if (ring_compare_on) begin
      compare_ring();
      check_ring_out();
    end
    if (ring_drop_pending || (!ring_rst_n && !ring_down)) begin
      if (ring_pending)
        ring_dropped = 1'b1;
      ring_pending = 1'b0;
      batch_waiting = 1'b0;
      ring_drop_pending = 1'b0;
    end
    if (!ring_rst_n) begin
      ring_down = 1'b1;
      ring_run_edge = 1 << 30;
      ring_expected.delete();
    end else begin
      if (ring_down)
        ring_run_edge = ring_cycle + 2;
      ring_down = 1'b0;
    end
    if (ring_compare_on)
      classify_ring_in();

    // core seen out of reset
    if (gate_open_time > 0.0 && $realtime > gate_open_time) begin
      ring_edges_since_gate++;
      if (ring_edges_since_gate == 4)
        core_down_ring = 1'b0;
    end

    // next ring frame
    next_ring_valid = 1'b0;
    next_ring_data = '0;
    if (ring_sends.size() > 0) begin
      next_ring_valid = 1'b1;
      next_ring_data = ring_sends.pop_front();
    end else if (ring_batch.size() > 0 && !ring_pending && !batch_waiting && !ring_down) begin
      batch_current = ring_batch.pop_front();
      batch_waiting = 1'b1;
      next_ring_valid = 1'b1;
      next_ring_data = batch_current.frame;
    end
  end

  always @(negedge ring_clk) begin
    // as on the core side, from the second edge in reset on, since a
    // netlist starts from random register values and its clock may fall at
    // time 0
    if (ring_reset_edges >= 2)
      ring_compare_on = 1'b1;
    ring_in_valid = next_ring_valid;
    ring_in_data = next_ring_data;
  end

  initial begin
    @(posedge clk);
    #(WATCHDOG_CYCLES * period_ns);
    fail("watchdog: the run did not finish");
  end

  // steps run between edges
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // work left in the reference model at the last edge
  bit [SLICES-1:0] slice_working;
  bit [BANKS-1:0]  bank_working;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice_work
    always @(posedge clk) begin
      bit working;
      working = model.g_slice[s].u_slice.ctl != 4'd0 || model.g_slice[s].u_slice.tick_pending ||
                model.g_slice[s].u_slice.pq_count != 0;
      for (int kind = 0; kind < 3; kind++)
        working |= model.g_slice[s].u_slice.queue_count[kind] != 0;
      for (int entry = 0; entry < $size(model.g_slice[s].u_slice.ent_valid); entry++)
        working |= model.g_slice[s].u_slice.ent_valid[entry];
      slice_working[s] = working;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_work
    always @(posedge clk)
      bank_working[b] = model.stored[b] != 0 || model.out_valid[b];
  end

  function automatic bit run_idle();
    return slice_working == 0 && bank_working == 0 && ticks_wanted == 0 && tick_phase == 0 && framers_idle() &&
           !efree_on && (returns_held || returns.size() == 0);
  endfunction

  // The wait ends before its limit once the reference model has nothing left to do. Its first cycles let a tick
  // reach the slices.
  task automatic wait_idle(int most);
    int waited = IDLE_FIRST;
    wait_cycles(IDLE_FIRST);
    while (waited < most && !run_idle()) begin
      wait_cycles(1);
      waited++;
    end
  endtask

  // ring transaction
  task automatic ring_access(bit write, int unit, logic [7:0] register, logic [31:0] data, output logic [1:0] status,
                             output logic [31:0] rdata);
    int guard = 0;
    while (ring_pending || ring_sends.size() > 0 || ring_batch.size() > 0 || batch_waiting)
      @(negedge ring_clk);
    ring_done = 1'b0;
    ring_dropped = 1'b0;
    ring_refused = 1'b0;
    ring_wait_frame = ring_request(NODE, write, 4'(unit), register, data);
    ring_waiting = 1'b1;
    ring_sends.push_back(ring_wait_frame);
    while (!ring_done && !ring_dropped && guard < RING_WAIT) begin
      @(negedge ring_clk);
      guard++;
    end
    ring_waiting = 1'b0;
    if (!ring_done)
      fail($sformatf("ring request %0d:%02h got no response", unit, register));
    status = ring_status;
    rdata = ring_rdata;
  endtask

  task automatic ring_expect(bit write, int unit, logic [7:0] register, logic [31:0] data, logic [1:0] status,
                             logic [31:0] value);
    logic [1:0] got_status;
    logic [31:0] got;
    ring_access(write, unit, register, data, got_status, got);
    if (got_status != status || (!write && status == RING_DONE && got != value))
      fail($sformatf("ring %s of %0d:%02h: status %0d data %0d, expected status %0d data %0d",
                     write ? "write" : "read", unit, register, got_status, got, status, value));
  endtask

  task automatic ring_read(int unit, logic [7:0] register, logic [31:0] value);
    ring_expect(1'b0, unit, register, '0, RING_DONE, value);
  endtask

  task automatic ring_write(int unit, logic [7:0] register, logic [31:0] data);
    ring_expect(1'b1, unit, register, data, RING_DONE, '0);
  endtask

  task automatic batch_read(int unit, logic [7:0] register, int value);
    ring_read_t entry;
    entry.frame = ring_request(NODE, 1'b0, 4'(unit), register, '0);
    entry.value = 32'(value);
    ring_batch.push_back(entry);
  endtask

  // A ring access costs about 60 core cycles, so only some runs read every register.
  task automatic read_counters(bit every);
    int guard = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      batch_read(slice, REG_ACCEPTED, accepted[slice]);
      batch_read(slice, REG_WRONG_BANK, wrong_bank[slice]);
      if (uncertain[slice] == 0)
        batch_read(slice, REG_ORPHANS, orphans[slice]);
      batch_read(slice, REG_FRAMES, frames[slice]);
      batch_read(slice, REG_EXPIRED, expired[slice]);
      batch_read(slice, REG_RETURNED, returned[slice]);
      if (every) begin
        if (!REVISED)
          batch_read(slice, REG_STATUS, 1);
        batch_read(slice, REG_TIMEOUT, timeout[slice]);
        if (uncertain[slice] == 0)
          batch_read(slice, REG_COLLIDED, 0);
        batch_read(slice, REG_TOO_LONG, 0);
      end
    end
    if (every)
      batch_read(UNIT_BUFMGR, REG_STATUS, 1);
    for (int bank = 0; bank < BANKS; bank++) begin
      int free = 0;
      for (int index = 0; index < BANK_BUFFERS; index++)
        free += ledger.place[bank * BANK_BUFFERS + index] inside {IN_FREE_LIST, RETURNING, ON_OFFER};
      batch_read(UNIT_BUFMGR, REG_FREE + 8'(bank), free);
    end
    batch_read(UNIT_TOP, REG_TICK, tick_number);
    while ((ring_batch.size() > 0 || batch_waiting) && guard < 60 * RING_WAIT) begin
      wait_ring(1);
      guard++;
    end
    if (ring_batch.size() > 0 || batch_waiting)
      fail("the register reads at the end of the run were not answered");
    for (int slice = 0; slice < SLICES; slice++)
      if (uncertain[slice] > 0)
        read_collided(slice);
    if (every && REVISED)
      for (int slice = 0; slice < SLICES; slice++)
        read_status_ready(slice);
  endtask

  // init_done set and no other bit but sweep_yield, which an arrival that
  // won a collision unseen at the ports may have set
  task automatic read_status_ready(int slice);
    logic [1:0] status;
    logic [31:0] data;
    ring_access(1'b0, slice, REG_STATUS, '0, status, data);
    if (status != RING_DONE || (data & 32'hffff_fffd) != 32'd1)
      fail($sformatf("ring read of %0d:01: status %0d data %0h", slice, status, data));
  endtask

  // each uncertain fragment is an orphan, a collision or part of the expired chain
  task automatic read_collided(int slice);
    logic [1:0] status;
    logic [31:0] orphans_read;
    logic [31:0] collided_read;
    ring_access(1'b0, slice, REG_ORPHANS, '0, status, orphans_read);
    ring_access(1'b0, slice, REG_COLLIDED, '0, status, collided_read);
    $display("slice %0d: %0d fragments after an expiry, %0d collided", slice, uncertain[slice], collided_read);
    if (collided_read > uncertain[slice] || orphans_read + collided_read > orphans[slice] ||
        orphans_read + collided_read + uncertain[slice] < orphans[slice])
      fail($sformatf("slice %0d: ORPHANS %0d and COLLIDED %0d, with %0d orphans expected, %0d of them uncertain",
                     slice, orphans_read, collided_read, orphans[slice], uncertain[slice]));
  endtask

  function automatic bit framers_idle();
    for (int port = 0; port < PORTS; port++) begin
      if (frag_on[port])
        return 1'b0;
      for (int stream = 0; stream < 4; stream++)
        if (streams[port * 4 + stream].size() > 0)
          return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_framers(int limit);
    int guard = 0;
    while ((!framers_idle() || (returns.size() > 0 && !returns_held) || efree_on) && guard < limit) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= limit)
      fail("the framers and the queue manager did not finish");
  endtask

  // close open frames, return held buffers as orphans
  task automatic quiesce();
    new_frames = 1'b0;
    wrong_percent = 0;
    framers_on = 1'b1;
    ready_percent = 100;
    fdesc_percent = 100;
    for (int port = 0; port < PORTS; port++)
      hold_target[port] = 2;
    wait_framers(40000);
    for (int key = 0; key < PORTS * CONTEXTS; key++)
      if (state[key] != IDLE) begin
        streams[(key / CONTEXTS) * 4].push_back(make_fragment(key % CONTEXTS, 1'b0, 1'b1, 1'b1));
        planned[key] = 1'b0;
      end
    wait_framers(40000);
    for (int port = 0; port < PORTS; port++)
      hold_target[port] = 0;
    wait_cycles(4);
    for (int port = 0; port < PORTS; port++) begin
      int spare = held[port].size() - streams[port * 4].size();
      for (int index = 0; index < spare; index++)
        streams[port * 4].push_back(make_fragment(CONTEXTS - 1, 1'b0, 1'b0, 1'b0));
    end
    wait_framers(40000);
    for (int port = 0; port < PORTS; port++)
      if (held[port].size() != 0)
        fail($sformatf("framer %0d still holds %0d buffers", port, held[port].size()));
    wait_idle(200);
    if (ledger.count(IN_CHAIN) != 0 || ledger.count(AT_QUEUE) != 0 || ledger.count(AT_FRAMER) != 0)
      fail("buffers are left in chains after the run");
  endtask

  // the queue manager keeps its chains
  task automatic settle();
    new_frames = 1'b0;
    wrong_percent = 0;
    ready_percent = 100;
    fdesc_percent = 100;
    returns_held = 1'b1;
    for (int queue = 0; queue < PORTS * 4; queue++)
      streams[queue].delete();
    wait_framers(40000);
    for (int port = 0; port < PORTS; port++)
      hold_target[port] = 0;
    wait_idle(200);
  endtask

  task automatic finish_run(bit full_return, bit every);
    if (full_return)
      quiesce();
    else
      settle();
    read_counters(every);
    $display("ring answers: %0d, frame descriptors: %0d", ring_answers, descriptors_seen);
    end_case();
  endtask

  // the last case of a list ends the run
  task automatic end_case();
    if (!last_case)
      return;
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic set_traffic(int frames_from, int frames_to, int hold);
    framers_on = 1'b1;
    new_frames = 1'b1;
    streams_used = 1;
    frame_min = frames_from;
    frame_max = frames_to;
    length_max = 1500;
    error_percent = 0;
    orphan_percent = 0;
    abort_percent = 0;
    wrong_percent = 0;
    abandon_percent = 0;
    ready_percent = 100;
    fdesc_percent = 100;
    return_delay = 0;
    context_base = 0;
    context_span = CONTEXTS;
    for (int port = 0; port < PORTS; port++) begin
      hold_target[port] = hold;
      port_on[port] = 1'b1;
    end
  endtask

  task automatic measure(int warm, int window, output real rate);
    wait_cycles(warm);
    measured_cycles = 0;
    measured_frags = 0;
    model_frags = 0;
    measuring = 1'b1;
    wait_cycles(window);
    measuring = 1'b0;
    rate = real'(measured_frags) / real'(measured_cycles);
    if (model_frags != measured_frags)
      fail($sformatf("the design accepted %0d fragments and the model %0d", measured_frags, model_frags));
  endtask

  // sustained workload: frames of 4 to 8 buffers, uniform, back to back on every port
  task automatic run_workload();
    real rate;
    set_traffic(4, 8, 6);
    measure(200, 1500, rate);
    $display("frame mix: 4 to 8 buffers, uniform, 6 on average; %0d descriptors so far", descriptors_seen);
    $display("FIGURE frags_per_cycle %0.4f", rate);
    if (rate < 3.96)
      fail($sformatf("fragment rate %0.4f is under 3.96", rate));
    finish_run(1'b1, 1'b0);
  endtask

  // one-buffer frames, bound by egress free
  task automatic run_one_buffer();
    real rate;
    set_traffic(1, 1, 6);
    measure(1500, 400, rate);
    $display("FIGURE one_buffer_frags_per_cycle %0.4f", rate);
    if (rate > 1.0 || rate < 0.9)
      fail($sformatf("one-buffer rate %0.4f is not the egress-bound rate of one a cycle", rate));
    finish_run(1'b0, 1'b0);
  endtask


  // ordering race on empty banks (R13)
  task automatic run_ordering();
    int guard;
    set_traffic(1, 1, BANK_BUFFERS);
    new_frames = 1'b0;
    return_delay = 0;
    guard = 0;
    while (ledger.count(AT_FRAMER) < BUFFERS && guard < 2000) begin
      wait_cycles(1);
      guard++;
    end
    wait_cycles(8);
    if (ledger.count(AT_FRAMER) != BUFFERS || alloc_valid != 0)
      fail("the framers could not empty the banks");
    for (int bank = 0; bank < BANKS; bank++)
      strict_on[bank] = 1'b1;
    for (int round = 0; round < 8; round++) begin
      int first_port = round % 2 == 0 ? 0 : BANKS;
      for (int bank = 0; bank < BANKS; bank++) begin
        int port = first_port + bank;
        int count = 2 + (round / 2 + bank) % 5;
        int number = 16 * round + bank;
        for (int index = 0; index < count; index++)
          streams[port * 4].push_back(make_fragment(number, index == 0, index == count - 1,
                                                    round % 2 == 0 && index == count - 1));
      end
      wait_framers(4000);
      guard = 0;
      while (guard < 400) begin
        bit busy = 1'b0;
        for (int bank = 0; bank < BANKS; bank++)
          if (strict_order[bank].size() > 0 || alloc_valid != 0)
            busy = 1'b1;
        if (!busy)
          break;
        wait_cycles(1);
        guard++;
      end
      if (guard >= 400)
        fail($sformatf("round %0d: returned chains did not come back on the allocation ports", round));
    end
    for (int bank = 0; bank < BANKS; bank++)
      strict_on[bank] = 1'b0;
    finish_run(1'b0, 1'b0);
  endtask

  // register ring
  task automatic run_ring();
    logic [1:0] status;
    logic [31:0] data;
    int written[SLICES] = '{0, 16383, 5, 300};
    logic [7:0] slice_unmapped[8] = '{8'h02, 8'h03, 8'h0c, 8'h0f, 8'h10, 8'h40, 8'h81, 8'hff};
    logic [7:0] bank_unmapped[3] = '{8'h00, 8'h07, 8'h10};

    // ticks come before TIMEOUT is lowered, since every tick after a lowering scans all contexts
    ticks_wanted = 3;
    wait_idle(100);
    ring_read(UNIT_TOP, REG_TICK, 32'd3);
    ring_write(UNIT_TOP, REG_TICK, 32'h1fff);
    ring_read(UNIT_TOP, REG_TICK, 32'd3);
    for (int slice = 0; slice < SLICES; slice++) begin
      ring_read(slice, REG_TIMEOUT, 32'(TIMEOUT_RESET));
      ring_read(slice, REG_STATUS, 32'd1);
      for (int index = 2 * slice; index < 2 * slice + 2; index++)
        ring_expect(1'b0, slice, slice_unmapped[index], '0, RING_ERROR, '0);
    end
    ring_read(UNIT_BUFMGR, REG_STATUS, 32'd1);
    ring_read(UNIT_BUFMGR, REG_FREE + 8'd7, 32'(BANK_BUFFERS));
    foreach (bank_unmapped[index])
      ring_expect(1'b0, UNIT_BUFMGR, bank_unmapped[index], '0, RING_ERROR, '0);
    ring_expect(1'b0, UNIT_TOP, 8'h01, '0, RING_ERROR, '0);
    ring_expect(1'b1, UNIT_TOP, 8'h80, 32'h0bad_cafe, RING_ERROR, '0);
    for (int unit = 6; unit < 16; unit += 3)
      ring_expect(unit % 2 == 1, unit, 8'(unit), 32'h5a5a_0000 + 32'(unit), RING_ERROR, '0);

    // writes
    for (int slice = 0; slice < SLICES; slice++) begin
      ring_write(slice, REG_TIMEOUT, 32'hffff_c000 | 32'(written[slice]));
      timeout[slice] = written[slice] == 0 ? 1 : written[slice];
      ring_read(slice, REG_TIMEOUT, 32'(timeout[slice]));
      if (slice % 3 == 0) begin
        ring_write(slice, REG_STATUS, 32'hffff_ffff);
        ring_read(slice, REG_STATUS, 32'd1);
        ring_write(slice, REG_FRAMES, 32'h1234_5678);
        ring_read(slice, REG_FRAMES, 32'd0);
      end
    end
    ring_write(UNIT_BUFMGR, REG_STATUS, 32'h0);
    ring_write(UNIT_BUFMGR, REG_FREE + 8'd3, 32'h3ff);
    ring_read(UNIT_BUFMGR, REG_FREE + 8'd3, 32'(BANK_BUFFERS));

    // busy answers
    for (int round = 0; round < 3; round++) begin
      int unit = round == 0 ? 1 : round == 1 ? UNIT_BUFMGR : UNIT_TOP;
      while (ring_pending || ring_sends.size() > 0)
        wait_ring(1);
      ring_done = 1'b0;
      ring_sends.push_back(ring_request(NODE, 1'b0, 4'(unit), REG_STATUS, '0));
      ring_sends.push_back(ring_request(NODE, 1'b1, 4'(unit), REG_TIMEOUT, 32'hdead_beef));
      while (!ring_done)
        wait_ring(1);
    end

    // frames passed on
    for (int round = 0; round < 4; round++) begin
      while (ring_pending || ring_sends.size() > 0)
        wait_ring(1);
      ring_done = 1'b0;
      ring_sends.push_back(ring_request(NODE, 1'b0, 4'(round), REG_STATUS, '0));
      for (int index = 0; index < 2 + 2 * round; index++) begin
        logic [53:0] frame = ring_request(6'(NODE + 1 + index), index[0], 4'(index), 8'(index), $urandom());
        if (index % 3 == 2) begin
          frame[53:48] = NODE;
          frame[47] = 1'b1;
        end
        ring_sends.push_back(frame);
      end
      while (!ring_done)
        wait_ring(1);
    end

    // reads beside traffic
    set_traffic(1, 6, 6);
    error_percent = 20;
    orphan_percent = 5;
    abort_percent = 5;
    wrong_percent = 3;
    streams_used = 2;
    for (int step = 0; step < 6; step++) begin
      ring_access(1'b0, step, step == UNIT_TOP ? REG_TICK : REG_STATUS, '0, status, data);
      if (status != RING_DONE)
        fail($sformatf("ring read of unit %0d failed in traffic with status %0d", step % 6, status));
    end
    finish_run(1'b1, 1'b1);
  endtask

  // request in flight
  task automatic wait_capture(logic [53:0] frame);
    while (ring_pending || ring_sends.size() > 0)
      wait_ring(1);
    ring_done = 1'b0;
    ring_dropped = 1'b0;
    ring_sends.push_back(frame);
    while (!(ring_pending && ring_sends.size() == 0))
      wait_ring(1);
  endtask

  // ring reset alone (R4)
  task automatic run_ring_reset();
    set_traffic(2, 6, 6);
    error_percent = 10;
    wait_cycles(200);
    ring_read(UNIT_BUFMGR, REG_STATUS, 32'd1);
    for (int round = 0; round < 2; round++) begin
      wait_capture(ring_request(NODE, 1'b0, 4'(round == 0 ? UNIT_BUFMGR : 2), REG_STATUS, '0));
      #2.3 ring_rst_n = 1'b0;
      ring_sends.push_back(ring_request(NODE, 1'b0, 4'(UNIT_TOP), REG_TICK, '0));
      ring_sends.push_back(ring_request(6'(NODE + 1), 1'b0, 4'(UNIT_TOP), REG_TICK, '0));
      #(RESET_NS);
      ring_rst_n = 1'b1;
      if (ring_done)
        fail("the request in flight at the ring reset was answered");
      if (!ring_dropped)
        fail("the request in flight at the ring reset was not dropped");

      // first request after the reset
      @(posedge ring_clk);
      @(negedge ring_clk);
      ring_done = 1'b0;
      ring_dropped = 1'b0;
      ring_sends.push_back(ring_request(NODE, 1'b0, 4'(UNIT_BUFMGR), REG_STATUS, '0));
      wait_ring(2);
      if (!ring_pending || ring_capture != ring_run_edge)
        fail($sformatf("the request at ring edge %0d was not taken when the ring side ran again", ring_run_edge));
      while (!ring_done)
        wait_ring(1);
      if (ring_status != RING_DONE || ring_rdata != 32'd1)
        fail("the first request after the ring reset was not answered normally");
      wait_cycles(100);
    end
    finish_run(1'b1, 1'b0);
  endtask

  // status during initialization
  function automatic logic [1:0] status_in_initialization(int unit, int sampled);
    int since = sampled - release_edge;
    if (unit == UNIT_TOP)
      return RING_DONE;
    if (unit == UNIT_BUFMGR)
      return since <= BANK_LAST_ERROR ? RING_ERROR : RING_DONE;
    return since <= SLICE_LAST_ERROR ? RING_ERROR : RING_DONE;
  endfunction

  // core reset alone (R4, R11)
  task automatic run_core_reset();
    logic [1:0] status;
    logic [31:0] data;
    set_traffic(1, 8, 6);
    error_percent = 15;
    orphan_percent = 5;
    abort_percent = 5;
    streams_used = 2;
    context_span = 8;
    for (int round = 0; round < 3; round++) begin
      wait_cycles(150 + 97 * round);
      // The reset comes a few edges after a frame's last fragment, so that its descriptor is dropped inside
      // the slice.
      wait_capture(ring_request(NODE, 1'b0, 4'(round == 1 ? UNIT_BUFMGR : round), REG_ACCEPTED, '0));
      closed_edge = -1;
      while (closed_edge < 0)
        @(posedge clk);
      repeat (2 + round) @(posedge clk);
      #0.3 rst_n = 1'b0;
      while (ring_pending || ring_sends.size() > 0)
        wait_ring(1);
      if (ring_done)
        fail("the request in flight at the core reset was answered");
      for (int step = 0; step < 3; step++)
        ring_expect(1'b0, step, REG_STATUS, '0, RING_ERROR, '0);
      #(RESET_NS);
      @(posedge clk);
      #0.4 rst_n = 1'b1;

      // requests around the end of initialization
      while (release_edge < 0 || cycle - release_edge < FRAG_FIRST + 60) begin
        int unit = draw(0, 5);
        ring_access(1'b0, unit, unit == UNIT_TOP ? REG_TICK : REG_STATUS, '0, status, data);
        if (ring_refused)
          continue;
        if (status != status_in_initialization(unit, ring_capture_cycle + 5))
          fail($sformatf("ring read of unit %0d sampled %0d edges after the reset: status %0d", unit,
                         ring_capture_cycle + 5 - release_edge, status));
        if (status == RING_DONE && data != (unit == UNIT_TOP ? 32'd0 : 32'd1))
          fail($sformatf("ring read of unit %0d after the reset read %0d", unit, data));
      end
      set_traffic(1, 8, 6);
      error_percent = 15;
      orphan_percent = 5;
      streams_used = 2;
      context_span = 8;
    end
    wait_cycles(150);
    finish_run(1'b1, 1'b0);
  endtask

  // Traffic stops around each tick, because the scan that follows a lowered timeout claims every context and
  // would collide with arrivals.
  task automatic tick_round(int quiet, int abandon);
    set_traffic(1, 5, 6);
    abandon_percent = abandon;
    error_percent = 10;
    wait_cycles(300);
    new_frames = 1'b0;
    wait_framers(4000);
    wait_cycles(20);
    ticks_wanted = 1;
    wait_idle(quiet);
  endtask

  // fragments of one frame straight onto a framer's first stream
  function automatic void push_frame(int port, int number, int count, bit closes);
    for (int index = 0; index < count; index++)
      streams[port * 4].push_back(make_fragment(number, index == 0, closes && index == count - 1, 1'b0));
  endfunction

  task automatic set_timeouts(int first, int second);
    for (int slice = 0; slice < SLICES; slice++) begin
      timeout[slice] = slice % 2 == 0 ? first : second;
      ring_write(slice, REG_TIMEOUT, 32'(timeout[slice]));
    end
  endtask

  task automatic read_expired();
    for (int slice = 0; slice < SLICES; slice++)
      ring_read(slice, REG_EXPIRED, 32'(expired[slice]));
  endtask

  // Ticks reach every slice, and frames expire at their own deadlines: after a cascade from level 1, and after
  // a lowered timeout, where contexts still filed under the old one are opened again and only the scan finds
  // them.
  task automatic run_ticks();
    int opened;
    int pointer[PORTS];
    int refiled;

    // Frames filed in a level-0 slot open again in the next tick under a timeout above 255, so that the walk of
    // that slot refiles them into level 1. Slice 3 raises its timeout once more before the walk, so its refiles
    // miss the held slot and go through the wheel SRAM.
    set_timeouts(4, 4);
    ticks_wanted = 1;
    wait_idle(100);
    refiled = tick_number;
    set_traffic(1, 1, 6);
    new_frames = 1'b0;
    for (int round = 0; round < 2; round++) begin
      for (int slice = 0; slice < SLICES; slice++)
        for (int number = 64; number < 72; number++) begin
          push_frame(4 * slice + 1, number, 1, 1'b0);
          planned[(4 * slice + 1) * CONTEXTS + number] = 1'b1;
        end
      wait_framers(4000);
      if (round == 0)
        set_timeouts(300, 296);
      ticks_wanted = 1;
      wait_idle(100);
    end
    timeout[3] = 600;
    ring_write(3, REG_TIMEOUT, 32'd600);
    while (tick_number != refiled + 4) begin
      ticks_wanted = 1;
      wait_idle(100);
    end
    opened = tick_number;
    tick_round(100, 60);

    // Between the slots that hold frames, ticks come faster than the sweep takes them, so that a pending tick
    // is replaced by the next.
    while (tick_number < opened + 301) begin
      int next = tick_number + 1;
      bit slow = next < opened + 4 || (next > 248 && next < 260) || next > opened + 290;
      if (next == opened + 296 || next == opened + 300)
        read_expired();
      tick_period = slow ? 14 : 4;
      ticks_wanted = 1;
      while (tick_number != next)
        wait_cycles(1);
      if (next == 256 || next < opened + 4 || next == opened + 296 || next == opened + 300)
        wait_idle(400);
    end
    tick_period = 4;
    read_expired();
    for (int slice = 0; slice < SLICES; slice++)
      if (expired[slice] == 0)
        fail($sformatf("slice %0d expired no frame", slice));

    set_timeouts(4097, 4098);
    ticks_wanted = 1;
    wait_idle(100);
    for (int port = 0; port < PORTS; port++)
      pointer[port] = context_pointer[port];
    tick_round(100, 20);
    set_timeouts(2, 1);
    ticks_wanted = 1;
    wait_idle(TICK_QUIET);
    for (int port = 0; port < PORTS; port++)
      context_pointer[port] = pointer[port];
    tick_round(TICK_QUIET, 20);
    read_expired();
    finish_run(1'b1, 1'b1);
  endtask

  // The sweep walks a slot of abandoned frames while all four ports of every slice carry traffic on other
  // contexts. Each port interleaves four frames, so nearly every fragment claims an entry of its own, and the
  // lock table fills from both ends. Arrivals and sweep then meet on SRAM ports, lock entries and queues but
  // never on one key, so no fragment collides. The timeout is only ever raised, so no tick ends with a scan.
  task automatic run_sweep();
    int opened;
    set_timeouts(2, 3);
    ticks_wanted = 1;
    wait_idle(100);

    // In slices 0 and 1 a long frame opens on the last context of port 0's list in the tick that walks it. The
    // sweep meets the frame in flight, waits for its entry until the starvation guard holds the port, and then
    // refiles the context into the held level-0 slot.
    set_traffic(1, 1, 8);
    new_frames = 1'b0;
    opened = tick_number;
    for (int slice = 0; slice < 2; slice++)
      for (int number = 64; number <= 80; number++)
        push_frame(4 * slice, number, 2, 1'b1);
    wait_framers(4000);
    for (int step = 1; step <= 3; step++) begin
      ticks_wanted = 1;
      while (tick_number != opened + step)
        wait_cycles(1);
      wait_cycles(20);
      if (step >= 2)
        push_frame(4 * (step - 2), 64, 160, 1'b1);
      wait_framers(4000);
    end

    // Frames open alone in their lists, so the walk of their slot visits them first. Each tick sends the next
    // fragment of the frames due in it one cycle later than the tick before, so that some meet the sweep's claim.
    opened = tick_number;
    for (int round = 0; round < 15; round++) begin
      ticks_wanted = 1;
      while (tick_number != opened + round + 1)
        wait_cycles(1);
      wait_cycles(round);
      for (int port = 0; port < PORTS; port++) begin
        int due = round - 2 - (port / 4) % 2;
        if (due >= 0 && due < 12)
          streams[port * 4].push_back(make_fragment(96 + due, 1'b0, 1'b0, 1'b0));
      end
      wait_cycles(60);
      if (round < 12)
        for (int port = 0; port < PORTS; port++)
          push_frame(port, 96 + round, 1, 1'b0);
      wait_framers(4000);
    end

    set_traffic(2, 3, 6);
    abandon_percent = 100;
    context_span = 64;
    wait_cycles(400);
    new_frames = 1'b0;
    wait_framers(4000);

    // A timeout of 8 lets the frames left open under load expire within the run.
    set_timeouts(8, 8);
    ticks_wanted = 1;
    wait_idle(100);

    set_traffic(2, 6, 8);
    error_percent = 5;
    abandon_percent = 50;
    streams_used = 4;
    context_base = 128;
    context_span = 128;
    wait_cycles(300);
    for (int round = 0; round < 2; round++) begin
      ticks_wanted = 1;
      wait_cycles(500);
    end
    new_frames = 1'b0;
    wait_framers(4000);

    // five empty slots, then the deadlines of the three ticks under load
    opened = tick_number;
    tick_period = 14;
    ticks_wanted = 5;
    while (tick_number != opened + 5)
      wait_cycles(1);
    wait_idle(40);
    for (int round = 0; round < 3; round++) begin
      ticks_wanted = 1;
      wait_idle(300);
    end
    tick_period = 4;
    for (int slice = 0; slice < SLICES; slice++)
      if (expired[slice] == 0)
        fail($sformatf("slice %0d expired no frame", slice));
    finish_run(1'b1, 1'b1);
  endtask

  // Slice 0's sweep refiles contexts through the wheel SRAM while its lock table is full. Ports 0 and 1 open
  // frames on contexts 0 to 111 in one tick and open them again in the next, so that the walk of their slot two
  // ticks on refiles each of them into slot start + 3, which is not the held slot. Through that walk ports 0
  // and 2 send one-buffer frames on other contexts at the merge's full rate. In a cycle in which the claim
  // register holds port 2 and the sweep attempts a claim on port 0, the write-back engine leaves out every
  // arrival's entry, so the table stays full and the sweep takes low entries as they are written back. A
  // refiled port-1 context is then often the only entry that the engine could pick, and only its outstanding
  // wheel link keeps it from being written back before its new link is formed. The frames expire in the next
  // tick from the lists that the refiles built. Ports 12 to 14 give slice 3 the same load, because its lock
  // table then also has cycles in which entries 8 to 15 are the only ones ready for write-back.
  task automatic run_refile_load();
    int start;
    int guard;
    logic [1:0] status;
    logic [31:0] data;
    set_timeouts(2, 2);
    ticks_wanted = 1;
    wait_idle(100);
    set_traffic(1, 1, 8);
    new_frames = 1'b0;
    start = tick_number;

    // filed in slot start + 2
    for (int number = 0; number < 112; number++)
      for (int first = 0; first < PORTS; first += 12)
        for (int port = first; port < first + 2; port++) begin
          push_frame(port, number, 1, 1'b0);
          planned[port * CONTEXTS + number] = 1'b1;
        end
    wait_framers(4000);

    // opened again, and eight new frames a port filed in slot start + 3
    advance_to_tick(start + 1, 20);
    for (int number = 0; number < 120; number++)
      for (int first = 0; first < PORTS; first += 12)
        for (int port = first; port < first + 2; port++) begin
          push_frame(port, number, 1, 1'b0);
          planned[port * CONTEXTS + number] = 1'b1;
        end
    wait_framers(4000);

    // load through the walk of slot start + 2
    for (int index = 0; index < 300; index++)
      for (int first = 0; first < PORTS; first += 12)
        for (int port = first; port < first + 4; port += 2)
          push_frame(port, 144 + index % 112, 1, 1'b1);
    advance_to_tick(start + 2, 0);
    wait_framers(8000);

    // The walk of slot start + 3 can start well after its tick, because the tick waits for the loaded walk.
    advance_to_tick(start + 3, 0);
    guard = 0;
    do begin
      wait_idle(100);
      ring_access(1'b0, 0, REG_EXPIRED, '0, status, data);
      guard++;
    end while (data != 32'(expired[0]) && guard < 40);
    finish_run(1'b1, 1'b0);
  endtask

  task automatic advance_to_tick(int number, int quiet);
    ticks_wanted = 1;
    while (tick_number != number)
      wait_cycles(1);
    wait_cycles(quiet);
  endtask

  // Limits of the slices inside the top. A framer of slice 0 sends a frame
  // of 1,023 buffers from five. Meanwhile slice 3 lowers its timeout so that
  // a filed slot becomes the held slot again, with bank 5 emptied first so
  // that the chain that slice 3 returns from that slot is offered at once
  // and compared with the model. Last, a core reset falls in the cycle
  // before slice 1 discards a fragment that meets the sweep.
  task automatic run_limits();
    int start;
    set_traffic(1, 1, 0);
    new_frames = 1'b0;
    hold_target[0] = 5;
    hold_target[4] = 4;
    hold_target[5] = BANK_BUFFERS / 2;
    hold_target[7] = 2;
    hold_target[13] = BANK_BUFFERS / 2;
    timeout[1] = 4;
    timeout[3] = 3;
    ring_write(1, REG_TIMEOUT, 32'd4);
    ring_write(3, REG_TIMEOUT, 32'd3);
    while (held[0].size() < 5 || ledger.free_count[5] != 0)
      wait_cycles(1);
    start = tick_number;

    // one frame of 1,023 buffers and one more fragment
    reuse_sent = 0;
    reuse_spare = held[0].pop_back();
    reuse_port = 0;
    push_frame(0, 30, MAX_CHAIN + 1, 1'b0);

    // Slot start + 4 of slice 3 holds a frame of port 13 when its timeout
    // falls from 3 to 1, and slot start + 5 of slice 1 holds one of port 4.
    advance_to_tick(start + 1, 20);
    push_frame(13, 50, 1, 1'b0);
    push_frame(4, 96, 1, 1'b0);
    advance_to_tick(start + 2, 20);
    push_frame(13, 70, 1, 1'b0);
    timeout[3] = 1;
    ring_write(3, REG_TIMEOUT, 32'd1);
    advance_to_tick(start + 3, 100);
    advance_to_tick(start + 4, 20);
    wait_framers(4000);
    ring_read(0, REG_TOO_LONG, 32'd1);
    reuse_port = -1;

    // The fragment of port 4 enters the merge beside one of port 7, which
    // goes first, and claims context 96 in the cycle in which the sweep
    // claims it. The reset pulse covers one edge, so that the first reset
    // edge of the slices is the edge of the discard. Both waits follow from
    // the pipeline depths and hold only for this sequence.
    advance_to_tick(start + 5, 0);
    wait_cycles(COLLIDE_WAIT);
    push_frame(7, 200, 1, 1'b0);
    push_frame(4, 96, 1, 1'b0);
    wait_cycles(1);
    @(posedge clk);
    #0.3 rst_n = 1'b0;
    @(posedge clk);
    #0.3 rst_n = 1'b1;
    wait (release_edge >= 0);
    wait_cycles(FRAG_FIRST + 2);
    ring_read(1, REG_COLLIDED, 32'd0);
    end_case();
  endtask

  // random traffic
  task automatic run_random();
    logic [1:0] status;
    logic [31:0] data;
    for (int phase = 0; phase < 3; phase++) begin
      set_traffic(1, draw(2, 12), draw(2, 12));
      length_max = 16383;
      error_percent = draw(0, 30);
      orphan_percent = draw(0, 8);
      abort_percent = draw(0, 10);
      wrong_percent = draw(0, 5);
      streams_used = draw(1, 4);
      ready_percent = draw(30, 100);
      fdesc_percent = phase == 1 ? 5 : draw(20, 100);
      return_delay = phase == 2 ? 300 : draw(0, 20);
      ticks_wanted = 1;
      for (int step = 0; step < 4; step++) begin
        wait_cycles(draw(50, 200));
        ring_access(1'b0, draw(0, 5), REG_STATUS, '0, status, data);
      end
    end
    finish_run(1'b1, seed == 1);
  endtask

  // Slice 0's reference model seen edge by edge: sweep and arrival claims by
  // key, collisions, and the cycles in which it decodes a STATUS request,
  // each by the core edge that ends the cycle.
  int core_edge;
  int sweep_claim_edge[4 * CONTEXTS];
  int arrival_claim_edge[4 * CONTEXTS];
  int collision_edges[$];
  int status_edges[$];

  always @(posedge clk) begin
    core_edge++;
    if (model.g_slice[0].u_slice.ss3_valid)
      sweep_claim_edge[model.g_slice[0].u_slice.ss3_key] = core_edge - 1;
    if (model.g_slice[0].u_slice.s3_valid)
      arrival_claim_edge[{model.g_slice[0].u_slice.s3_port, model.g_slice[0].u_slice.s3_desc.frame_context}] =
        core_edge - 1;
    if (model.g_slice[0].u_slice.collided)
      collision_edges.push_back(core_edge - 1);
    if (model.g_slice[0].u_slice.req_valid && model.g_slice[0].u_slice.req_addr == REG_STATUS)
      status_edges.push_back(core_edge);
  end

  task automatic wait_edge(int edge_number);
    while (core_edge < edge_number)
      @(negedge clk);
  endtask

  // a ring request sampled at the given ring edge
  task automatic ring_access_at(int ring_edge, bit write, int unit, logic [7:0] register, logic [31:0] data,
                                output logic [1:0] status, output logic [31:0] rdata);
    int guard = 0;
    if (ring_cycle > ring_edge - 2)
      fail($sformatf("ring request for ring edge %0d set up at %0d", ring_edge, ring_cycle));
    while (ring_cycle < ring_edge - 2)
      @(negedge ring_clk);
    ring_done = 1'b0;
    ring_dropped = 1'b0;
    ring_refused = 1'b0;
    ring_wait_frame = ring_request(NODE, write, 4'(unit), register, data);
    ring_waiting = 1'b1;
    ring_sends.push_back(ring_wait_frame);
    while (!ring_done && !ring_dropped && guard < RING_WAIT) begin
      @(negedge ring_clk);
      guard++;
    end
    ring_waiting = 1'b0;
    if (!ring_done)
      fail($sformatf("ring request %0d:%02h got no response", unit, register));
    status = ring_status;
    rdata = ring_rdata;
  endtask

  // STATUS of slice 0 read, and in a second case cleared, over the ring in the
  // cycle in which a collision sets sweep_yield. Ring edges four apart are
  // 47.0035 core cycles apart, so a request sent a whole number of such steps
  // after a calibrating read is decoded that many times 47 cycles later. The
  // tick and the colliding fragment are then timed from that cycle, by the
  // delays that a first frame measures.
  task automatic run_sweep_yield_ring();
    int tick_lead;
    int fragment_lead;
    int start;
    bit read_met;
    bit clear_met;
    logic [1:0] status;
    logic [31:0] data;

    set_timeouts(1, 1);
    ticks_wanted = 1;
    wait_idle(100);
    set_traffic(1, 1, 8);
    new_frames = 1'b0;
    wait_cycles(100);

    // a frame opened and closed in one tick, and an orphan once its visit is over
    push_frame(0, 20, 2, 1'b1);
    wait_framers(4000);
    start = core_edge;
    sweep_claim_edge[20] = 0;
    ticks_wanted = 1;
    wait_idle(200);
    tick_lead = sweep_claim_edge[20] - start;
    start = core_edge;
    arrival_claim_edge[21] = 0;
    streams[0].push_back(make_fragment(21, 1'b0, 1'b0, 1'b0));
    wait_framers(4000);
    wait_cycles(40);
    fragment_lead = arrival_claim_edge[21] - start;
    $display("sweep claim %0d edges after the tick request, fragment claim %0d edges after its push", tick_lead,
             fragment_lead);
    if (sweep_claim_edge[20] == 0 || arrival_claim_edge[21] == 0)
      fail("the calibrating frame was not claimed");

    read_met = 1'b0;
    clear_met = 1'b0;
    for (int round = 0; round < 8 && !(read_met && clear_met); round++) begin
      int number = 30 + round;
      bit clear = read_met;
      int ring_edge;
      int decode;
      int collisions;
      push_frame(0, number, 1, 1'b0);
      planned[number] = 1'b1;
      wait_framers(4000);
      wait_cycles(50);
      status_edges.delete();
      ring_edge = ring_cycle + 3;
      ring_access_at(ring_edge, 1'b0, 0, REG_STATUS, '0, status, data);
      if (status_edges.size() != 1)
        fail("the calibrating STATUS read was not decoded once");
      decode = status_edges[0];
      while (ring_cycle + 2 > ring_edge) begin
        ring_edge += 4;
        decode += 47;
      end
      ring_edge += 4;
      decode += 47;
      if (decode - tick_lead <= core_edge + 2 || decode - fragment_lead <= core_edge + 2)
        fail("the collision cannot be set up in time");
      status_edges.delete();
      collisions = collision_edges.size();
      fork
        begin
          wait_edge(decode - tick_lead);
          ticks_wanted = 1;
        end
        begin
          wait_edge(decode - fragment_lead);
          streams[0].push_back(make_fragment(number, 1'b0, 1'b0, 1'b0));
        end
        ring_access_at(ring_edge, clear, 0, REG_STATUS, clear ? 32'd2 : 32'd0, status, data);
      join
      wait_framers(4000);
      wait_idle(100);
      if (collision_edges.size() != collisions + 1 || status_edges.size() != 1) begin
        fail($sformatf("round %0d: %0d collisions and %0d STATUS requests", round,
                       collision_edges.size() - collisions, status_edges.size()));
      end else if (collision_edges[$] != status_edges[0]) begin
        $display("round %0d: STATUS decoded at edge %0d, collision at %0d", round, status_edges[0],
                 collision_edges[$]);
      end else begin
        if (clear)
          $display("round %0d: STATUS cleared in the cycle of the collision", round);
        else
          $display("round %0d: STATUS read in the cycle of the collision", round);
        if (!clear && data != 32'd1)
          fail($sformatf("STATUS read in the cycle of the set reads %0h", data));
        read_met = read_met | !clear;
        clear_met = clear_met | clear;
      end
      if (!REVISED) begin
        uncertain[0]++;
        orphans[0]++;
      end
      ring_read(0, REG_STATUS, REVISED ? 32'd3 : 32'd1);
      if (REVISED)
        ring_write(0, REG_STATUS, 32'd2);
      ticks_wanted = 2;
      wait_idle(300);
    end
    if (!read_met || !clear_met)
      fail("no round met the collision with a STATUS read and a clear");
    ring_read(0, REG_STATUS, 32'd1);
    finish_run(1'b1, 1'b1);
  endtask

  initial begin
    string names[$];
    ledger = new();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    frag_valid = '0;
    frag_data = '0;
    alloc_ready = '0;
    fdesc_ready = '0;
    efree_valid = 1'b0;
    efree_head = '0;
    efree_tail = '0;
    efree_count = '0;
    pon_tick = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_node = NODE;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    next_frag_valid = '0;
    next_frag_data = '0;
    next_alloc_ready = '0;
    next_fdesc_ready = '0;
    next_efree_valid = 1'b0;
    next_pon_tick = 1'b0;
    next_ring_valid = 1'b0;
    for (int port = 0; port < PORTS; port++)
      context_pointer[port] = 0;
    next_ring_data = '0;
    cycle = 0;
    ring_cycle = 0;
    release_edge = -1;
    core_down = 1'b1;
    core_down_ring = 1'b1;
    ring_down = 1'b1;
    ring_run_edge = 1 << 30;
    gate_open_time = -1.0;
    ring_edges_since_gate = 0;
    compare_on = 1'b0;
    ring_compare_on = 1'b0;
    ring_reset_edges = 0;
    reset_edges = 0;
    tick_seen = 1'b1;
    efree_stale = 1'b0;
    measuring = 1'b0;
    last_progress = 0;
    ring_pending = 1'b0;
    ring_drop_pending = 1'b0;
    ring_done = 1'b0;
    ring_dropped = 1'b0;
    ring_waiting = 1'b0;
    ring_refused = 1'b0;
    batch_waiting = 1'b0;
    ring_answers = 0;
    descriptors_seen = 0;
    ticks_wanted = 0;
    tick_phase = 0;
    tick_period = 4;
    seed = 0;
    closed_edge = -1;
    reuse_port = -1;
    framers_on = 1'b0;
    new_frames = 1'b0;
    streams_used = 1;
    for (int buffer = 0; buffer < BUFFERS; buffer++)
      chain_next[buffer] = '0;
    set_traffic(1, 1, 0);
    framers_on = 1'b0;
    clear_core();
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    // the first half of the reset runs in scan mode, where the pins drive the resets directly
    scan_mode = 1'b1;
    #(RESET_NS / 2.0) scan_mode = 1'b0;
    #(RESET_NS / 2.0);
    #0.3 rst_n = 1'b1;
    #1.7 ring_rst_n = 1'b1;
    wait (release_edge >= 0);
    wait_cycles(FRAG_FIRST + 2);
    last_progress = cycle;

    split_names(test, names);
    foreach (names[index]) begin
      last_case = index == names.size() - 1;
      if (index > 0)
        restart_core();
      run_case(names[index]);
    end
  end

  task automatic run_case(string name);
    case (name)
      "workload": run_workload();
      "one_buffer": run_one_buffer();
      "ordering": run_ordering();
      "ring": run_ring();
      "ring_reset": run_ring_reset();
      "core_reset": run_core_reset();
      "ticks": run_ticks();
      "sweep": run_sweep();
      "random": run_random();
      "sweep_yield_ring": run_sweep_yield_ring();
      "limits": run_limits();
      "refile_load": run_refile_load();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Several cases, named by a list such as +test=sweep,refile_load, run in one simulation. Each ends with the
  // checks of a whole run, and a core reset of the bench's own length comes before the next.
  function automatic void split_names(string list, ref string names[$]);
    int first = 0;
    for (int index = 0; index <= list.len(); index++)
      if (index == list.len() || list[index] == ",") begin
        names.push_back(list.substr(first, index - 1));
        first = index + 1;
      end
  endfunction

  task automatic restart_core();
    @(posedge clk);
    #0.3 rst_n = 1'b0;
    #(RESET_NS);
    @(posedge clk);
    #0.4 rst_n = 1'b1;
    wait (release_edge >= 0);
    wait_cycles(FRAG_FIRST + 2);
    set_traffic(1, 1, 0);
    framers_on = 1'b0;
    new_frames = 1'b0;
    tick_period = 4;
    reuse_port = -1;
    closed_edge = -1;
    last_progress = cycle;
  endtask

endmodule
