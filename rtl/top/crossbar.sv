module crossbar (
  input  logic         clk,
  input  logic [3:0]   slice_rst_n,
  input  logic         bank_rst_n,
  input  logic [3:0]   lnk_valid,
  input  logic [95:0]  lnk_data,
  output logic [3:0]   lnk_ready,
  input  logic [3:0]   rcl_valid,
  input  logic [135:0] rcl_data,
  output logic [3:0]   rcl_ready,
  input  logic         efree_valid,
  input  logic [11:0]  efree_head,
  input  logic [11:0]  efree_tail,
  input  logic [9:0]   efree_count,
  output logic         efree_ready,
  input  logic         efree_accepted,
  output logic [7:0]   bwr_valid,
  output logic [279:0] bwr_data,
  input  logic [7:0]   bwr_ready
);

  localparam int SLICES = 4;
  localparam int BANKS = 8;
  localparam int WIDTH = 29;

  logic [BANKS-1:0] room;

  // source registers
  logic [SLICES-1:0] link_valid;
  logic [1:0]        link_bank [SLICES];
  logic [17:0]       link_buffers [SLICES];
  logic [SLICES-1:0] splice_valid;
  logic [1:0]        splice_bank [SLICES];
  logic [27:0]       splice_fields [SLICES];
  logic              efree_taken;
  logic              egress_valid;
  logic [2:0]        egress_bank;
  logic [27:0]       egress_fields;

  for (genvar s = 0; s < SLICES; s++) begin : g_source
    crossbar_slice_source u_source (
      .clk           (clk),
      .rst_n         (slice_rst_n[s]),
      .lnk_valid     (lnk_valid[s]),
      .lnk_data      (lnk_data[24*s +: 24]),
      .lnk_ready     (lnk_ready[s]),
      .rcl_valid     (rcl_valid[s]),
      .rcl_data      (rcl_data[34*s +: 34]),
      .rcl_ready     (rcl_ready[s]),
      .bank_room     (room[4*(s%2) +: 4]),
      .link_valid    (link_valid[s]),
      .link_bank     (link_bank[s]),
      .link_buffers  (link_buffers[s]),
      .splice_valid  (splice_valid[s]),
      .splice_bank   (splice_bank[s]),
      .splice_fields (splice_fields[s])
    );
  end

  // the transfer is the one at the pins, after the port gate
  assign efree_taken = efree_valid && efree_accepted;

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      efree_ready <= 1'b0;
      egress_valid <= 1'b0;
    end else begin
      efree_ready <= &room && &bwr_ready;
      egress_valid <= efree_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (efree_taken) begin
      egress_bank <= efree_head[11:9];
      egress_fields <= {efree_head[8:0], efree_tail[8:0], efree_count};
    end
  end

  // arrival registers, whose valid bits each bank queue keeps
  logic [17:0] link_arrived_buffers [SLICES];
  logic [27:0] splice_arrived_fields [SLICES];
  logic [27:0] egress_arrived_fields;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (link_valid[s]) begin
        link_arrived_buffers[s] <= link_buffers[s];
      end
      if (splice_valid[s]) begin
        splice_arrived_fields[s] <= splice_fields[s];
      end
    end
    if (egress_valid) begin
      egress_arrived_fields <= egress_fields;
    end
  end

  // bank k hears slices k/4 and k/4 + 2, then the egress-free port
  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    localparam int LOW = k / 4;
    localparam int HIGH = k / 4 + 2;
    localparam logic [1:0] LANE = 2'(k % 4);

    logic [4:0]         source_hit;
    logic [4:0]         incoming_hit;
    logic [5*WIDTH-1:0] arrival_entry;

    // counted from the transfer itself, which port registers drive
    assign source_hit = {
      efree_taken && efree_head[11:9] == 3'(k),
      rcl_valid[HIGH] && rcl_ready[HIGH] && rcl_data[34*HIGH + 9 +: 2] == LANE,
      rcl_valid[LOW] && rcl_ready[LOW] && rcl_data[34*LOW + 9 +: 2] == LANE,
      lnk_valid[HIGH] && lnk_ready[HIGH] && lnk_data[24*HIGH + 9 +: 2] == LANE,
      lnk_valid[LOW] && lnk_ready[LOW] && lnk_data[24*LOW + 9 +: 2] == LANE
    };

    assign incoming_hit = {
      egress_valid && egress_bank == 3'(k),
      splice_valid[HIGH] && splice_bank[HIGH] == LANE,
      splice_valid[LOW] && splice_bank[LOW] == LANE,
      link_valid[HIGH] && link_bank[HIGH] == LANE,
      link_valid[LOW] && link_bank[LOW] == LANE
    };

    assign arrival_entry = {
      1'b1, egress_arrived_fields,
      1'b1, splice_arrived_fields[HIGH],
      1'b1, splice_arrived_fields[LOW],
      1'b0, link_arrived_buffers[HIGH], 10'd0,
      1'b0, link_arrived_buffers[LOW], 10'd0
    };

    bank_queue #(
      .BANK (3'(k))
    ) u_queue (
      .clk           (clk),
      .rst_n         (bank_rst_n),
      .source_hit    (source_hit),
      .incoming_hit  (incoming_hit),
      .arrival_entry (arrival_entry),
      .room          (room[k]),
      .bwr_valid     (bwr_valid[k]),
      .bwr_data      (bwr_data[35*k +: 35]),
      .bwr_ready     (bwr_ready[k])
    );
  end

endmodule
