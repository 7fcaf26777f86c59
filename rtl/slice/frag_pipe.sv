module frag_pipe
  import rts_slice_pkg::*;
#(
  parameter int ENTRIES = 64
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [1:0]         slice_id,

  input  logic [1:0]         claim_port,
  input  desc_t              claim_desc,
  input  logic               claim_take,
  input  logic               claim_alloc,
  input  logic               claim_discard,
  input  logic [ENTRIES-1:0] claim_entry,

  output logic               read_valid,
  output logic [1:0]         read_port,
  output logic [7:0]         read_address,
  input  logic [127:0]       read_data [4],

  output logic [ENTRIES-1:0] take_select,
  input  context_t           take_image,

  input  logic [13:0]        filing,
  input  logic [10:0]        held_link [4],
  output logic               file_valid,
  output logic [1:0]         file_port,
  output logic [7:0]         file_context,
  output logic               opened,

  output logic               link_push,
  output logic [23:0]        link_data,

  output logic [ENTRIES-1:0] image_write,
  output context_t           image,
  output logic               splice_push,
  output logic [33:0]        splice_data,
  output logic               frame_push,
  output logic [63:0]        frame_data,
  output logic               count_collided,
  output logic               count_orphan,
  output logic               count_frame,
  output logic [1:0]         count_returned,
  output logic               count_too_long,

  output logic               in_flight,
  output logic [ENTRIES-1:0] held_take,
  output logic [ENTRIES-1:0] held_entries
);

  logic               s3_valid;
  logic               s3_discard;
  logic               s3_take;
  logic [1:0]         s3_port;
  desc_t              s3_desc;
  logic [ENTRIES-1:0] s3_entry;

  logic               s4_valid;
  logic               s4_discard;
  logic               s4_take;
  logic [1:0]         s4_port;
  desc_t              s4_desc;
  logic [ENTRIES-1:0] s4_entry;
  context_t           taken_image;
  logic               taken_clk;

  logic               s5_valid;
  logic               s5_discard;
  logic [ENTRIES-1:0] s5_entry;
  context_t           s5_image;
  logic               s5_grow;
  logic [13:0]        s5_length;
  logic [1:0]         s5_port;
  logic [7:0]         s5_context;
  logic               s5_splice;
  logic [33:0]        s5_splice_data;
  logic               s5_splice_grow;
  logic               s5_frame;
  logic               s5_orphan;
  logic               s5_too_long;
  logic [1:0]         s5_returned;

  context_t           current;
  context_t           updated;
  logic               update_grow;
  logic               update_link;
  logic               update_splice;
  logic [33:0]        update_splice_data;
  logic               update_splice_grow;
  context_t           finished;
  logic               update_frame;
  logic               update_opens;
  logic               update_files;
  logic               update_orphan;
  logic               update_too_long;
  logic [1:0]         update_returned;

  // SRAM read or taken-over image in cycle 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= claim_take | claim_alloc | claim_discard;
    end
  end

  always_ff @(posedge clk) begin
    s3_discard <= claim_discard;
    s3_take <= claim_take;
    s3_port <= claim_port;
    s3_desc <= claim_desc;
    s3_entry <= claim_entry;
  end

  assign read_valid = s3_valid & ~s3_discard;
  assign read_port = s3_port;
  assign read_address = s3_desc.frame_context;
  assign take_select = s3_entry;

  clock_gate u_taken_gate (
    .clk         (clk),
    .enable      (s3_valid & s3_take),
    .test_enable (scan_en),
    .gated_clk   (taken_clk)
  );

  // the earlier holder may be writing its image in this very cycle
  always_ff @(posedge taken_clk) begin
    taken_image <= (s5_valid & ~s5_discard & |(s5_entry & s3_entry)) ? finished : take_image;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_discard <= s3_discard;
    s4_take <= s3_take;
    s4_port <= s3_port;
    s4_desc <= s3_desc;
    s4_entry <= s3_entry;
  end

  // update in cycle 4
  assign current = s4_take ? taken_image : context_t'(read_data[s4_port][CONTEXT_BITS-1:0]);

  frag_update u_update (
    .current     (current),
    .desc        (s4_desc),
    .discard     (s4_discard),
    .filing      (filing),
    .held_link   (held_link[s4_port]),
    .updated     (updated),
    .grow        (update_grow),
    .link_push   (update_link),
    .link_data   (link_data),
    .splice_push (update_splice),
    .splice_data (update_splice_data),
    .splice_grow (update_splice_grow),
    .frame_push  (update_frame),
    .opens       (update_opens),
    .files       (update_files),
    .orphan      (update_orphan),
    .too_long    (update_too_long),
    .returned    (update_returned)
  );

  assign link_push = s4_valid & update_link;
  assign file_valid = s4_valid & ~s4_discard & update_files;
  assign file_port = s4_port;
  assign file_context = s4_desc.frame_context;
  assign opened = s4_valid & ~s4_discard & update_opens;

  // results in cycle 5
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s5_splice <= 1'b0;
      s5_frame <= 1'b0;
      s5_orphan <= 1'b0;
      s5_too_long <= 1'b0;
      s5_returned <= 2'd0;
    end else begin
      s5_valid <= s4_valid;
      s5_splice <= s4_valid & update_splice;
      s5_frame <= s4_valid & update_frame;
      s5_orphan <= s4_valid & update_orphan;
      s5_too_long <= s4_valid & update_too_long;
      s5_returned <= s4_valid ? update_returned : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    s5_discard <= s4_discard;
    s5_entry <= s4_entry;
    s5_image <= updated;
    s5_grow <= update_grow;
    s5_length <= s4_desc.length;
    s5_port <= s4_port;
    s5_context <= s4_desc.frame_context;
    s5_splice_data <= update_splice_data;
    s5_splice_grow <= update_splice_grow;
  end

  // byte and buffer counts of a fragment that extends its frame
  always_comb begin
    finished = s5_image;
    if (s5_grow) begin
      finished.bytes = s5_image.bytes + 16'(s5_length);
      finished.buffers = s5_image.buffers + 10'd1;
    end
  end

  assign image_write = s5_entry & {ENTRIES{s5_valid & ~s5_discard}};
  assign image = finished;
  assign splice_push = s5_splice;
  assign splice_data = {s5_splice_data[33:24] + 10'(s5_splice_grow), s5_splice_data[23:0]};
  assign frame_push = s5_frame;
  assign frame_data = {2'b00, s5_context, slice_id, s5_port, finished.buffers, finished.bytes, finished.tail, finished.head};
  assign count_collided = s5_valid & s5_discard;
  assign count_orphan = s5_orphan;
  assign count_frame = s5_frame;
  assign count_returned = s5_returned;
  assign count_too_long = s5_too_long;

  assign in_flight = s3_valid | s4_valid;
  assign held_take = s3_entry & {ENTRIES{s3_valid & s3_take}};
  assign held_entries = (s3_entry & {ENTRIES{s3_valid & ~s3_discard}}) | (s4_entry & {ENTRIES{s4_valid & ~s4_discard}});

endmodule
