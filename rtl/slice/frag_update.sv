module frag_update
  import rts_slice_pkg::*;
(
  input  context_t     current,
  input  desc_t        desc,
  input  logic         discard,
  input  logic [13:0]  filing,
  input  logic [10:0]  held_link,

  output context_t     updated,
  output logic         grow,
  output logic         link_push,
  output logic [23:0]  link_data,
  output logic         splice_push,
  output logic [33:0]  splice_data,
  output logic         splice_grow,
  output logic         frame_push,
  output logic         opens,
  output logic         files,
  output logic         orphan,
  output logic         too_long,
  output logic [1:0]   returned
);

  logic is_open;
  logic errored;
  logic full;

  // Bytes and buffers leave here as the old counts with a grow flag, and the
  // sums are formed from registers in cycle 5, off the SRAM read path.
  assign is_open = current.state != STATE_IDLE;
  assign errored = current.state == STATE_ERRORED;
  assign full = current.buffers == 10'd1023;
  assign link_data = {desc.buffer, current.tail};
  assign files = opens & ~current.filed;

  always_comb begin
    updated = current;
    grow = 1'b0;
    link_push = 1'b0;
    splice_push = 1'b0;
    splice_data = {10'd1, desc.buffer, desc.buffer};
    splice_grow = 1'b0;
    frame_push = 1'b0;
    opens = 1'b0;
    orphan = 1'b0;
    too_long = 1'b0;
    returned = 2'd0;

    if (discard) begin
      splice_push = 1'b1;
    end else if (!desc.first) begin
      if (!is_open) begin
        splice_push = 1'b1;
        orphan = 1'b1;
      end else if (full) begin
        splice_push = 1'b1;
        too_long = 1'b1;
        updated.state = STATE_ERRORED;
      end else begin
        link_push = 1'b1;
        grow = 1'b1;
        updated.tail = desc.buffer;
        if (!desc.last) begin
          updated.state = (desc.error | errored) ? STATE_ERRORED : STATE_OPEN;
        end else if (!errored && !desc.error) begin
          frame_push = 1'b1;
          updated.state = STATE_IDLE;
        end else begin
          splice_push = 1'b1;
          splice_data = {current.buffers, desc.buffer, current.head};
          splice_grow = 1'b1;
          returned = 2'd1;
          updated.state = STATE_IDLE;
        end
      end
    end else if (is_open && desc.last && desc.error && !full) begin
      // abort and errored one-buffer frame leave as one extended chain
      link_push = 1'b1;
      splice_push = 1'b1;
      splice_data = {current.buffers, desc.buffer, current.head};
      splice_grow = 1'b1;
      returned = 2'd2;
      updated.state = STATE_IDLE;
    end else begin
      if (is_open) begin
        splice_push = 1'b1;
        splice_data = {current.buffers, current.tail, current.head};
        returned = 2'd1;
      end
      updated.head = desc.buffer;
      updated.tail = desc.buffer;
      updated.bytes = 16'(desc.length);
      updated.buffers = 10'd1;
      if (desc.last && !desc.error) begin
        frame_push = 1'b1;
        updated.state = STATE_IDLE;
      end else if (desc.last && !is_open) begin
        splice_push = 1'b1;
        returned = 2'd1;
        updated.state = STATE_IDLE;
      end else begin
        opens = 1'b1;
        updated.state = desc.error ? STATE_ERRORED : STATE_OPEN;
        updated.deadline = filing;
      end
    end

    // filing on the front of the held list
    if (opens && !current.filed) begin
      updated.filed = 1'b1;
      updated.link_valid = held_link[10];
      updated.link = held_link[9:0];
    end
  end

endmodule
