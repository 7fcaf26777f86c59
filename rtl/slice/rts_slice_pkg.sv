package rts_slice_pkg;

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_OPEN = 2'd1;
  localparam logic [1:0] STATE_ERRORED = 2'd2;

  localparam int LINK_QUEUE = 8;
  localparam int FRAME_QUEUE = 8;
  localparam int SPLICE_QUEUE = 16;
  localparam int PUSH_QUEUE = 8;

  // context word below its reserved bits [127:78]
  typedef struct packed {
    logic        link_valid;
    logic [9:0]  link;
    logic [13:0] deadline;
    logic        filed;
    logic [1:0]  state;
    logic [9:0]  buffers;
    logic [15:0] bytes;
    logic [11:0] tail;
    logic [11:0] head;
  } context_t;

  localparam int CONTEXT_BITS = $bits(context_t);

  // fragment descriptor below its reserved bits [63:37]
  typedef struct packed {
    logic        error;
    logic        last;
    logic        first;
    logic [13:0] length;
    logic [11:0] buffer;
    logic [7:0]  frame_context;
  } desc_t;

  localparam int DESC_BITS = $bits(desc_t);

endpackage
