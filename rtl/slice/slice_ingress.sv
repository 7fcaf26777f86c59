module slice_ingress
  import rts_slice_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   slice_id,

  input  logic [3:0]   frag_valid,
  input  logic [255:0] frag_data,
  output logic [3:0]   frag_ready,

  input  logic         ready_allowed,
  input  logic         merge_open,
  input  logic         credit,
  input  logic [3:0]   port_blocked,
  input  logic         guard_on,
  input  logic         guard_stop,
  input  logic [1:0]   guard_port,
  input  logic         consume,

  output logic         claim_valid,
  output logic [1:0]   claim_port,
  output desc_t        claim_desc,
  output logic         wrong_bank,
  output logic [3:0]   accepted
);

  desc_t       slot [4][2];
  logic [3:0]  read_side;
  logic [3:0]  write_side;
  logic [1:0]  count [4];
  logic [1:0]  merge_next;
  desc_t       head [4];
  logic [3:0]  push;
  logic [3:0]  pop;
  logic [3:0]  eligible;
  logic        picked;
  logic [1:0]  pick_port;
  desc_t       pick_desc;
  logic        pick_wrong;

  assign push = frag_valid & frag_ready;

  // input buffers
  for (genvar q = 0; q < 4; q++) begin : g_port
    for (genvar i = 0; i < 2; i++) begin : g_slot
      logic  slot_clk;
      desc_t stored;

      clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (push[q] & (write_side[q] == 1'(i))),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        stored <= frag_data[64 * q +: DESC_BITS];
      end

      assign slot[q][i] = stored;
    end

    assign head[q] = slot[q][read_side[q]];
    assign eligible[q] = (count[q] != 2'd0) & ~(claim_valid & (claim_port == 2'(q))) & ~port_blocked[q]
                         & ~(guard_on & (guard_port == 2'(q))) & merge_open & credit;
    assign pop[q] = (picked & pick_wrong & (pick_port == 2'(q))) | (consume & (claim_port == 2'(q)));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_side[q] <= 1'b0;
        write_side[q] <= 1'b0;
        count[q] <= 2'd0;
        frag_ready[q] <= 1'b0;
      end else begin
        read_side[q] <= read_side[q] ^ pop[q];
        write_side[q] <= write_side[q] ^ push[q];
        count[q] <= count[q] + 2'(push[q]) - 2'(pop[q]);
        frag_ready[q] <= ready_allowed & ((count[q] + 2'(push[q]) - 2'(pop[q])) != 2'd2);
      end
    end
  end

  // round-robin merge; while a fired guard waits for its claim, a pick goes
  // no further than the merge and the descriptor stays in its buffer
  rotate_pick u_pick (
    .request (eligible),
    .start   (merge_next),
    .found   (picked),
    .index   (pick_port)
  );

  assign pick_desc = head[pick_port];
  assign pick_wrong = pick_desc.buffer[11:9] != {slice_id[0], pick_port};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_next <= 2'd0;
      claim_valid <= 1'b0;
      claim_port <= 2'd0;
      accepted <= '0;
      wrong_bank <= 1'b0;
    end else begin
      if (picked) begin
        merge_next <= pick_port + 2'd1;
      end
      claim_valid <= picked & ~pick_wrong & ~guard_stop;
      claim_port <= pick_port;
      accepted <= push;
      wrong_bank <= picked & pick_wrong;
    end
  end

  always_ff @(posedge clk) begin
    claim_desc <= pick_desc;
  end

endmodule
