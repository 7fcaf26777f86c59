module wheel_unit
  import rts_slice_pkg::*;
#(
  parameter int ENTRIES = 64,
  parameter int INDEX_BITS = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  init_busy,
  input  logic [7:0]            init_count,

  input  logic [13:0]           tick_now,
  input  logic [13:0]           filing,
  input  logic                  held_level,
  input  logic                  do_flush,
  input  logic                  do_load,
  input  logic                  do_head,
  input  logic                  do_cascade_read,
  input  logic                  do_cascade_setup,
  input  logic                  do_walk_read,
  input  logic                  do_walk_setup,
  output logic [10:0]           cascade_word,
  output logic [31:0]           walk_word,
  output logic [3:0]            walk_nonempty,

  input  logic                  push_valid,
  input  logic [9:0]            push_key,
  input  logic [INDEX_BITS-1:0] push_entry,
  input  logic                  push_level,
  input  logic [7:0]            push_slot,
  output logic [3:0]            push_count,
  output logic                  idle,

  output logic [ENTRIES-1:0]    link_write,
  output logic [10:0]           link_value,

  input  logic                  file_valid,
  input  logic [1:0]            file_port,
  input  logic [7:0]            file_context,
  output logic [10:0]           held_link [4]
);

  localparam logic [1:0] UNIT_IDLE = 2'd0;
  localparam logic [1:0] UNIT_FORM = 2'd1;
  localparam logic [1:0] UNIT_WRITE = 2'd2;

  logic [9:0]            queue_key [PUSH_QUEUE];
  logic [INDEX_BITS-1:0] queue_entry [PUSH_QUEUE];
  logic                  queue_level [PUSH_QUEUE];
  logic [7:0]            queue_slot [PUSH_QUEUE];
  logic [3:0]            queue_count;
  logic                  queue_pop;
  logic [3:0]            queue_left;

  logic [1:0]            unit_state;
  logic [31:0]           unit_word;
  logic [3:0]            unit_row;
  logic                  unit_clk;

  logic [7:0]            held0_head [4];
  logic [3:0]            held0_ne;
  logic [9:0]            held1_head;
  logic                  held1_ne;
  logic                  held_clk;

  logic [3:0]            nonempty [256];

  logic [7:0]            held_slot;
  logic [1:0]            head_port;
  logic                  head_held;
  logic                  held_push;
  logic                  start_read;
  logic                  form;
  logic                  write_back;
  logic [10:0]           held_old;
  logic [10:0]           formed_link;
  logic [31:0]           formed_word;

  logic [7:0]            row_read_address;
  logic [3:0]            row_read;
  logic [7:0]            row_write_address;
  logic                  row_write;
  logic [3:0]            row_write_value;

  logic                  ram0_enable;
  logic                  ram0_write;
  logic [7:0]            ram0_address;
  logic [31:0]           ram0_write_data;
  logic [31:0]           ram0_read_data;
  logic                  ram1_enable;
  logic                  ram1_write;
  logic [5:0]            ram1_address;
  logic [20:0]           ram1_write_data;
  logic [20:0]           ram1_read_data;

  // push queue
  assign push_count = queue_count;
  assign idle = (queue_count == 4'd0) & (unit_state == UNIT_IDLE);
  assign held_slot = held_level ? {2'b00, filing[13:8]} : filing[7:0];
  assign head_port = queue_key[0][9:8];
  assign head_held = (queue_level[0] == held_level) & (queue_slot[0] == held_slot);
  assign held_push = (unit_state == UNIT_IDLE) & (queue_count != 4'd0) & head_held;
  assign start_read = (unit_state == UNIT_IDLE) & (queue_count != 4'd0) & ~head_held;
  assign form = unit_state == UNIT_FORM;
  assign write_back = unit_state == UNIT_WRITE;
  assign queue_pop = held_push | write_back;
  assign queue_left = queue_count - 4'(queue_pop);

  for (genvar i = 0; i < PUSH_QUEUE; i++) begin : g_queue
    logic                  slot_clk;
    logic                  load_new;
    logic [9:0]            key_stored;
    logic [INDEX_BITS-1:0] entry_stored;
    logic                  level_stored;
    logic [7:0]            slot_stored;

    assign load_new = push_valid & (queue_left == 4'(i));

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (queue_pop | load_new),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (load_new) begin
        key_stored <= push_key;
        entry_stored <= push_entry;
        level_stored <= push_level;
        slot_stored <= push_slot;
      end else if (i < PUSH_QUEUE - 1) begin
        key_stored <= queue_key[(i + 1) % PUSH_QUEUE];
        entry_stored <= queue_entry[(i + 1) % PUSH_QUEUE];
        level_stored <= queue_level[(i + 1) % PUSH_QUEUE];
        slot_stored <= queue_slot[(i + 1) % PUSH_QUEUE];
      end
    end

    assign queue_key[i] = key_stored;
    assign queue_entry[i] = entry_stored;
    assign queue_level[i] = level_stored;
    assign queue_slot[i] = slot_stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 4'd0;
      unit_state <= UNIT_IDLE;
    end else begin
      queue_count <= queue_left + 4'(push_valid);
      if (start_read) begin
        unit_state <= UNIT_FORM;
      end else if (form) begin
        unit_state <= UNIT_WRITE;
      end else if (write_back) begin
        unit_state <= UNIT_IDLE;
      end
    end
  end

  // link and new word of a push through the wheel SRAMs
  always_comb begin
    formed_word = ram0_read_data;
    formed_link = '0;
    // constant part-selects: a variable base here is read wrongly by one
    // simulator once Yosys has lowered it
    for (int port = 0; port < 4; port++) begin
      if (head_port == port) begin
        formed_word[8 * port +: 8] = queue_key[0][7:0];
        formed_link = {row_read[port], head_port, ram0_read_data[8 * port +: 8]};
      end
    end
    if (queue_level[0]) begin
      formed_word = {21'd0, 1'b1, queue_key[0]};
      formed_link = ram1_read_data[10:0];
    end
  end

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (form),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // the non-empty bit is set in the write cycle from a copy of its row, which
  // keeps the 256-way read mux out of the rows' data inputs
  always_ff @(posedge unit_clk) begin
    unit_word <= formed_word;
    unit_row <= row_read | (4'd1 << head_port);
  end

  assign held_old = held_level ? {held1_ne, held1_head} : {held0_ne[head_port], head_port, held0_head[head_port]};
  assign link_value = form ? formed_link : held_old;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_link
    assign link_write[e] = (form | held_push) & (queue_entry[0] == INDEX_BITS'(e));
  end

  // held slot, with a push of the wheel unit before an arrival
  for (genvar q = 0; q < 4; q++) begin : g_held_link
    always_comb begin
      if (held_level) begin
        held_link[q] = held_push ? {1'b1, queue_key[0]} : {held1_ne, held1_head};
      end else if (held_push & (head_port == 2'(q))) begin
        held_link[q] = {1'b1, queue_key[0]};
      end else begin
        held_link[q] = {held0_ne[q], 2'(q), held0_head[q]};
      end
    end
  end

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_push | file_valid | do_head | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (!rst_n) begin
      for (int q = 0; q < 4; q++) begin
        held0_head[q] <= 8'd0;
      end
      held0_ne <= 4'd0;
      held1_head <= 10'd0;
      held1_ne <= 1'b0;
    end else if (do_head) begin
      if (!held_level) begin
        for (int q = 0; q < 4; q++) begin
          held0_head[q] <= ram0_read_data[8 * q +: 8];
        end
        held0_ne <= row_read;
      end else begin
        held1_head <= ram1_read_data[9:0];
        held1_ne <= ram1_read_data[10];
      end
    end else if (!held_level) begin
      for (int q = 0; q < 4; q++) begin
        if (file_valid & (file_port == 2'(q))) begin
          held0_head[q] <= file_context;
          held0_ne[q] <= 1'b1;
        end else if (held_push & (head_port == 2'(q))) begin
          held0_head[q] <= queue_key[0][7:0];
          held0_ne[q] <= 1'b1;
        end
      end
    end else begin
      if (file_valid) begin
        held1_head <= {file_port, file_context};
        held1_ne <= 1'b1;
      end else if (held_push) begin
        held1_head <= queue_key[0];
        held1_ne <= 1'b1;
      end
    end
  end

  // non-empty flops of level 0
  always_comb begin
    row_read_address = queue_slot[0];
    if (do_head) begin
      row_read_address = filing[7:0];
    end else if (do_walk_setup) begin
      row_read_address = tick_now[7:0];
    end
  end

  assign row_read = nonempty[row_read_address];

  always_comb begin
    row_write = 1'b0;
    row_write_address = queue_slot[0];
    row_write_value = unit_row;
    if (do_flush) begin
      row_write = ~held_level;
      row_write_address = filing[7:0];
      row_write_value = held0_ne;
    end else if (do_walk_setup) begin
      row_write = 1'b1;
      row_write_address = tick_now[7:0];
      row_write_value = 4'd0;
    end else if (write_back & ~queue_level[0]) begin
      row_write = 1'b1;
    end
  end

  for (genvar r = 0; r < 256; r++) begin : g_row
    logic       row_clk;
    logic [3:0] row_stored;

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      ((row_write & (row_write_address == 8'(r))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (!rst_n) begin
        row_stored <= 4'd0;
      end else begin
        row_stored <= row_write_value;
      end
    end

    assign nonempty[r] = row_stored;
  end

  // wheel SRAM ports
  always_comb begin
    ram0_enable = 1'b0;
    ram0_write = 1'b0;
    ram0_address = queue_slot[0];
    ram0_write_data = unit_word;
    ram1_enable = 1'b0;
    ram1_write = 1'b0;
    ram1_address = queue_slot[0][5:0];
    ram1_write_data = unit_word[20:0];
    if (init_busy) begin
      ram0_enable = 1'b1;
      ram0_write = 1'b1;
      ram0_address = init_count;
      ram0_write_data = 32'd0;
      ram1_enable = 1'b1;
      ram1_write = 1'b1;
      ram1_address = init_count[5:0];
      ram1_write_data = 21'd0;
    end else if (do_flush) begin
      ram0_enable = ~held_level;
      ram0_write = 1'b1;
      ram0_address = filing[7:0];
      ram0_write_data = {held0_head[3], held0_head[2], held0_head[1], held0_head[0]};
      ram1_enable = held_level;
      ram1_write = 1'b1;
      ram1_address = filing[13:8];
      ram1_write_data = {10'd0, held1_ne, held1_head};
    end else if (do_load) begin
      ram0_enable = ~held_level;
      ram0_address = filing[7:0];
      ram1_enable = held_level;
      ram1_address = filing[13:8];
    end else if (do_cascade_read | do_cascade_setup) begin
      ram1_enable = 1'b1;
      ram1_write = do_cascade_setup;
      ram1_address = tick_now[13:8];
      ram1_write_data = 21'd0;
    end else if (do_walk_read) begin
      ram0_enable = 1'b1;
      ram0_address = tick_now[7:0];
    end else begin
      ram0_enable = (start_read | write_back) & ~queue_level[0];
      ram0_write = write_back;
      ram1_enable = (start_read | write_back) & queue_level[0];
      ram1_write = write_back;
    end
  end

  wheel0_ram u_wheel0 (
    .clk        (clk),
    .enable     (ram0_enable),
    .write      (ram0_write),
    .address    (ram0_address),
    .write_data (ram0_write_data),
    .read_data  (ram0_read_data)
  );

  wheel1_ram u_wheel1 (
    .clk        (clk),
    .enable     (ram1_enable),
    .write      (ram1_write),
    .address    (ram1_address),
    .write_data (ram1_write_data),
    .read_data  (ram1_read_data)
  );

  assign cascade_word = ram1_read_data[10:0];
  assign walk_word = ram0_read_data;
  assign walk_nonempty = row_read;

endmodule
