`timescale 1ns/1ps

module scan_shift_tb;

`include "level.svh"
`include "chains.svh"

  localparam real SHIFT_PERIOD = 10.0;

  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 1;
  logic ring_rst_n = 1;
  logic scan_en = 1;
  logic scan_mode = 1;
  logic [SCAN_CHAINS-1:0] scan_in = '0;

`include "dut.svh"

  // both clocks in phase at the shift period
  always #(SHIFT_PERIOD / 2) begin
    clk = ~clk;
    ring_clk = ~ring_clk;
  end

  logic [SCAN_CHAINS-1:0] sent [SHIFT_CYCLES];
  logic [31:0] state [SCAN_CHAINS];
  int measured [SCAN_CHAINS];
  int compared [SCAN_CHAINS];
  int wrong [SCAN_CHAINS];
  int unknown [SCAN_CHAINS];
  int first_fault [SCAN_CHAINS];

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  initial begin
    int failed;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 * (chain + 1);
      measured[chain] = -1;
      first_fault[chain] = -1;
    end

    // Every flop starts unknown, so the first known bit at a scan_out
    // arrives exactly one edge for each flop of its chain after the start.
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        state[chain] = xorshift(state[chain]);
        sent[cycle][chain] = state[chain][0];
      end
      scan_in = sent[cycle];
      @(posedge clk);
      @(negedge clk);

      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        automatic int edge_count = cycle + 1;
        if (measured[chain] < 0 && !$isunknown(scan_out[chain]))
          measured[chain] = edge_count;
        if (edge_count >= LENGTH[chain]) begin
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
            if (first_fault[chain] < 0) first_fault[chain] = edge_count;
          end else if (scan_out[chain] != (sent[edge_count - LENGTH[chain]][chain] ^ INVERT[chain])) begin
            wrong[chain]++;
            if (first_fault[chain] < 0) first_fault[chain] = edge_count;
          end
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (measured[chain] == LENGTH[chain] && wrong[chain] == 0 && unknown[chain] == 0) begin
        $display("chain %0d: pass, %0d flops, %0d bits compared, %s", chain, LENGTH[chain], compared[chain],
                 INVERT[chain] ? "inverted" : "not inverted");
      end else begin
        string arrival;
        failed++;
        arrival = measured[chain] < 0 ? $sformatf("no known bit in %0d edges", SHIFT_CYCLES)
                                      : $sformatf("first known bit after %0d edges", measured[chain]);
        $error("chain %0d: FAIL, %0d flops expected, %s, %0d of %0d bits wrong, %0d unknown, first fault after edge %0d",
               chain, LENGTH[chain], arrival, wrong[chain], compared[chain], unknown[chain], first_fault[chain]);
      end
    end

    if (failed == 0)
      $display("SCAN SHIFT PASS %0d chains, %0d shift cycles", SCAN_CHAINS, SHIFT_CYCLES);
    else
      $display("SCAN SHIFT FAIL %0d of %0d chains", failed, SCAN_CHAINS);
    $finish;
  end

endmodule
