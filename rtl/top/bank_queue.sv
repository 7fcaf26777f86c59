module bank_queue #(
  parameter logic [2:0] BANK = 3'd0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [4:0]   source_hit,
  input  logic [4:0]   incoming_hit,
  input  logic [144:0] arrival_entry,
  output logic         room,
  output logic         bwr_valid,
  output logic [34:0]  bwr_data,
  input  logic         bwr_ready
);

  localparam int SOURCES = 5;
  localparam int WIDTH = 29;
  localparam int LANES = 5;
  localparam int ROWS = 3;
  localparam int DEPTH = LANES * ROWS;
  localparam int READY_LIMIT = 6;

  logic [4:0]       stored;
  logic [4:0]       settled;
  logic [4:0]       at_least;
  logic [4:0]       exactly;
  logic [4:0]       slice_sum;
  logic [4:0]       slice_sum_with;
  logic [2:0]       headroom;
  logic [4:0]       stored_by_count [5];
  logic [4:0]       room_without_by_count;
  logic [4:0]       room_with_by_count;
  logic             room_without;
  logic             room_with;
  logic [4:0]       arrival_hit;
  logic [2:0]       arrivals;
  logic [2:0]       incoming_rank [SOURCES];
  logic [2:0]       rank [SOURCES];
  logic             rank_1;
  logic [1:0]       rank_2;
  logic [1:0]       rank_3;
  logic [2:0]       rank_4;
  logic [LANES-1:0] target_lane [SOURCES];
  logic [1:0]       head_row;
  logic [2:0]       head_lane;
  logic [1:0]       tail_row;
  logic [LANES-1:0] tail_lane;
  logic             tail_wraps;
  logic [4:0]       size;
  logic             out_free;
  logic             bypass;
  logic             pop;
  logic [WIDTH-1:0] entries [DEPTH];
  logic [WIDTH-1:0] lane_data [LANES];
  logic [LANES-1:0] lane_write;
  logic [1:0]       lane_row [LANES];
  logic [WIDTH-1:0] first_arrival;
  logic [WIDTH-1:0] out_entry;
  logic [1:0]       next_head_row;
  logic [1:0]       next_tail_row;
  logic [WIDTH-1:0] head_entry;

  // stored count
  assign settled = stored - 5'(bwr_valid & bwr_ready);
  assign headroom = 3'(5'(READY_LIMIT) - settled);

  // The slices' transfers come late over the long wires, so every outcome
  // is formed from the registers first and the transfers only pick one, by
  // how many of the four there are. The egress-free transfer is later still
  // and picks between the results with and without it at the end.
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      stored_by_count[k] = settled + 5'(k);
      room_without_by_count[k] = settled <= 5'(READY_LIMIT) && 3'(k) <= headroom;
      room_with_by_count[k] = settled < 5'(READY_LIMIT) && 3'(k) < headroom;
    end
  end

  assign at_least[0] = 1'b1;
  assign at_least[1] = |source_hit[3:0];
  assign at_least[2] = (source_hit[0] && source_hit[1]) || (source_hit[0] && source_hit[2])
                    || (source_hit[0] && source_hit[3]) || (source_hit[1] && source_hit[2])
                    || (source_hit[1] && source_hit[3]) || (source_hit[2] && source_hit[3]);
  assign at_least[3] = (source_hit[0] && source_hit[1] && source_hit[2])
                    || (source_hit[0] && source_hit[1] && source_hit[3])
                    || (source_hit[0] && source_hit[2] && source_hit[3])
                    || (source_hit[1] && source_hit[2] && source_hit[3]);
  assign at_least[4] = &source_hit[3:0];
  assign exactly = at_least & ~{1'b0, at_least[4:1]};

  // both room flags fall as the count rises
  always_comb begin
    slice_sum = '0;
    slice_sum_with = '0;
    room_without = 1'b1;
    room_with = 1'b1;
    for (int k = 0; k < 5; k++) begin
      slice_sum = slice_sum | (stored_by_count[k] & {5{exactly[k]}});
      slice_sum_with = slice_sum_with | ((stored_by_count[k] + 5'd1) & {5{exactly[k]}});
      room_without = room_without && (!at_least[k] || room_without_by_count[k]);
      room_with = room_with && (!at_least[k] || room_with_by_count[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= '0;
      room <= 1'b1;
    end else if (source_hit[4]) begin
      stored <= slice_sum_with;
      room <= room_with;
    end else begin
      stored <= slice_sum;
      room <= room_without;
    end
  end

  // rank and count the arrivals as they enter, so that the lane selects and
  // the pointers start at flops
  always_comb begin
    incoming_rank[0] = 3'd0;
    for (int i = 1; i < SOURCES; i++) begin
      incoming_rank[i] = incoming_rank[i-1] + 3'(incoming_hit[i-1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_hit <= '0;
      arrivals <= '0;
    end else begin
      arrival_hit <= incoming_hit;
      arrivals <= incoming_rank[SOURCES-1] + 3'(incoming_hit[SOURCES-1]);
    end
  end

  // only the rank bits that can be set are kept
  always_ff @(posedge clk) begin
    rank_1 <= incoming_rank[1][0];
    rank_2 <= incoming_rank[2][1:0];
    rank_3 <= incoming_rank[3][1:0];
    rank_4 <= incoming_rank[4];
  end

  assign rank[0] = 3'd0;
  assign rank[1] = {2'b00, rank_1};
  assign rank[2] = {1'b0, rank_2};
  assign rank[3] = {1'b0, rank_3};
  assign rank[4] = rank_4;

  assign out_free = !bwr_valid || bwr_ready;
  assign bypass = out_free && size == 5'd0 && arrivals != 3'd0;
  assign pop = out_free && (size != 5'd0 || arrivals != 3'd0);

  // every arrival is written, and one that goes straight to the output
  // register is popped at once. This keeps bwr_ready out of the entry
  // enables, so that the entries can be clock gated.
  function automatic logic [LANES-1:0] rotate(logic [LANES-1:0] lanes, logic [2:0] amount);
    logic [2*LANES-1:0] doubled;
    doubled = {lanes, lanes} << (amount % 3'(LANES));
    return doubled[2*LANES-1:LANES];
  endfunction

  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      target_lane[i] = rotate(tail_lane, rank[i]);
    end
    for (int j = 0; j < LANES; j++) begin
      lane_write[j] = 1'b0;
      lane_row[j] = tail_row;
      for (int t = j + 1; t < LANES; t++) begin
        if (tail_lane[t]) begin
          lane_row[j] = next_tail_row;
        end
      end
      lane_data[j] = '0;
      for (int i = 0; i < SOURCES; i++) begin
        if (arrival_hit[i] && target_lane[i][j]) begin
          lane_write[j] = 1'b1;
          lane_data[j] = lane_data[j] | arrival_entry[WIDTH*i +: WIDTH];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (lane_write[e % LANES] && lane_row[e % LANES] == 2'(e / LANES)) begin
        entries[e] <= lane_data[e % LANES];
      end
    end
  end

  // pointers, tail lane one-hot
  always_comb begin
    tail_wraps = 1'b0;
    for (int t = 0; t < LANES; t++) begin
      if (tail_lane[t] && 4'(arrivals) >= 4'(LANES - t)) begin
        tail_wraps = 1'b1;
      end
    end
  end

  assign next_head_row = head_row == 2'(ROWS - 1) ? 2'd0 : head_row + 2'd1;
  assign next_tail_row = tail_row == 2'(ROWS - 1) ? 2'd0 : tail_row + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_row <= '0;
      head_lane <= '0;
      tail_row <= '0;
      tail_lane <= LANES'(1);
      size <= '0;
    end else begin
      if (pop && head_lane == 3'(LANES - 1)) begin
        head_row <= next_head_row;
        head_lane <= '0;
      end else if (pop) begin
        head_lane <= head_lane + 3'd1;
      end
      if (tail_wraps) begin
        tail_row <= next_tail_row;
      end
      tail_lane <= rotate(tail_lane, arrivals);
      size <= size + 5'(arrivals) - 5'(pop);
    end
  end

  // output register
  always_comb begin
    head_entry = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (head_row == 2'(e / LANES) && head_lane == 3'(e % LANES)) begin
        head_entry = entries[e];
      end
    end
  end

  always_comb begin
    first_arrival = '0;
    for (int i = SOURCES - 1; i >= 0; i--) begin
      if (arrival_hit[i]) begin
        first_arrival = arrival_entry[WIDTH*i +: WIDTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bwr_valid <= 1'b0;
    end else if (out_free) begin
      bwr_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (bypass) begin
      out_entry <= first_arrival;
    end else if (pop) begin
      out_entry <= head_entry;
    end
  end

  assign bwr_data = {out_entry[9:0], BANK, out_entry[18:10], BANK, out_entry[27:19], out_entry[28]};

endmodule
