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

  // The head is a register of its own and the entries behind it lie in a
  // ring, so a pop moves the head register and the read index alone. The
  // ready input arrives late in the cycle and reaches nothing wider.
  localparam int BODY = DEPTH - 1;
  localparam int INDEX_BITS = $clog2(DEPTH) + 1;

  typedef logic [INDEX_BITS-1:0] index_t;

  function automatic index_t wrapped(input index_t value);
    index_t result;
    result = value;
    if (result >= index_t'(BODY)) result = result - index_t'(BODY);
    if (result >= index_t'(BODY)) result = result - index_t'(BODY);
    return result;
  endfunction

  function automatic logic [3:0] counted_down(input logic [3:0] wait_count, input logic done);
    return (done & (wait_count != 4'd0)) ? wait_count - 4'd1 : wait_count;
  endfunction

  logic [WIDTH-1:0]      body_data [BODY];
  logic [3:0]            body_wait [BODY];
  index_t                read_index;
  logic [WIDTH-1:0]      head_data;
  logic [3:0]            head_wait;
  logic                  pop;
  logic                  first_in;
  logic                  second_in;
  index_t                first_index;
  index_t                second_index;
  logic                  first_to_body;
  logic                  second_to_body;
  logic [COUNT_BITS-1:0] count_case [2];
  logic [WIDTH-1:0]      head_data_case [2];
  logic [3:0]            head_wait_case [2];
  logic                  valid_case [2];
  logic                  head_clk;
  index_t                next_read_index;

  assign pop = out_valid & out_ready;
  assign first_in = push_valid;
  assign second_in = SECOND & second_valid;
  assign out_data = head_data;

  // A push into the ring lands at the same place whether the head leaves or
  // not. When the last entry leaves as one arrives, the ring also takes an
  // unused copy.
  assign next_read_index = (read_index == index_t'(BODY - 1)) ? '0 : read_index + index_t'(1);

  assign first_to_body = first_in & (count != '0);
  assign second_to_body = second_in & ((count != '0) | first_in);
  assign first_index = wrapped(read_index + index_t'(count) - index_t'(1));
  assign second_index = wrapped(read_index + index_t'(count) + index_t'(first_in) - index_t'(1));

  // next values for a kept head (case 0) and a popped head (case 1)
  always_comb begin
    head_data_case[0] = head_data;
    head_wait_case[0] = counted_down(head_wait, link_done);
    if (count == '0 && first_in) begin
      head_data_case[0] = push_data;
      head_wait_case[0] = links_ahead;
    end else if (count == '0 && second_in) begin
      head_data_case[0] = second_data;
      head_wait_case[0] = links_ahead;
    end

    head_data_case[1] = '0;
    head_wait_case[1] = 4'd0;
    if (count > COUNT_BITS'(1)) begin
      head_data_case[1] = body_data[read_index];
      head_wait_case[1] = counted_down(body_wait[read_index], link_done);
    end else if (first_in) begin
      head_data_case[1] = push_data;
      head_wait_case[1] = links_ahead;
    end else if (second_in) begin
      head_data_case[1] = second_data;
      head_wait_case[1] = links_ahead;
    end

    if (!HOLD) begin
      head_wait_case[0] = 4'd0;
      head_wait_case[1] = 4'd0;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_case
    assign count_case[p] = count - COUNT_BITS'(p) + COUNT_BITS'(first_in) + COUNT_BITS'(second_in);
    assign valid_case[p] = (count_case[p] != '0) & (head_wait_case[p] == 4'd0);
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      ((count != '0) | first_in | second_in | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      head_data <= '0;
      head_wait <= 4'd0;
    end else begin
      head_data <= pop ? head_data_case[1] : head_data_case[0];
      head_wait <= pop ? head_wait_case[1] : head_wait_case[0];
    end
  end

  // the ring, from the read index on
  for (genvar i = 0; i < BODY; i++) begin : g_slot
    logic             slot_clk;
    index_t           place;
    logic [WIDTH-1:0] data_stored;
    logic [3:0]       wait_stored;

    // the gate opens for every entry and for the two places that a push can
    // reach, from registers alone
    assign place = wrapped(index_t'(i) + index_t'(BODY) - read_index);

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      ((place <= index_t'(count)) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!rst_n) begin
        data_stored <= '0;
        wait_stored <= 4'd0;
      end else if (first_to_body && first_index == index_t'(i)) begin
        data_stored <= push_data;
        wait_stored <= HOLD ? links_ahead : 4'd0;
      end else if (second_to_body && second_index == index_t'(i)) begin
        data_stored <= second_data;
        wait_stored <= HOLD ? links_ahead : 4'd0;
      end else begin
        wait_stored <= HOLD ? counted_down(wait_stored, link_done) : 4'd0;
      end
    end

    assign body_data[i] = data_stored;
    assign body_wait[i] = wait_stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      out_valid <= 1'b0;
      read_index <= '0;
    end else begin
      count <= pop ? count_case[1] : count_case[0];
      out_valid <= pop ? valid_case[1] : valid_case[0];
      read_index <= pop ? next_read_index : read_index;
    end
  end

endmodule
