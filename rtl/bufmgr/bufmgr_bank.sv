module bufmgr_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [34:0] write_data,
  output logic        write_ready,
  output logic [1:0]  alloc_valid,
  output logic [17:0] alloc_buffer,
  input  logic [1:0]  alloc_ready,
  output logic [9:0]  list_count,
  output logic [2:0]  held_count
);

  logic [6:0]  init_word;

  logic        request_valid;
  logic        request_splice;
  logic [8:0]  request_first;
  logic [8:0]  request_second;
  logic [9:0]  request_count;

  logic [8:0]  head;
  logic [8:0]  head_next;
  logic [8:0]  head_link;
  logic [8:0]  tail;
  logic [9:0]  count;
  logic [9:0]  count_next;
  logic        bypass_valid;
  logic [8:0]  bypass_link;
  logic        second_was_last;

  logic        list_empty;
  logic        list_single;
  logic        list_double;
  logic        list_triple;
  logic        chain_one;
  logic        chain_two;
  logic        empty_after;
  logic        single_after;

  logic [1:0]  room;
  logic [1:0]  grant;
  logic [1:0]  port_held [2];
  logic        pop;
  logic        splice;
  logic        splice_into_empty;

  logic [63:0] read_data;
  logic [8:0]  link_buffer;
  logic [8:0]  link_value;
  logic        ram_write;
  logic [6:0]  ram_write_word;
  logic [63:0] ram_write_data;
  logic [63:0] ram_write_mask;

  // initialization
  bufmgr_register #(.WIDTH(7)) u_init_word (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (!write_ready),
    .next    (init_word + 7'd1),
    .value   (init_word)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
    end else if (init_word == 7'd127) begin
      write_ready <= 1'b1;
    end
  end

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= write_valid & write_ready;
    end
  end

  bufmgr_register #(.WIDTH(29), .RESET(1'b0)) u_request (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write_valid & write_ready),
    .next    ({write_data[34:25], write_data[21:13], write_data[9:0]}),
    .value   ({request_count, request_second, request_first, request_splice})
  );

  // pop and round robin
  assign pop = write_ready & !list_empty & (room[0] | room[1]);
  assign grant[0] = pop & room[0] & (second_was_last | !room[1]);
  assign grant[1] = pop & room[1] & (!second_was_last | !room[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_was_last <= 1'b1;
    end else if (pop) begin
      second_was_last <= grant[1];
    end
  end

  // list after this cycle's pop
  assign empty_after = list_empty | (list_single & pop);
  assign single_after = (list_single & !pop) | (list_double & pop);

  assign splice = request_valid & request_splice;
  assign splice_into_empty = splice & empty_after;

  // the SRAM returns the old word when the tail it reads is written at the same edge
  assign head_link = bypass_valid ? bypass_link : read_data[16*head[1:0] +: 9];

  always_comb begin
    if (splice_into_empty) begin
      head_next = request_first;
    end else if (pop) begin
      head_next = head_link;
    end else begin
      head_next = head;
    end
  end

  bufmgr_register #(.WIDTH(9)) u_head (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (pop | splice_into_empty),
    .next    (head_next),
    .value   (head)
  );

  bufmgr_register #(.WIDTH(9), .RESET_VALUE(9'd511)) u_tail (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (splice),
    .next    (request_second),
    .value   (tail)
  );

  assign count_next = splice ? count - {9'd0, pop} + request_count : count - 10'd1;

  bufmgr_register #(.WIDTH(10), .RESET_VALUE(10'd512)) u_count (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (pop | splice),
    .next    (count_next),
    .value   (count)
  );

  // short-list flags, kept beside the count so that the pop needs no compare
  assign list_triple = count == 10'd3;
  assign chain_one = request_count == 10'd1;
  assign chain_two = request_count == 10'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_empty <= 1'b0;
      list_single <= 1'b0;
      list_double <= 1'b0;
    end else if (splice) begin
      list_empty <= 1'b0;
      list_single <= empty_after & chain_one;
      list_double <= (empty_after & chain_two) | (single_after & chain_one);
    end else begin
      list_empty <= empty_after;
      list_single <= single_after;
      list_double <= (list_double & !pop) | (list_triple & pop);
    end
  end

  // bypass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_valid <= 1'b0;
    end else if (splice & single_after) begin
      bypass_valid <= 1'b1;
    end else if (pop) begin
      bypass_valid <= 1'b0;
    end
  end

  bufmgr_register #(.WIDTH(9), .RESET(1'b0)) u_bypass (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (splice & single_after),
    .next    (request_first),
    .value   (bypass_link)
  );

  // link SRAM write
  assign link_buffer = request_splice ? tail : request_first;
  assign link_value = request_splice ? request_first : request_second;
  assign ram_write = !write_ready | (request_valid & !request_splice) | (splice & !empty_after);

  always_comb begin
    if (!write_ready) begin
      ram_write_word = init_word;
      ram_write_mask = '1;
      for (int lane = 0; lane < 4; lane++) begin
        ram_write_data[16*lane +: 16] = {7'd0, {init_word, 2'(lane)} + 9'd1};
      end
    end else begin
      ram_write_word = link_buffer[8:2];
      ram_write_mask = 64'hffff << (16 * link_buffer[1:0]);
      ram_write_data = {4{7'd0, link_value}};
    end
  end

  link_ram u_link_ram (
    .clk          (clk),
    .read_enable  (1'b1),
    .read_word    (head_next[8:2]),
    .read_data    (read_data),
    .write_enable (ram_write),
    .write_word   (ram_write_word),
    .write_data   (ram_write_data),
    .write_mask   (ram_write_mask)
  );

  // allocation ports
  for (genvar side = 0; side < 2; side++) begin : g_port
    bufmgr_alloc_port u_port (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .push         (grant[side]),
      .push_buffer  (head),
      .room         (room[side]),
      .held         (port_held[side]),
      .alloc_valid  (alloc_valid[side]),
      .alloc_buffer (alloc_buffer[9*side +: 9]),
      .alloc_ready  (alloc_ready[side])
    );
  end

  assign list_count = count;
  assign held_count = {1'b0, port_held[0]} + {1'b0, port_held[1]};

endmodule
