module rts_bufmgr_tb;

  import linth_rts_tb_pkg::*;

  localparam int INIT_CYCLES = 128;
  localparam int REG_LATENCY = 3;
  localparam int LAST_ERROR_CYCLE = 126;
  localparam int SPLICE_TO_OFFER = 3;
  localparam int OFFER_WINDOW = 3;
  localparam int RESET_CYCLES = 40;
  localparam int WATCHDOG_CYCLES = 100000;

  // clock
  real period_ns = clock_period();
  logic clk;

  initial drive_clock(clk, period_ns);

  // design and model
  logic         rst_n;
  logic [15:0]  alloc_ready;
  logic [7:0]   bwr_valid;
  logic [279:0] bwr_data;
  logic         reg_req_valid;
  logic         reg_req_write;
  logic [7:0]   reg_req_addr;
  logic [31:0]  reg_req_wdata;
  logic         scan_en;
  logic [7:0]   scan_in;

  logic [15:0]  alloc_valid;
  logic [191:0] alloc_buf;
  logic [7:0]   bwr_ready;
  logic         reg_rsp_valid;
  logic         reg_rsp_error;
  logic [31:0]  reg_rsp_rdata;
  logic [7:0]   scan_out;

  logic [15:0]  model_alloc_valid;
  logic [191:0] model_alloc_buf;
  logic [7:0]   model_bwr_ready;
  logic         model_reg_rsp_valid;
  logic         model_reg_rsp_error;
  logic [31:0]  model_reg_rsp_rdata;
  logic [7:0]   model_scan_out;

  rts_bufmgr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .alloc_valid   (alloc_valid),
    .alloc_buf     (alloc_buf),
    .alloc_ready   (alloc_ready),
    .bwr_valid     (bwr_valid),
    .bwr_data      (bwr_data),
    .bwr_ready     (bwr_ready),
    .reg_req_valid (reg_req_valid),
    .reg_req_write (reg_req_write),
    .reg_req_addr  (reg_req_addr),
    .reg_req_wdata (reg_req_wdata),
    .reg_rsp_valid (reg_rsp_valid),
    .reg_rsp_error (reg_rsp_error),
    .reg_rsp_rdata (reg_rsp_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  rts_bufmgr_model model (
    .clk           (clk),
    .rst_n         (rst_n),
    .alloc_valid   (model_alloc_valid),
    .alloc_buf     (model_alloc_buf),
    .alloc_ready   (alloc_ready),
    .bwr_valid     (bwr_valid),
    .bwr_data      (bwr_data),
    .bwr_ready     (model_bwr_ready),
    .reg_req_valid (reg_req_valid),
    .reg_req_write (reg_req_write),
    .reg_req_addr  (reg_req_addr),
    .reg_req_wdata (reg_req_wdata),
    .reg_rsp_valid (model_reg_rsp_valid),
    .reg_rsp_error (model_reg_rsp_error),
    .reg_rsp_rdata (model_reg_rsp_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (model_scan_out)
  );

  typedef struct {
    int          due;
    bit          error;
    logic [31:0] data;
  } answer_t;

  typedef struct {
    bit          write;
    logic [7:0]  address;
    logic [31:0] data;
  } request_t;

  // bench state
  string        test;
  int           seed;
  int           cycle;
  int           release_edge;
  int           ready_edge;
  bit           was_reset;
  bit           compare_on;
  int           reset_edges;
  bit           stale_writes;
  buffer_ledger ledger;
  logic [11:0]  free_list[BANKS][$];
  logic [11:0]  held[BANKS][$];
  logic [34:0]  pending[BANKS][$];
  logic [11:0]  link[BUFFERS];
  int           spliced_at[BUFFERS];
  int           list_order[BUFFERS];
  int           appended[BANKS];
  bit           offer_valid[PORTS];
  logic [11:0]  offer_buf[PORTS];
  int           offer_order[PORTS];
  int           taken_count[BANKS];
  int           spliced_count[BANKS];
  request_t     requests[$];
  answer_t      answers[$];

  // traffic policy
  int ready_percent[PORTS];
  int ready_from[PORTS];
  int hold_limit[BANKS];
  int splice_from[BANKS];
  int write_percent;
  int chain_min;
  int chain_max;
  bit chain_shuffle;
  bit chain_pick;
  bit chain_on;
  int chain_length[BANKS];

  // measurement
  bit measuring;
  int measured_cycles;
  int measured_allocs;
  int measured_writes;
  int last_progress;
  int answered;

  logic [15:0]  next_alloc_ready;
  logic [7:0]   next_bwr_valid;
  logic [279:0] next_bwr_data;

  function automatic logic [11:0] offered(int port);
    return alloc_buf[12*port +: 12];
  endfunction

  function automatic int draw(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic void clear_state();
    ledger.clear();
    for (int bank = 0; bank < BANKS; bank++) begin
      free_list[bank].delete();
      held[bank].delete();
      pending[bank].delete();
      appended[bank] = 0;
      taken_count[bank] = 0;
      spliced_count[bank] = 0;
      for (int index = 0; index < BANK_BUFFERS; index++) begin
        free_list[bank].push_back(12'(bank * BANK_BUFFERS + index));
        list_order[bank * BANK_BUFFERS + index] = appended[bank]++;
      end
      chain_length[bank] = draw(chain_min, chain_max);
    end
    for (int port = 0; port < PORTS; port++) begin
      offer_valid[port] = 1'b0;
      offer_order[port] = -1;
    end
    for (int buffer = 0; buffer < BUFFERS; buffer++)
      spliced_at[buffer] = -BUFFERS;
    answers.delete();
  endfunction

  // scan_out is left out, because the layout stitches the chains and the final netlist drives it from their
  // last flops
  function automatic void compare_outputs();
    expect_model("alloc_valid", cycle, 256'(alloc_valid), 256'(model_alloc_valid));
    expect_model("alloc_buf", cycle, 256'(alloc_buf), 256'(model_alloc_buf));
    expect_model("bwr_ready", cycle, 256'(bwr_ready), 256'(model_bwr_ready));
    expect_model("reg_rsp_valid", cycle, 256'(reg_rsp_valid), 256'(model_reg_rsp_valid));
    expect_model("reg_rsp_error", cycle, 256'(reg_rsp_error), 256'(model_reg_rsp_error));
    expect_model("reg_rsp_rdata", cycle, 256'(reg_rsp_rdata), 256'(model_reg_rsp_rdata));
  endfunction

  // An offer may pass over the buffers waiting in the two staged registers, so it must be among the first three
  // of the list, and each port keeps list order.
  function automatic void observe_offers();
    for (int port = 0; port < PORTS; port++) begin
      int bank = port % BANKS;
      logic [11:0] buffer = offered(port);
      int position = -1;
      if (int'(buffer[11:9]) != bank)
        fail($sformatf("cycle %0d: port %0d shows buffer 0x%03h of another bank", cycle, port, buffer));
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
      for (int index = 0; index < OFFER_WINDOW && index < free_list[bank].size(); index++)
        if (free_list[bank][index] == buffer)
          position = index;
      if (position < 0)
        fail($sformatf("cycle %0d: port %0d offers 0x%03h, which is not among the first %0d of its free list",
                       cycle, port, buffer, OFFER_WINDOW));
      if (list_order[buffer] <= offer_order[port])
        fail($sformatf("cycle %0d: port %0d offers 0x%03h out of list order", cycle, port, buffer));
      if (cycle - spliced_at[buffer] < SPLICE_TO_OFFER)
        fail($sformatf("cycle %0d: buffer 0x%03h offered %0d cycles after its splice", cycle, buffer,
                       cycle - spliced_at[buffer]));
      free_list[bank].delete(position);
      ledger.move(buffer, IN_FREE_LIST, ON_OFFER, "offer");
      offer_valid[port] = 1'b1;
      offer_buf[port] = buffer;
      offer_order[port] = list_order[buffer];
    end
  endfunction

  function automatic void observe_takes();
    for (int port = 0; port < PORTS; port++)
      if (alloc_valid[port] && alloc_ready[port]) begin
        ledger.move(offer_buf[port], ON_OFFER, AT_FRAMER, "take");
        held[port % BANKS].push_back(offer_buf[port]);
        offer_valid[port] = 1'b0;
        taken_count[port % BANKS]++;
        if (measuring)
          measured_allocs++;
        last_progress = cycle;
      end
  endfunction

  function automatic void apply_write(int bank, logic [34:0] word);
    logic [11:0] first = word[12:1];
    logic [11:0] second = word[24:13];
    int count = int'(word[34:25]);
    if (!word[0]) begin
      link[first] = second;
      return;
    end
    spliced_count[bank] += count;
    for (int index = 0; index < count; index++) begin
      ledger.move(first, IN_CHAIN, IN_FREE_LIST, "splice");
      free_list[bank].push_back(first);
      list_order[first] = appended[bank]++;
      spliced_at[first] = cycle;
      if (index < count - 1)
        first = link[first];
    end
    if (first != second)
      fail($sformatf("bench chain of bank %0d ends at 0x%03h, not 0x%03h", bank, first, second));
  endfunction

  function automatic void observe_writes();
    for (int bank = 0; bank < BANKS; bank++)
      if (bwr_valid[bank] && bwr_ready[bank]) begin
        apply_write(bank, pending[bank].pop_front());
        if (measuring)
          measured_writes++;
        last_progress = cycle;
      end
  endfunction

  // FREE_k counts the takes up to the request's edge and the splices up to the edge before
  function automatic void expect_answer();
    answer_t answer;
    int bank = int'(reg_req_addr[2:0]);
    bit mapped = reg_req_addr == REG_STATUS || reg_req_addr[7:3] == 5'h01;
    answer.due = cycle + REG_LATENCY;
    answer.error = !mapped || cycle - release_edge <= LAST_ERROR_CYCLE;
    if (answer.error || reg_req_write)
      answer.data = '0;
    else if (reg_req_addr == REG_STATUS)
      answer.data = 32'd1;
    else
      answer.data = 32'(BANK_BUFFERS - taken_count[bank] + spliced_count[bank]);
    answers.push_back(answer);
  endfunction

  function automatic void observe_answer();
    if (answers.size() > 0 && answers[0].due == cycle) begin
      answer_t answer = answers.pop_front();
      if (!reg_rsp_valid)
        fail($sformatf("cycle %0d: no register response", cycle));
      if (reg_rsp_error != answer.error || reg_rsp_rdata != answer.data)
        fail($sformatf("cycle %0d: register response error %b data 0x%08h, expected %b 0x%08h", cycle,
                       reg_rsp_error, reg_rsp_rdata, answer.error, answer.data));
      answered++;
    end else if (reg_rsp_valid) begin
      fail($sformatf("cycle %0d: register response without a request", cycle));
    end
  endfunction

  function automatic void form_chain(int bank, int length);
    logic [11:0] members[$];
    logic [34:0] links[$];
    for (int index = 0; index < length; index++) begin
      int position = chain_pick ? draw(0, held[bank].size() - 1) : 0;
      members.push_back(held[bank][position]);
      held[bank].delete(position);
      ledger.move(members[index], AT_FRAMER, IN_CHAIN, "chain");
    end
    if (chain_shuffle)
      members.shuffle();
    for (int index = 0; index + 1 < length; index++)
      links.push_back(bank_link(members[index], members[index + 1]));
    if (chain_shuffle)
      links.shuffle();
    foreach (links[index])
      pending[bank].push_back(links[index]);
    pending[bank].push_back(bank_splice(members[0], members[length - 1], 10'(length)));
  endfunction

  function automatic void plan_next();
    // writes held through a reset are dropped before initialization ends, as a reset framer would drop them
    if (stale_writes) begin
      if (cycle - release_edge < INIT_CYCLES - 8)
        return;
      next_bwr_valid = '0;
      next_bwr_data = '0;
      stale_writes = 1'b0;
      return;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      int room = hold_limit[bank] - held[bank].size();
      for (int turn = 0; turn < 4; turn++) begin
        int port = bank + BANKS * (turn % 2);
        bit ready;
        if (offer_valid[port] != (turn < 2))
          continue;
        ready = $urandom_range(99) < ready_percent[port] && cycle + 1 >= ready_from[port] && room > 0;
        next_alloc_ready[port] = ready;
        if (ready)
          room--;
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      while (chain_on && held[bank].size() >= chain_length[bank] && pending[bank].size() < 64) begin
        form_chain(bank, chain_length[bank]);
        chain_length[bank] = draw(chain_min, chain_max);
      end
      if (bwr_valid[bank] && !bwr_ready[bank]) begin
        next_bwr_valid[bank] = 1'b1;
      end else begin
        next_bwr_valid[bank] = pending[bank].size() > 0 && $urandom_range(99) < write_percent &&
                               !(pending[bank][0][0] && cycle + 1 < splice_from[bank]);
        next_bwr_data[35*bank +: 35] = next_bwr_valid[bank] ? pending[bank][0] : 35'(0);
      end
    end
  endfunction

  // initialization timing
  function automatic void check_initialization();
    int since = cycle - release_edge;
    logic [7:0] writes_expected = since >= INIT_CYCLES ? 8'hff : 8'h00;
    if (bwr_ready != writes_expected)
      fail($sformatf("cycle %0d after reset: bwr_ready %h, expected %h", since, bwr_ready, writes_expected));
    if (since < INIT_CYCLES + 1 && alloc_valid != 0)
      fail($sformatf("cycle %0d after reset: a buffer is offered before initialization ends", since));
    if (since == INIT_CYCLES + 1 && alloc_valid[7:0] != 8'hff)
      fail($sformatf("cycle %0d after reset: first ports offer %h", since, alloc_valid));
    if (since == INIT_CYCLES + 2 && alloc_valid[15:8] != 8'hff)
      fail($sformatf("cycle %0d after reset: second ports offer %h", since, alloc_valid));
  endfunction

  // sampling edge
  always @(posedge clk) begin
    cycle++;
    if (compare_on)
      compare_outputs();
    if (!rst_n && reset_edges < 4)
      reset_edges++;
    if (!rst_n) begin
      if (was_reset && compare_on && (alloc_valid != 0 || bwr_ready != 0 || reg_rsp_valid))
        fail($sformatf("cycle %0d: a port is open in reset", cycle));
      was_reset = 1'b1;
      release_edge = cycle + BUFFERS;
      clear_state();
      stale_writes = bwr_valid != 0;
      next_alloc_ready = alloc_ready;
      next_bwr_valid = bwr_valid;
      next_bwr_data = bwr_data;
    end else begin
      if (was_reset)
        release_edge = cycle;
      was_reset = 1'b0;
      ready_edge = release_edge + INIT_CYCLES;
      if (compare_on)
        check_initialization();
      observe_answer();
      observe_offers();
      observe_takes();
      if (reg_req_valid)
        expect_answer();
      observe_writes();
      if (measuring)
        measured_cycles++;
      plan_next();
    end
    if (cycle - last_progress > 4000)
      fail($sformatf("cycle %0d: no transfer for 4000 cycles", cycle));
  end

  // inputs change between edges
  always @(negedge clk) begin
    request_t request;
    // Outputs are judged from the fourth edge in reset on: a netlist starts
    // from random register values, and its clock may fall at time 0.
    if (reset_edges >= 4)
      compare_on = 1'b1;
    alloc_ready = next_alloc_ready;
    bwr_valid = next_bwr_valid;
    bwr_data = next_bwr_data;
    reg_req_valid = 1'b0;
    reg_req_write = 1'b0;
    reg_req_addr = '0;
    reg_req_wdata = '0;
    if (requests.size() > 0) begin
      request = requests.pop_front();
      reg_req_valid = 1'b1;
      reg_req_write = request.write;
      reg_req_addr = request.address;
      reg_req_wdata = request.data;
    end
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

  task automatic request(bit write, logic [7:0] address);
    request_t entry;
    entry.write = write;
    entry.address = address;
    entry.data = write ? $urandom() : 32'd0;
    requests.push_back(entry);
  endtask

  task automatic wait_answers();
    int guard = 0;
    while ((requests.size() > 0 || answers.size() > 0) && guard < 1000) begin
      @(negedge clk);
      guard++;
    end
    if (requests.size() > 0 || answers.size() > 0)
      fail($sformatf("cycle %0d: %0d register requests left unanswered", cycle, requests.size() + answers.size()));
  endtask

  task automatic read_all();
    request(1'b0, REG_STATUS);
    for (int bank = 0; bank < BANKS; bank++)
      request(1'b0, REG_FREE + 8'(bank));
    wait_answers();
  endtask

  task automatic reset_block(int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    @(negedge clk);
    while (was_reset || cycle < ready_edge)
      @(negedge clk);
    last_progress = cycle;
  endtask

  task automatic set_ready(int percent);
    for (int port = 0; port < PORTS; port++)
      ready_percent[port] = percent;
  endtask

  task automatic set_hold(int limit);
    for (int bank = 0; bank < BANKS; bank++)
      hold_limit[bank] = limit;
  endtask

  function automatic bit writes_idle();
    for (int bank = 0; bank < BANKS; bank++)
      if (pending[bank].size() > 0 || bwr_valid[bank])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_writes();
    int guard = 0;
    while (!writes_idle() && guard < 6000) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 6000)
      fail("the bench could not finish its writes");
    wait_cycles(4);
  endtask

  // return held buffers
  task automatic quiesce();
    set_ready(0);
    chain_on = 1'b0;
    wait_cycles(2);
    @(negedge clk);
    for (int bank = 0; bank < BANKS; bank++) begin
      splice_from[bank] = 0;
      if (held[bank].size() > 0)
        form_chain(bank, held[bank].size());
    end
    write_percent = 100;
    wait_writes();
  endtask

  // return all, then drain
  task automatic finish_run();
    quiesce();
    for (int bank = 0; bank < BANKS; bank++)
      expect_equal($sformatf("bench count of bank %0d", bank), ledger.free_count[bank], BANK_BUFFERS);
    read_all();
    set_hold(BANK_BUFFERS);
    for (int port = 0; port < PORTS; port++)
      ready_from[port] = 0;
    set_ready(100);
    wait_cycles(BANK_BUFFERS + 16);
    for (int bank = 0; bank < BANKS; bank++)
      expect_equal($sformatf("buffers left in bank %0d", bank), ledger.free_count[bank], 0);
    if (alloc_valid != 0)
      fail("offers remain after every buffer was taken");
    read_all();
    $display("register answers checked: %0d", answered);
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic measure(int warm, int window, output real allocs, output real writes);
    wait_cycles(warm);
    measured_cycles = 0;
    measured_allocs = 0;
    measured_writes = 0;
    measuring = 1'b1;
    wait_cycles(window);
    measuring = 1'b0;
    allocs = real'(measured_allocs) / real'(measured_cycles);
    writes = real'(measured_writes) / real'(measured_cycles);
  endtask

  // sustained allocation
  task automatic run_workload();
    real allocs;
    real writes;
    set_ready(100);
    set_hold(48);
    chain_min = 4;
    chain_max = 24;
    chain_shuffle = 1'b0;
    chain_on = 1'b1;
    write_percent = 100;
    measure(200, 2000, allocs, writes);
    $display("FIGURE allocs_per_cycle %0.4f", allocs);
    $display("sustained allocation: %0.4f allocations and %0.4f writes a cycle", allocs, writes);
    if (allocs < 7.92)
      fail($sformatf("allocation rate %0.4f is under 7.92", allocs));
    finish_run();
  endtask

  // sustained writes
  task automatic run_writes();
    real allocs;
    real writes;
    set_ready(100);
    set_hold(BANK_BUFFERS);
    chain_on = 1'b0;
    write_percent = 100;
    wait_cycles(60);
    chain_min = 1;
    chain_max = 8;
    chain_shuffle = 1'b1;
    chain_on = 1'b1;
    set_hold(96);
    measure(100, 2000, allocs, writes);
    $display("FIGURE writes_per_cycle %0.4f", writes);
    $display("sustained writes: %0.4f writes and %0.4f allocations a cycle", writes, allocs);
    if (writes < 7.92)
      fail($sformatf("write rate %0.4f is under 7.92", writes));
    finish_run();
  endtask

  // Allocation against splice on short lists. Chain members are picked at random, so that a stale link never
  // names the right buffer by chance.
  task automatic run_empty();
    int combination = 0;
    set_hold(BANK_BUFFERS);
    set_ready(100);
    chain_on = 1'b0;
    chain_shuffle = 1'b0;
    chain_pick = 1'b1;
    write_percent = 100;
    wait_cycles(BANK_BUFFERS + 16);
    while (combination < 11 * 6) begin
      int start;
      int spare[BANKS];
      int offset[BANKS];
      int length[BANKS];
      int sides[BANKS];
      set_ready(0);
      wait_cycles(2);
      @(negedge clk);
      for (int bank = 0; bank < BANKS; bank++) begin
        spare[bank] = combination % 11;
        offset[bank] = combination / 11 - 2;
        length[bank] = 1 + bank % 3;
        sides[bank] = (combination + bank) % 3;
        splice_from[bank] = 0;
        if (spare[bank] > 0)
          form_chain(bank, spare[bank]);
      end
      wait_writes();
      wait_cycles(6);
      @(negedge clk);
      start = cycle + 12;
      for (int bank = 0; bank < BANKS; bank++) begin
        splice_from[bank] = start;
        form_chain(bank, length[bank]);
        for (int side = 0; side < 2; side++) begin
          int port = bank + BANKS * side;
          ready_from[port] = start + offset[bank];
          ready_percent[port] = sides[bank] == 2 || sides[bank] == side ? 100 : 0;
        end
      end
      wait_cycles(40);
      for (int port = 0; port < PORTS; port++) begin
        ready_from[port] = 0;
        ready_percent[port] = 100;
      end
      wait_cycles(12);
      for (int bank = 0; bank < BANKS; bank++)
        if (ledger.free_count[bank] != 0 || free_list[bank].size() != 0)
          fail($sformatf("bank %0d kept %0d buffers after combination %0d", bank, ledger.free_count[bank],
                         combination));
      request(1'b0, REG_FREE + 8'(combination % BANKS));
      combination++;
    end
    wait_answers();
    finish_run();
  endtask

  // link writes, then the splice
  task automatic run_chains();
    set_hold(200);
    set_ready(100);
    chain_on = 1'b0;
    write_percent = 100;
    wait_cycles(120);
    set_ready(0);
    wait_cycles(2);
    @(negedge clk);
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int index = 0; index < 20; index++) begin
        logic [11:0] stale = held[bank][draw(0, held[bank].size() - 1)];
        logic [11:0] other = held[bank][draw(0, held[bank].size() - 1)];
        pending[bank].push_back(bank_link(stale, other));
      end
      chain_shuffle = bank[0];
      for (int length = 1; held[bank].size() >= length; length += 1 + bank)
        form_chain(bank, length);
    end
    wait_writes();
    read_all();
    set_hold(BANK_BUFFERS);
    set_ready(100);
    wait_cycles(BANK_BUFFERS + 16);
    @(negedge clk);
    chain_shuffle = 1'b1;
    for (int bank = 0; bank < BANKS; bank++)
      if (held[bank].size() > 0)
        form_chain(bank, held[bank].size());
    set_ready(0);
    wait_writes();
    read_all();
    set_ready(60);
    chain_min = 1;
    chain_max = 12;
    chain_on = 1'b1;
    set_hold(64);
    wait_cycles(1500);
    finish_run();
  endtask

  // random back-pressure
  task automatic run_random();
    chain_pick = 1'b1;
    chain_min = 1;
    chain_max = 40;
    chain_on = 1'b1;
    for (int phase = 0; phase < 12; phase++) begin
      for (int port = 0; port < PORTS; port++)
        ready_percent[port] = draw(0, 4) * 25;
      for (int bank = 0; bank < BANKS; bank++)
        hold_limit[bank] = phase % 3 == 2 ? draw(500, BANK_BUFFERS) : draw(1, 120);
      write_percent = draw(20, 100);
      chain_shuffle = phase[0];
      for (int step = 0; step < 8; step++) begin
        wait_cycles(draw(10, 60));
        request(1'b0, draw(0, 3) == 0 ? REG_STATUS : REG_FREE + 8'(draw(0, 7)));
        if (draw(0, 7) == 0)
          request(draw(0, 1), 8'(draw(0, 255)));
      end
      if (phase % 4 == 3) begin
        quiesce();
        read_all();
        chain_on = 1'b1;
      end
    end
    finish_run();
  endtask

  // register map
  task automatic run_registers();
    read_all();
    for (int address = 0; address < 256; address++)
      request(1'b0, 8'(address));
    wait_answers();
    for (int address = 0; address < 24; address++)
      request(1'b1, 8'(address));
    request(1'b1, 8'hff);
    wait_answers();
    read_all();
    for (int bank = 0; bank < BANKS; bank++)
      hold_limit[bank] = 37 * bank + 5;
    set_ready(100);
    wait_cycles(200);
    read_all();
    set_ready(0);
    wait_cycles(4);
    read_all();
    chain_min = 3;
    chain_max = 9;
    chain_on = 1'b1;
    set_hold(80);
    set_ready(50);
    for (int step = 0; step < 60; step++) begin
      request(1'b0, REG_FREE + 8'(step % BANKS));
      wait_cycles(draw(0, 6));
    end
    wait_answers();
    finish_run();
  endtask

  // resets in mid-traffic
  task automatic run_reset();
    chain_min = 1;
    chain_max = 16;
    chain_on = 1'b1;
    chain_shuffle = 1'b1;
    set_ready(70);
    set_hold(64);
    write_percent = 90;
    wait_cycles(700);
    chain_on = 1'b0;
    set_hold(BANK_BUFFERS);
    set_ready(100);
    wait_cycles(16);
    for (int bank = 0; bank < BANKS; bank++)
      while (held[bank].size() > 0)
        form_chain(bank, 1);
    wait_cycles(3);
    request(1'b0, REG_FREE + 8'd3);
    request(1'b0, REG_STATUS);
    set_ready(100);
    reset_block(RESET_CYCLES);
    chain_on = 1'b1;
    for (int step = 0; step < 20; step++)
      request(1'b0, REG_STATUS);
    wait_cycles(60);
    chain_min = 1;
    chain_max = 1;
    write_percent = 100;
    reset_block(RESET_CYCLES);
    wait_cycles(INIT_CYCLES - 12);
    @(negedge clk);
    for (int step = 0; step < 16; step++)
      request(1'b0, step % 2 == 0 ? REG_STATUS : REG_FREE + 8'(step % BANKS));
    wait_ready();
    @(negedge clk);
    for (int bank = 0; bank < BANKS; bank++)
      expect_equal($sformatf("takes of bank %0d in the first cycle of offers", bank), taken_count[bank], 1);
    @(negedge clk);
    for (int bank = 0; bank < BANKS; bank++)
      expect_equal($sformatf("splices of bank %0d in the first cycle of writes", bank), spliced_count[bank], 1);
    wait_answers();
    chain_max = 16;
    wait_cycles(400);
    request(1'b0, REG_FREE + 8'd5);
    reset_block(RESET_CYCLES);
    wait_ready();
    read_all();
    wait_cycles(300);
    finish_run();
  endtask

  // A reset that finds every allocation port full and no write in flight, while each write port holds a splice
  // from the reset edge into initialization.
  task automatic run_reset_held();
    set_hold(BANK_BUFFERS);
    set_ready(100);
    chain_on = 1'b0;
    wait_cycles(50);
    set_ready(0);
    wait_cycles(8);
    @(posedge clk);
    #(period_ns / 4.0);
    for (int bank = 0; bank < BANKS; bank++) begin
      next_bwr_valid[bank] = 1'b1;
      next_bwr_data[35*bank +: 35] = bank_splice(held[bank][0], held[bank][0], 10'd1);
    end
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    wait_ready();
    read_all();
    set_ready(100);
    set_hold(64);
    chain_min = 1;
    chain_max = 8;
    chain_on = 1'b1;
    wait_cycles(300);
    finish_run();
  endtask

  initial begin
    ledger = new();
    rst_n = 1'b0;
    alloc_ready = '0;
    bwr_valid = '0;
    bwr_data = '0;
    reg_req_valid = 1'b0;
    reg_req_write = 1'b0;
    reg_req_addr = '0;
    reg_req_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    next_alloc_ready = '0;
    next_bwr_valid = '0;
    next_bwr_data = '0;
    cycle = 0;
    release_edge = BUFFERS;
    ready_edge = BUFFERS;
    was_reset = 1'b1;
    compare_on = 1'b0;
    reset_edges = 0;
    stale_writes = 1'b0;
    measuring = 1'b0;
    last_progress = 0;
    answered = 0;
    requests.delete();
    set_ready(0);
    set_hold(BANK_BUFFERS);
    for (int port = 0; port < PORTS; port++)
      ready_from[port] = 0;
    for (int bank = 0; bank < BANKS; bank++)
      splice_from[bank] = 0;
    write_percent = 100;
    chain_min = 1;
    chain_max = 1;
    chain_shuffle = 1'b0;
    chain_pick = 1'b0;
    chain_on = 1'b0;
    for (int buffer = 0; buffer < BUFFERS; buffer++)
      link[buffer] = '0;
    clear_state();
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    if (test == "registers") begin
      wait_cycles(3);
      @(negedge clk);
      for (int step = 0; step < INIT_CYCLES + 4; step++)
        request(1'b0, step % 3 == 0 ? REG_STATUS : REG_FREE + 8'(step % BANKS));
    end
    wait_ready();

    case (test)
      "workload": run_workload();
      "writes": run_writes();
      "empty": run_empty();
      "chains": run_chains();
      "random": run_random();
      "registers": run_registers();
      "reset": run_reset();
      "reset_held": run_reset_held();
      default: fail($sformatf("unknown test %s", test));
    endcase
  end

endmodule
