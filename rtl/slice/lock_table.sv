module lock_table #(
  parameter int ENTRIES = 64
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               arrival_valid,
  input  logic [9:0]         arrival_key,
  output logic               arrival_take,
  output logic               arrival_claim,
  output logic               arrival_discard,
  output logic [ENTRIES-1:0] arrival_entry,
  output logic [3:0]         port_blocked,

  input  logic               candidate_valid,
  input  logic [9:0]         candidate_key,
  input  logic               sweep_room,
  output logic               sweep_issue,
  output logic [ENTRIES-1:0] sweep_entry,

  input  logic [ENTRIES-1:0] take_held,
  input  logic [ENTRIES-1:0] busy,
  input  logic [ENTRIES-1:0] link_set,
  input  logic [ENTRIES-1:0] link_clear,

  output logic               writeback_valid,
  output logic [ENTRIES-1:0] writeback_entry,
  output logic [9:0]         writeback_key,
  output logic [ENTRIES-1:0] released
);

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] owner_sweep;
  logic [9:0]         key [ENTRIES];
  logic [ENTRIES-1:0] link_wait;
  logic [ENTRIES-1:0] blocked [4];
  logic [ENTRIES-1:0] candidate_wait;

  logic [ENTRIES-1:0] free_arrival;
  logic [ENTRIES-1:0] free_sweep;
  logic               free_arrival_valid;
  logic               free_sweep_valid;

  logic [ENTRIES-1:0] arrival_hit;
  logic [ENTRIES-1:0] sweep_hit;
  logic [ENTRIES-1:0] taken;
  logic               arrival_found;
  logic               arrival_found_sweep;
  logic               sweep_found;
  logic               same_key;
  logic               same_port;
  logic               candidate_held;
  logic               sweep_attempt;
  logic               arrival_claims;
  logic               arrival_discards;
  logic               sweep_claims;
  logic [ENTRIES-1:0] claimed_arrival;
  logic [ENTRIES-1:0] claimed_sweep;

  logic [ENTRIES-1:0] free_vector;
  logic [ENTRIES-1:0] free_reversed;
  logic [ENTRIES-1:0] lowest_free;
  logic [ENTRIES-1:0] highest_reversed;
  logic [ENTRIES-1:0] highest_free;
  logic               any_free;
  logic               one_free;
  logic               used_arrival;
  logic               used_sweep;

  logic [3:0]         port_busy;
  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] eligible_upper;
  logic [ENTRIES-1:0] writeback_after;
  logic [ENTRIES-1:0] pick_upper;
  logic [ENTRIES-1:0] pick_any;
  logic               found_upper;
  logic               found_any;
  logic [ENTRIES-1:0] pick;
  logic [ENTRIES-1:0] after_upper;
  logic [ENTRIES-1:0] after_any;
  logic [ENTRIES-1:0] candidate_wait_next;
  logic               after_clk;
  logic [ENTRIES-1:0] writing;

  // claim compare
  for (genvar e = 0; e < ENTRIES; e++) begin : g_compare
    assign arrival_hit[e] = arrival_valid & valid[e] & (key[e] == arrival_key);
    assign sweep_hit[e] = valid[e] & (key[e] == candidate_key);
    assign taken[e] = arrival_hit[e] & ~owner_sweep[e];
  end

  assign arrival_found = |arrival_hit;
  assign arrival_found_sweep = |(arrival_hit & owner_sweep);
  assign sweep_found = |sweep_hit;
  assign same_key = arrival_key == candidate_key;
  assign same_port = arrival_valid & (arrival_key[9:8] == candidate_key[9:8]) & ~same_key;
  assign sweep_attempt = candidate_valid & ~candidate_held & free_sweep_valid & sweep_room;

  claim_priority u_priority (
    .arrival_free     (arrival_valid & ~arrival_found),
    .sweep_free       (sweep_attempt & ~sweep_found & ~same_port),
    .same_key         (same_key),
    .arrival_claims   (arrival_claims),
    .arrival_discards (arrival_discards),
    .sweep_claims     (sweep_claims)
  );

  assign arrival_take = arrival_valid & arrival_found & ~arrival_found_sweep;
  assign arrival_claim = arrival_claims & free_arrival_valid;
  assign arrival_discard = arrival_discards;
  assign arrival_entry = arrival_take ? arrival_hit : free_arrival;
  assign sweep_issue = sweep_claims;
  assign sweep_entry = free_sweep;
  assign claimed_arrival = free_arrival & {ENTRIES{arrival_claim}};
  assign claimed_sweep = free_sweep & {ENTRIES{sweep_issue}};

  // a write-back releases its entry unless an arrival takes the entry over in
  // the pick cycle or now, and the new holder then writes it back itself
  assign released = writing & ~take_held & ~taken;

  // entries
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic       key_clk;
    logic [9:0] key_stored;
    logic       owner_stored;

    clock_gate u_key_gate (
      .clk         (clk),
      .enable      (claimed_arrival[e] | claimed_sweep[e]),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      key_stored <= free_sweep[e] ? candidate_key : arrival_key;
      owner_stored <= free_sweep[e];
    end

    assign key[e] = key_stored;
    assign owner_sweep[e] = owner_stored;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[e] <= 1'b0;
        link_wait[e] <= 1'b0;
        candidate_wait[e] <= 1'b0;
      end else begin
        valid[e] <= (valid[e] & ~released[e]) | claimed_arrival[e] | claimed_sweep[e];
        link_wait[e] <= (link_wait[e] | link_set[e]) & ~link_clear[e];
        candidate_wait[e] <= candidate_wait_next[e];
      end
    end
  end

  // the wait mask is reduced at the end of the cycle so that the write-back
  // pick, which needs the sweep's attempt, starts from a flop
  assign candidate_wait_next = (candidate_wait | (sweep_hit & {ENTRIES{sweep_attempt}})) & ~released;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_held <= 1'b0;
    end else begin
      candidate_held <= |candidate_wait_next;
    end
  end

  // ports waiting for a sweep-held entry
  for (genvar q = 0; q < 4; q++) begin : g_block
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        blocked[q] <= '0;
      end else begin
        blocked[q] <= (blocked[q] | (arrival_hit & owner_sweep & {ENTRIES{arrival_key[9:8] == 2'(q)}})) & ~released;
      end
    end

    assign port_blocked[q] = |blocked[q];
  end

  // lowest free entry for arrivals, highest for the sweep
  assign free_vector = ~valid & ~free_arrival & ~free_sweep;

  lowest_one #(.WIDTH(ENTRIES)) u_lowest_free (
    .value  (free_vector),
    .lowest (lowest_free),
    .above  (),
    .found  (any_free)
  );

  assign free_reversed = {<<{free_vector}};

  lowest_one #(.WIDTH(ENTRIES)) u_highest_free (
    .value  (free_reversed),
    .lowest (highest_reversed),
    .above  (),
    .found  ()
  );

  assign highest_free = {<<{highest_reversed}};
  assign one_free = |(lowest_free & highest_free);
  assign used_arrival = arrival_claim | ~free_arrival_valid;
  assign used_sweep = sweep_issue | ~free_sweep_valid;

  // the enables are the claim results at the end of the loop, so these
  // pointers hold through a multiplexer rather than a clock gate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_arrival <= '0;
      free_arrival_valid <= 1'b0;
      free_sweep <= '0;
      free_sweep_valid <= 1'b0;
    end else begin
      if (used_arrival) begin
        free_arrival <= lowest_free;
        free_arrival_valid <= any_free;
      end
      if (used_sweep) begin
        free_sweep <= highest_free & ~(lowest_free & {ENTRIES{used_arrival}});
        free_sweep_valid <= any_free & ~(used_arrival & one_free);
      end
    end
  end

  // write-back pick, round robin over the entry numbers
  for (genvar q = 0; q < 4; q++) begin : g_port_busy
    assign port_busy[q] = (arrival_valid & (arrival_key[9:8] == 2'(q))) | (sweep_attempt & (candidate_key[9:8] == 2'(q)));
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_eligible
    assign eligible[e] = valid[e] & ~busy[e] & ~link_wait[e] & ~writing[e] & ~port_busy[key[e][9:8]];
  end

  assign eligible_upper = eligible & writeback_after;

  lowest_one #(.WIDTH(ENTRIES)) u_pick_upper (
    .value  (eligible_upper),
    .lowest (pick_upper),
    .above  (after_upper),
    .found  (found_upper)
  );

  lowest_one #(.WIDTH(ENTRIES)) u_pick_any (
    .value  (eligible),
    .lowest (pick_any),
    .above  (after_any),
    .found  (found_any)
  );

  assign pick = found_upper ? pick_upper : pick_any;

  // The picked entry is held twice: writeback_entry selects the image and
  // key for the SRAM, and its copy writing drives the next pick and the
  // release, so that the pick loop starts from a lightly loaded flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_valid <= 1'b0;
      writeback_entry <= '0;
      writing <= '0;
    end else begin
      writeback_valid <= found_any;
      writeback_entry <= pick;
      writing <= pick;
    end
  end

  clock_gate u_after_gate (
    .clk         (clk),
    .enable      (found_any | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (after_clk)
  );

  // While a candidate is held, a write-back loads the round-robin mask with
  // the candidate's wait mask, so that the next pick tries the entry with the
  // candidate's key first. Both are flops, and the pick itself is unchanged.
  always_ff @(posedge after_clk) begin
    if (!rst_n) begin
      writeback_after <= '1;
    end else if (candidate_held) begin
      writeback_after <= candidate_wait;
    end else begin
      writeback_after <= found_upper ? after_upper : after_any;
    end
  end

  always_comb begin
    writeback_key = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      writeback_key = writeback_key | (key[e] & {10{writeback_entry[e]}});
    end
  end

endmodule
