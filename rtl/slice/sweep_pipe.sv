module sweep_pipe
  import rts_slice_pkg::*;
#(
  parameter int ENTRIES = 64,
  parameter int INDEX_BITS = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  issue,
  input  logic [ENTRIES-1:0]    issue_entry,
  input  logic                  issue_collided,
  input  logic [9:0]            candidate_key,
  input  logic [1:0]            candidate_list,
  input  logic                  scan_phase,
  input  logic [13:0]           tick_now,

  output logic                  read_valid,
  output logic [1:0]            read_port,
  output logic [7:0]            read_address,
  input  logic [127:0]          read_data [4],

  output logic                  list_return,
  output logic [1:0]            list_index,
  output logic [10:0]           list_link,

  output logic [ENTRIES-1:0]    image_write,
  output context_t              image,
  output logic                  splice_push,
  output logic [33:0]           splice_data,
  output logic                  count_expired,

  output logic                  push_valid,
  output logic [9:0]            push_key,
  output logic [INDEX_BITS-1:0] push_entry,
  output logic                  push_level,
  output logic [7:0]            push_slot,
  output logic [ENTRIES-1:0]    link_set,

  output logic [ENTRIES-1:0]    held_entries,
  output logic                  in_flight
);

  logic                  s3_valid;
  logic                  s3_scan;
  logic [1:0]            s3_list;
  logic [9:0]            s3_key;
  logic [ENTRIES-1:0]    s3_entry;
  logic                  s3_collided;

  logic                  s4_valid;
  logic                  s4_scan;
  logic [1:0]            s4_list;
  logic [9:0]            s4_key;
  logic [ENTRIES-1:0]    s4_entry;
  logic                  s4_collided;

  logic                  s5_valid;
  logic [ENTRIES-1:0]    s5_entry;
  context_t              s5_image;
  logic                  s5_splice;
  logic [33:0]           s5_splice_data;
  logic                  s5_push;
  logic                  s5_level;
  logic [7:0]            s5_slot;
  logic [9:0]            s5_key;

  context_t              current;
  context_t              updated;
  logic                  is_open;
  logic                  due;
  logic                  refile;
  logic [13:0]           delta;
  logic                  far;

  // SRAM read in S3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s5_splice <= 1'b0;
      s5_push <= 1'b0;
    end else begin
      s3_valid <= issue;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s5_splice <= s4_valid & is_open & due;
      s5_push <= s4_valid & refile;
    end
  end

  always_ff @(posedge clk) begin
    s3_scan <= scan_phase;
    s3_list <= candidate_list;
    s3_key <= candidate_key;
    s3_entry <= issue_entry;
    s3_collided <= issue_collided;
    s4_scan <= s3_scan;
    s4_list <= s3_list;
    s4_key <= s3_key;
    s4_entry <= s3_entry;
    s4_collided <= s3_collided;
  end

  assign read_valid = s3_valid;
  assign read_port = s3_key[9:8];
  assign read_address = s3_key[7:0];

  // visit in S4
  assign current = context_t'(read_data[s4_key[9:8]][CONTEXT_BITS-1:0]);
  assign is_open = current.state != STATE_IDLE;
  assign due = current.deadline == tick_now;
  assign refile = is_open & ~due & ~s4_scan;
  assign delta = current.deadline - tick_now;
  assign far = delta >= 14'd256;

  always_comb begin
    updated = current;
    if (is_open && due) begin
      updated.state = STATE_IDLE;
      if (!s4_scan) begin
        updated.filed = 1'b0;
      end
    end else if (is_open) begin
      if (s4_collided) begin
        updated.state = STATE_ERRORED;
      end
    end else if (!s4_scan) begin
      updated.filed = 1'b0;
    end
  end

  assign list_return = s4_valid & ~s4_scan;
  assign list_index = s4_list;
  assign list_link = {current.link_valid, current.link};

  // results in S5
  always_ff @(posedge clk) begin
    s5_entry <= s4_entry;
    s5_image <= updated;
    s5_splice_data <= {current.buffers, current.tail, current.head};
    s5_level <= far;
    s5_slot <= far ? {2'b00, current.deadline[13:8]} : current.deadline[7:0];
    s5_key <= s4_key;
  end

  assign image_write = s5_entry & {ENTRIES{s5_valid}};
  assign image = s5_image;
  assign splice_push = s5_splice;
  assign splice_data = s5_splice_data;
  assign count_expired = s5_splice;

  assign push_valid = s5_push;
  assign push_key = s5_key;
  assign push_level = s5_level;
  assign push_slot = s5_slot;
  assign link_set = s5_entry & {ENTRIES{s5_push}};

  always_comb begin
    push_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      push_entry = push_entry | (INDEX_BITS'(e) & {INDEX_BITS{s5_entry[e]}});
    end
  end

  assign held_entries = (s3_entry & {ENTRIES{s3_valid}}) | (s4_entry & {ENTRIES{s4_valid}}) | link_set;
  assign in_flight = s3_valid | s4_valid | s5_valid;

endmodule
