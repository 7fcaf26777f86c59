package rts_slice_tb_pkg;

  localparam int PORTS = 4;
  localparam int CONTEXTS = 256;
  localparam int BUFFERS = 4096;
  localparam int MAX_BUFFERS = 1023;

  // context states
  localparam int IDLE = 0;
  localparam int OPEN = 1;
  localparam int ERRORED = 2;

  // output kinds
  localparam int OUT_LNK = 0;
  localparam int OUT_FDESC = 1;
  localparam int OUT_RCL = 2;

  // counters, in register order from ACCEPTED
  localparam int CNT_ACCEPTED = 0;
  localparam int CNT_WRONG_BANK = 1;
  localparam int CNT_COLLIDED = 2;
  localparam int CNT_ORPHANS = 3;
  localparam int CNT_FRAMES = 4;
  localparam int CNT_EXPIRED = 5;
  localparam int CNT_RETURNED = 6;
  localparam int CNT_TOO_LONG = 7;
  localparam int COUNTERS = 8;
  localparam int CNT_NONE = COUNTERS;

  // sweep events found in the outputs
  localparam int EV_EXPIRE = 0;
  localparam int EV_COLLIDE_EXPIRE = 1;
  localparam int EV_COLLIDE_KEEP = 2;

  // buffer owners
  localparam int OWN_FREE = 0;
  localparam int OWN_FRAMER = 1;
  localparam int OWN_SLICE = 2;
  localparam int OWN_QUEUE = 3;

  typedef struct {
    int          id;
    int          port;
    int          context_id;
    logic [11:0] buffer;
    int          length;
    bit          first;
    bit          last;
    bit          error;
    longint      cycle;
    int          tick;
    int          deadline;
    int          deadline_late;
  } frag_t;

  typedef struct {
    int          kind;
    logic [63:0] data;
    logic [11:0] key;
    int          counter;
    int          deadline;
    int          item;
    int          tick;
  } out_t;

  typedef struct {
    int kind;
    int position;
  } event_t;

  // a fragment accepted this close before a tick may be claimed after it
  localparam int CLAIM_WINDOW = 16;

  frag_t frags[$];
  longint tick_cycle[$];

  function automatic logic [63:0] frag_word(frag_t f);
    logic [63:0] word;
    word = '0;
    word[7:0] = f.context_id[7:0];
    word[19:8] = f.buffer;
    word[33:20] = f.length[13:0];
    word[34] = f.first;
    word[35] = f.last;
    word[36] = f.error;
    return word;
  endfunction

  function automatic logic [63:0] fdesc_word(logic [11:0] head, logic [11:0] tail, int bytes,
                                             int count, int port, int context_id);
    logic [63:0] word;
    word = '0;
    word[11:0] = head;
    word[23:12] = tail;
    word[39:24] = bytes[15:0];
    word[49:40] = count[9:0];
    word[53:50] = port[3:0];
    word[61:54] = context_id[7:0];
    return word;
  endfunction

  function automatic logic [63:0] rcl_word(logic [11:0] head, logic [11:0] tail, int count);
    logic [63:0] word;
    word = '0;
    word[11:0] = head;
    word[23:12] = tail;
    word[33:24] = count[9:0];
    return word;
  endfunction

  function automatic logic [63:0] lnk_word(logic [11:0] from_buffer, logic [11:0] to_buffer);
    logic [63:0] word;
    word = '0;
    word[11:0] = from_buffer;
    word[23:12] = to_buffer;
    return word;
  endfunction

  function automatic string out_text(out_t o);
    case (o.kind)
      OUT_LNK: return $sformatf("lnk %03h->%03h", o.data[11:0], o.data[23:12]);
      OUT_FDESC: return $sformatf("fdesc head %03h tail %03h bytes %0d buffers %0d port %0d context %0d",
                                  o.data[11:0], o.data[23:12], o.data[39:24], o.data[49:40],
                                  o.data[53:50], o.data[61:54]);
      default: return $sformatf("rcl head %03h tail %03h buffers %0d", o.data[11:0], o.data[23:12],
                                o.data[33:24]);
    endcase
  endfunction

  // one port context as the frame-handling table gives it, with the fragments
  // since the context was last idle replayed from there, so that a sweep
  // event found later in the outputs can be placed among them
  class context_check;
    int port;
    int context_id;
    int global_port;

    int items[$];
    event_t events[$];
    out_t seen[$];

    int state;
    logic [11:0] chain[$];
    int bytes;
    int deadline;
    int deadline_late;
    out_t expected[$];
    int counts[COUNTERS];
    int done_counts[COUNTERS];
    bit opened;

    function new(int port, int context_id, int global_port);
      this.port = port;
      this.context_id = context_id;
      this.global_port = global_port;
      clear();
    endfunction

    function void clear();
      items.delete();
      events.delete();
      seen.delete();
      foreach (done_counts[i]) done_counts[i] = 0;
      void'(replay(events));
    endfunction

    local function void emit(int kind, logic [63:0] data, logic [11:0] key, int counter, int item = -1);
      out_t o;
      o.kind = kind;
      o.data = data;
      o.key = key;
      o.counter = counter;
      o.deadline = deadline;
      o.item = item;
      o.tick = 0;
      expected.push_back(o);
      if (counter != CNT_NONE) counts[counter]++;
    endfunction

    local function void return_chain(int counter);
      emit(OUT_RCL, rcl_word(chain[0], chain[$], chain.size()), chain[0], counter);
      chain.delete();
      bytes = 0;
      state = IDLE;
    endfunction

    local function void close_frame();
      if (state == OPEN)
        emit(OUT_FDESC, fdesc_word(chain[0], chain[$], bytes, chain.size(), global_port, context_id),
             chain[0], CNT_FRAMES);
      else
        emit(OUT_RCL, rcl_word(chain[0], chain[$], chain.size()), chain[0], CNT_RETURNED);
      chain.delete();
      bytes = 0;
      state = IDLE;
    endfunction

    local function void single_return(frag_t f, int counter);
      emit(OUT_RCL, rcl_word(f.buffer, f.buffer, 1), f.buffer, counter, f.id);
    endfunction

    local function void on_idle(frag_t f);
      if (!f.first) begin
        single_return(f, CNT_ORPHANS);
      end else if (!f.last) begin
        chain.delete();
        chain.push_back(f.buffer);
        bytes = f.length;
        deadline = f.deadline;
        deadline_late = f.deadline_late;
        state = f.error ? ERRORED : OPEN;
        opened = 1;
      end else if (!f.error) begin
        emit(OUT_FDESC, fdesc_word(f.buffer, f.buffer, f.length, 1, global_port, context_id), f.buffer,
             CNT_FRAMES);
      end else begin
        single_return(f, CNT_RETURNED);
      end
    endfunction

    local function void on_frag(frag_t f);
      if (state == IDLE) begin
        on_idle(f);
        return;
      end

      // abort of the open frame
      if (f.first) begin
        if (f.last && f.error && chain.size() < MAX_BUFFERS) begin
          emit(OUT_LNK, lnk_word(chain[$], f.buffer), f.buffer, CNT_NONE);
          chain.push_back(f.buffer);
          counts[CNT_RETURNED]++;
          return_chain(CNT_RETURNED);
        end else if (f.last && f.error) begin
          return_chain(CNT_RETURNED);
          chain.push_back(f.buffer);
          bytes = f.length;
          deadline = f.deadline;
          deadline_late = f.deadline_late;
          state = ERRORED;
          opened = 1;
        end else begin
          return_chain(CNT_RETURNED);
          on_idle(f);
        end
        return;
      end

      if (chain.size() >= MAX_BUFFERS) begin
        single_return(f, CNT_TOO_LONG);
        state = ERRORED;
        return;
      end

      emit(OUT_LNK, lnk_word(chain[$], f.buffer), f.buffer, CNT_NONE);
      chain.push_back(f.buffer);
      bytes = (bytes + f.length) % 65536;
      if (f.error) state = ERRORED;
      if (f.last) close_frame();
    endfunction

    // returns 0 when the events cannot stand where they are placed
    function bit replay(event_t trial[$]);
      int next_event;
      state = IDLE;
      chain.delete();
      bytes = 0;
      deadline = 0;
      deadline_late = 0;
      expected.delete();
      foreach (counts[i]) counts[i] = 0;
      next_event = 0;
      for (int i = 0; i <= items.size(); i++) begin
        bit collided;
        collided = 0;
        while (next_event < trial.size() && trial[next_event].position == i) begin
          event_t e;
          e = trial[next_event];
          case (e.kind)
            EV_EXPIRE: begin
              if (state == IDLE || !expiry_due(i)) return 0;
              return_chain(CNT_EXPIRED);
            end
            EV_COLLIDE_EXPIRE: begin
              // the discard enters the splice queue ahead of the sweep's splice of the same cycle
              if (state == IDLE || i == items.size() || !expiry_due(i)) return 0;
              single_return(frags[items[i]], CNT_COLLIDED);
              return_chain(CNT_EXPIRED);
              collided = 1;
            end
            default: begin
              if (i == items.size()) return 0;
              if (state == OPEN) state = ERRORED;
              collided = 1;
            end
          endcase
          next_event++;
        end
        if (i == items.size()) break;
        if (collided && trial[next_event - 1].kind == EV_COLLIDE_KEEP) single_return(frags[items[i]], CNT_COLLIDED);
        else if (!collided) on_frag(frags[items[i]]);
      end
      return 1;
    endfunction

    // the sweep expires a frame at its deadline tick, and fragments that it
    // passes over were accepted around or after that tick
    local function bit expiry_due(int position);
      if (position < items.size() && deadline < tick_cycle.size() &&
          frags[items[position]].cycle + CLAIM_WINDOW < tick_cycle[deadline])
        return 0;
      return 1;
    endfunction

    // outputs of each kind come in the order expected, because each output
    // queue keeps its order of entry, and each sweep outcome in a tick that
    // allows it
    function bit fits(int tick_now);
      int next[3];
      next = '{0, 0, 0};
      foreach (seen[i]) begin
        int j;
        j = next[seen[i].kind];
        while (j < expected.size() && expected[j].kind != seen[i].kind) j++;
        if (j >= expected.size() || expected[j].data != seen[i].data) return 0;
        if (expected[j].counter == CNT_EXPIRED && seen[i].tick < expected[j].deadline) return 0;
        if (expected[j].counter == CNT_COLLIDED && seen[i].tick > frags[expected[j].item].tick + 1) return 0;
        next[seen[i].kind] = j + 1;
      end
      foreach (expected[k])
        if (k >= next[expected[k].kind] && expected[k].counter == CNT_COLLIDED &&
            tick_now > frags[expected[k].item].tick + 1)
          return 0;
      return 1;
    endfunction

    function bit all_seen();
      return seen.size() == expected.size();
    endfunction

    // fold the outputs of a context that is idle again into its totals
    function void settle();
      if (state != IDLE || !all_seen()) return;
      foreach (counts[i]) done_counts[i] += counts[i];
      items.delete();
      events.delete();
      seen.delete();
      void'(replay(events));
    endfunction

    // the cached replay ends at the last item, so a new one only extends it
    function bit add_frag(int id);
      items.push_back(id);
      opened = 0;
      on_frag(frags[id]);
      return opened;
    endfunction

    function int total(int counter);
      return done_counts[counter] + counts[counter];
    endfunction
  endclass

endpackage
