package linth_rts_tb_pkg;

  localparam int PORTS = 16;
  localparam int SLICES = 4;
  localparam int BANKS = 8;
  localparam int BUFFERS = 4096;
  localparam int BANK_BUFFERS = 512;
  localparam int MAX_CHAIN = 1023;

  // register units and addresses
  localparam int UNIT_BUFMGR = 4;
  localparam int UNIT_TOP = 5;

  localparam logic [7:0] REG_TIMEOUT = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_ACCEPTED = 8'h04;
  localparam logic [7:0] REG_WRONG_BANK = 8'h05;
  localparam logic [7:0] REG_COLLIDED = 8'h06;
  localparam logic [7:0] REG_ORPHANS = 8'h07;
  localparam logic [7:0] REG_FRAMES = 8'h08;
  localparam logic [7:0] REG_EXPIRED = 8'h09;
  localparam logic [7:0] REG_RETURNED = 8'h0A;
  localparam logic [7:0] REG_TOO_LONG = 8'h0B;
  localparam logic [7:0] REG_FREE = 8'h08;
  localparam logic [7:0] REG_TICK = 8'h00;

  localparam int TIMEOUT_RESET = 16383;

  // ring response status
  localparam logic [1:0] RING_DONE = 2'd0;
  localparam logic [1:0] RING_ERROR = 2'd1;
  localparam logic [1:0] RING_BUSY = 2'd2;

  // where a buffer is
  typedef enum logic [2:0] {
    IN_FREE_LIST,
    ON_OFFER,
    AT_FRAMER,
    IN_CHAIN,
    AT_QUEUE,
    RETURNING
  } place_t;

  function automatic int bank_of(logic [11:0] buffer);
    return int'(buffer[11:9]);
  endfunction

  function automatic logic [63:0] fragment(logic [7:0] context_number, logic [11:0] buffer, logic [13:0] length,
                                           bit first, bit last, bit error);
    logic [63:0] word;
    word = '0;
    word[7:0] = context_number;
    word[19:8] = buffer;
    word[33:20] = length;
    word[34] = first;
    word[35] = last;
    word[36] = error;
    return word;
  endfunction

  function automatic logic [34:0] bank_link(logic [11:0] from_buffer, logic [11:0] to_buffer);
    return {10'd0, to_buffer, from_buffer, 1'b0};
  endfunction

  function automatic logic [34:0] bank_splice(logic [11:0] head, logic [11:0] tail, logic [9:0] count);
    return {count, tail, head, 1'b1};
  endfunction

  function automatic logic [53:0] ring_request(logic [5:0] node, bit write, logic [3:0] unit, logic [7:0] register,
                                               logic [31:0] data);
    logic [53:0] frame;
    frame = '0;
    frame[31:0] = data;
    frame[39:32] = register;
    frame[43:40] = unit;
    frame[46] = write;
    frame[53:48] = node;
    return frame;
  endfunction

  bit failed = 1'b0;

  // a failed check ends the run at once, which keeps mutant runs short
  function automatic void fail(string message);
    if (!failed)
      $display("BENCH FAIL %s", message);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void expect_model(string what, int cycle, logic [255:0] got, logic [255:0] model);
    if (got !== model)
      fail($sformatf("cycle %0d: %s %0h, model %0h", cycle, what, got, model));
  endfunction

  // clk period from +period_ns
  function automatic real clock_period();
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.851;
    return period;
  endfunction

  // the high phase is rounded down to a picosecond
  task automatic drive_clock(ref logic clock, input real period);
    real high = $floor(period * 500.0) / 1000.0;
    clock = 1'b0;
    forever begin
      #(period - high) clock = 1'b1;
      #(high) clock = 1'b0;
    end
  endtask

  function automatic void expect_equal(string what, longint got, longint wanted);
    if (got != wanted)
      fail($sformatf("%s is %0d, expected %0d", what, got, wanted));
  endfunction

  // buffer ledger
  class buffer_ledger;
    place_t place[BUFFERS];
    int free_count[BANKS];

    // FREE_k counts offered buffers
    static function bit is_free(place_t where);
      return where == IN_FREE_LIST || where == ON_OFFER;
    endfunction

    function void clear();
      for (int buffer = 0; buffer < BUFFERS; buffer++)
        place[buffer] = IN_FREE_LIST;
      for (int bank = 0; bank < BANKS; bank++)
        free_count[bank] = BANK_BUFFERS;
    endfunction

    function void move(int buffer, place_t from, place_t to, string why);
      if (place[buffer] != from)
        fail($sformatf("%s: buffer 0x%03h is %s, not %s", why, buffer, place[buffer].name(), from.name()));
      if (is_free(from) && !is_free(to))
        free_count[bank_of(buffer[11:0])]--;
      if (!is_free(from) && is_free(to))
        free_count[bank_of(buffer[11:0])]++;
      place[buffer] = to;
    endfunction

    function int count(place_t where);
      int total = 0;
      for (int buffer = 0; buffer < BUFFERS; buffer++)
        if (place[buffer] == where)
          total++;
      return total;
    endfunction
  endclass

endpackage
