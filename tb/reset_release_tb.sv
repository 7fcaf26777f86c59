`timescale 1ns/100fs

module reset_release_tb;

  import linth_rts_tb_pkg::*;

  localparam real CLK_PERIOD = 0.851;
  localparam real RING_PERIOD = 10.0;
  localparam logic [5:0] NODE = 6'd9;
  localparam int FIRST_OFFSET = 0;
  localparam int LAST_OFFSET = 9;
  localparam int ANSWER_EDGES = 40;

  logic          clk = 1'b0;
  logic          ring_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          ring_rst_n = 1'b0;
  logic [15:0]   frag_valid = '0;
  logic [1023:0] frag_data = '0;
  logic [15:0]   frag_ready;
  logic [15:0]   alloc_valid;
  logic [191:0]  alloc_buf;
  logic [15:0]   alloc_ready = '0;
  logic [3:0]    fdesc_valid;
  logic [255:0]  fdesc_data;
  logic [3:0]    fdesc_ready = '0;
  logic          efree_valid = 1'b0;
  logic [11:0]   efree_head = '0;
  logic [11:0]   efree_tail = '0;
  logic [9:0]    efree_count = '0;
  logic          efree_ready;
  logic          pon_tick = 1'b0;
  logic          ring_in_valid = 1'b0;
  logic [53:0]   ring_in_data = '0;
  logic          ring_out_valid;
  logic [53:0]   ring_out_data;
  logic [5:0]    ring_node = NODE;
  logic          scan_en = 1'b0;
  logic          scan_mode = 1'b0;
  logic [78:0]   scan_in = '0;
  logic [78:0]   scan_out;

  linth_rts dut (.*);

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.1;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Each case holds back one ring-side copy of the core reset for one
  // ring_clk edge, as a release inside that edge's window may resolve: the
  // copy's output register is forced low at the edge that sets it and
  // forced high after the next, its value by then.
  typedef enum int {NONE, HANDSHAKE, ANSWERS} delay_t;
  delay_t delayed;
  bit     delay_used;
  int     ring_edge;
  int     held_edge;

  `define HOLD_BACK(WHICH, REGISTER) \
    always @(posedge REGISTER) \
      if (delayed == WHICH && !delay_used) begin \
        delay_used = 1'b1; \
        held_edge = ring_edge; \
        force REGISTER = 1'b0; \
        @(posedge ring_clk); \
        #0.1 force REGISTER = 1'b1; \
        release REGISTER; \
      end

  `HOLD_BACK(HANDSHAKE, dut.u_resets.u_core_on_ring_reset.stage2)
  `HOLD_BACK(ANSWERS, dut.u_resets.u_core_on_ring_sync.stage2)

  // responses
  int         answers;
  logic [1:0] answer_status;
  logic [31:0] answer_data;
  int         answer_edge;
  int         stray;

  always @(posedge ring_clk) begin
    ring_edge++;
    if (ring_out_valid && ring_out_data[47] && ring_out_data[53:48] == NODE) begin
      answers++;
      answer_status = ring_out_data[45:44];
      answer_data = ring_out_data[31:0];
      answer_edge = ring_edge;
    end else if (ring_out_valid) begin
      stray++;
    end
  end

  int failures;

  function automatic string case_name(delay_t which);
    case (which)
      NONE: return "none";
      HANDSHAKE: return "handshake copy";
      default: return "answers copy";
    endcase
  endfunction

  // One core reset with the ring running. The request for this node is
  // sampled at ring edge OFFSET, counted from the first ring edge after
  // rst_n rises; it must get exactly one response, with status 0 and the
  // tick number or with status 1.
  task automatic trial(delay_t which, int offset);
    int release_edge;
    int request_edge;
    delayed = which;
    delay_used = 1'b0;
    held_edge = -1;

    @(negedge ring_clk);
    rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    @(posedge ring_clk);
    #1.0 rst_n = 1'b1;
    release_edge = ring_edge + 1;
    request_edge = release_edge + offset;

    @(negedge ring_clk);
    while (ring_edge < request_edge - 1)
      @(negedge ring_clk);
    answers = 0;
    stray = 0;
    ring_in_valid = 1'b1;
    ring_in_data = ring_request(NODE, 1'b0, 4'(UNIT_TOP), REG_TICK, '0);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (ANSWER_EDGES) @(negedge ring_clk);

    if (which != NONE && !delay_used) begin
      failures++;
      $error("%s held back, request at edge %0d: the copy was never released", case_name(which), offset);
    end else if (answers != 1 || stray != 0) begin
      failures++;
      $error("%s held back, request at edge %0d: %0d responses, %0d other frames", case_name(which), offset,
               answers, stray);
    end else if (!(answer_status == RING_ERROR && answer_data == 0) &&
                 !(answer_status == RING_DONE && answer_data == 0)) begin
      failures++;
      $error("%s held back, request at edge %0d: status %0d, data %0d", case_name(which), offset,
               answer_status, answer_data);
    end else begin
      $display("request at edge %0d, %s held back%s: status %0d after %0d edges", offset, case_name(which),
               held_edge < 0 ? "" : $sformatf(" at edge %0d", held_edge - release_edge), answer_status,
               answer_edge - request_edge);
    end
  endtask

  initial begin
    delayed = NONE;
    #20.0 ring_rst_n = 1'b1;
    #40.0;
    for (int which = NONE; which <= ANSWERS; which++)
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++)
        trial(delay_t'(which), offset);
    if (failures == 0)
      $display("RESET RELEASE PASS: %0d requests answered", 3 * (LAST_OFFSET - FIRST_OFFSET + 1));
    else
      $display("RESET RELEASE FAIL: %0d of %0d requests", failures, 3 * (LAST_OFFSET - FIRST_OFFSET + 1));
    $finish;
  end

  initial begin
    #40000.0;
    $error("RESET RELEASE FAIL: watchdog");
    $finish;
  end

endmodule
