`timescale 1ns/100fs

module xstate_tb;

`include "level.svh"

  localparam real CLK_PERIOD = 0.851;
  localparam real RING_PERIOD = 10.0;
  localparam int RESET_CYCLES = 64;
  localparam int RUN_CYCLES = 768;

  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 1'bx;
  logic ring_rst_n = 1'bx;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;

`include "dut.svh"

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  int edges;
  int ring_edges;
  always @(posedge clk) edges++;
  always @(posedge ring_clk) ring_edges++;

  int checked;
  int ring_checked;
  int control_unknown [CONTROL_BITS];
  int control_first_unknown [CONTROL_BITS];
  int control_first_high [CONTROL_BITS];
  int item_unknown_valid [ITEMS];
  int item_unknown_idle [ITEMS];
  int item_most_unknown [ITEMS];

  function automatic int unknown_bits(logic [ITEM_BITS-1:0] value);
    int count = 0;
    for (int bit_index = 0; bit_index < ITEM_BITS; bit_index++)
      if ($isunknown(value[bit_index])) count++;
    return count;
  endfunction

  // one sample at the falling edge of each clock, from the edge at which
  // the reset has acted
  task automatic sample(bit ring, int edge_count);
    for (int index = 0; index < CONTROL_BITS; index++) begin
      if (CONTROL_RING[index] != ring) continue;
      if ($isunknown(control[index])) begin
        if (control_unknown[index] == 0) control_first_unknown[index] = edge_count;
        control_unknown[index]++;
      end else if (control[index] && control_first_high[index] < 0) begin
        control_first_high[index] = edge_count;
      end
    end
    for (int index = 0; index < ITEMS; index++) begin
      int count;
      if (ITEM_RING[index] != ring) continue;
      count = unknown_bits(item_data[index]);
      if (count == 0) continue;
      if (item_valid[index] === 1'b1) begin
        item_unknown_valid[index]++;
      end else begin
        item_unknown_idle[index]++;
        if (count > item_most_unknown[index]) item_most_unknown[index] = count;
      end
    end
  endtask

  always @(negedge clk) if (edges >= CHECK_FROM) begin
    checked++;
    sample(0, edges);
  end

  always @(negedge ring_clk) if (RING_CHECK_FROM > 0 && ring_edges >= RING_CHECK_FROM) begin
    ring_checked++;
    sample(1, ring_edges);
  end

  // The resets fall before the first clock edge. They start unknown, so that
  // the fall is an event for the asynchronous reset synchronizers of the RTL.
  initial begin
    #(CLK_PERIOD / 8);
    $display("at the start: %0d of %0d control bits unknown", $countbits(control, 1'bx, 1'bz), CONTROL_BITS);
    #(CLK_PERIOD / 8);
    rst_n = 0;
    ring_rst_n = 0;
  end

  initial begin
    int failed;
    for (int index = 0; index < CONTROL_BITS; index++) control_first_high[index] = -1;

    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    ring_rst_n = 1;
    if (RING_CHECK_FROM > 0)
      $display("reset released after clk edge %0d and ring_clk edge %0d", edges, ring_edges);
    else
      $display("reset released after clk edge %0d", edges);
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    #0;

    failed = 0;
    for (int index = 0; index < CONTROL_BITS; index++) begin
      if (control_unknown[index] != 0) begin
        failed++;
        $error("%s: unknown in %0d samples, first after edge %0d of its clock", CONTROL_NAME[index],
               control_unknown[index], control_first_unknown[index]);
      end else if (control_first_high[index] < 0) begin
        $display("%s: known in every sample, low throughout", CONTROL_NAME[index]);
      end else begin
        $display("%s: known in every sample, first high after edge %0d", CONTROL_NAME[index], control_first_high[index]);
      end
    end
    for (int index = 0; index < ITEMS; index++) begin
      if (item_unknown_valid[index] != 0) begin
        failed++;
        $error("%s: unknown bits in %0d samples while its valid is high", ITEM_NAME[index], item_unknown_valid[index]);
      end
      $display("%s: unknown bits while its valid is low in %0d samples, at most %0d of %0d bits, %0d at the end",
               ITEM_NAME[index], item_unknown_idle[index], item_most_unknown[index], ITEM_WIDTH[index],
               unknown_bits(item_data[index]));
    end
    $display("scan_out: %0d of %0d bits unknown at the end", $countbits(scan_out, 1'bx, 1'bz), SCAN_CHAINS);

    $display("%0d clk samples from edge %0d, %0d ring_clk samples from edge %0d", checked, CHECK_FROM,
             ring_checked, RING_CHECK_FROM);
    if (failed == 0)
      $display("XSTATE PASS %0d control bits, %0d data items", CONTROL_BITS, ITEMS);
    else
      $display("XSTATE FAIL %0d outputs unknown", failed);
    $finish;
  end

endmodule
