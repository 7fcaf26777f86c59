module out_queue #(
  parameter int WIDTH = 24,
  parameter int DEPTH = 8,
  parameter int COUNT_BITS = 4,
  parameter bit SECOND = 1'b0,
  parameter bit HOLD = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  push_valid,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  second_valid,
  input  logic [WIDTH-1:0]      second_data,
  input  logic [3:0]            links_ahead,
  input  logic                  link_done,

  output logic                  out_valid,
  output logic [WIDTH-1:0]      out_data,
  input  logic                  out_ready,
  output logic [COUNT_BITS-1:0] count
);

  logic [WIDTH-1:0]      slot_data [DEPTH];
  logic [3:0]            slot_wait [DEPTH];
  logic                  pop;
  logic [COUNT_BITS-1:0] left;
  logic                  first_in;
  logic                  second_in;
  logic [COUNT_BITS-1:0] count_next;
  logic [3:0]            head_wait_next;

  assign pop = out_valid & out_ready;
  assign left = count - COUNT_BITS'(pop);
  assign first_in = push_valid;
  assign second_in = SECOND & second_valid;
  assign count_next = left + COUNT_BITS'(first_in) + COUNT_BITS'(second_in);
  assign out_data = slot_data[0];

  // slots at and above the count hold zero, so the data output is zero while
  // the queue is empty
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic             slot_clk;
    logic             in_use;
    logic             take_first;
    logic             take_second;
    logic [WIDTH-1:0] above_data;
    logic [3:0]       above_wait;
    logic [3:0]       kept_wait;
    logic [WIDTH-1:0] data_stored;
    logic [3:0]       wait_stored;

    assign take_first = first_in & (left == COUNT_BITS'(i));
    assign take_second = second_in & ((left + COUNT_BITS'(first_in)) == COUNT_BITS'(i));

    if (i < DEPTH - 1) begin : g_above
      assign above_data = pop ? slot_data[i + 1] : slot_data[i];
      assign above_wait = pop ? slot_wait[i + 1] : slot_wait[i];
    end else begin : g_top
      assign above_data = pop ? '0 : slot_data[i];
      assign above_wait = pop ? 4'd0 : slot_wait[i];
    end

    assign kept_wait = (link_done & (above_wait != 4'd0)) ? above_wait - 4'd1 : above_wait;

    // the gate opens for every slot that a push can reach, from registers
    // alone, because the ready input arrives late
    assign in_use = COUNT_BITS'(i) <= (count + COUNT_BITS'(SECOND));

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (in_use | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!rst_n) begin
        data_stored <= '0;
        wait_stored <= 4'd0;
      end else if (take_first) begin
        data_stored <= push_data;
        wait_stored <= HOLD ? links_ahead : 4'd0;
      end else if (take_second) begin
        data_stored <= second_data;
        wait_stored <= HOLD ? links_ahead : 4'd0;
      end else begin
        data_stored <= above_data;
        wait_stored <= HOLD ? kept_wait : 4'd0;
      end
    end

    assign slot_data[i] = data_stored;
    assign slot_wait[i] = wait_stored;

    if (i == 0) begin : g_head
      always_comb begin
        head_wait_next = HOLD ? kept_wait : 4'd0;
        if (take_first | take_second) begin
          head_wait_next = HOLD ? links_ahead : 4'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      out_valid <= 1'b0;
    end else begin
      count <= count_next;
      out_valid <= (count_next != '0) & (head_wait_next == 4'd0);
    end
  end

endmodule
