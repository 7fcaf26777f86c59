-- sizes: one bank, fed by ports 0 and 8 (slices 0 and 2)
const
  BUFFERS : 3;
  SLICES : 2;
  QUEUE_DEPTH : 2;

  -- order rules of the interface manual, both true in the design
  LINK_FIRST : true;
  BANK_FIFO : true;

type
  Buffer : 0 .. BUFFERS - 1;
  Length : 1 .. BUFFERS;
  Census : 0 .. 2 * BUFFERS + 2;
  Slice : 0 .. SLICES - 1;
  QueueIndex : 0 .. QUEUE_DEPTH - 1;
  QueueCount : 0 .. QUEUE_DEPTH;
  FrameIndex : 0 .. BUFFERS - 1;
  FrameCount : 0 .. BUFFERS;
  Lane : 0 .. 1;
  Links : array [Buffer] of Buffer;

  FrameState : enum { Idle, Open, Errored };
  WriteKind : enum { LinkWrite, Splice };

  Chain : record
    head : Buffer;
    tail : Buffer;
    count : Length;
  end;

  Descriptor : record
    valid : boolean;
    buffer : Buffer;
    first : boolean;
    last : boolean;
    error_flag : boolean;
  end;

  LinkRequest : record
    valid : boolean;
    a : Buffer;
    b : Buffer;
  end;

  ChainRequest : record
    valid : boolean;
    chain : Chain;
  end;

  Offer : record
    valid : boolean;
    buffer : Buffer;
  end;

  BankWrite : record
    kind : WriteKind;
    first : Buffer;
    second : Buffer;
    count : Length;
  end;

  Queue : record
    count : QueueCount;
    entry : array [QueueIndex] of BankWrite;
  end;

  SliceState : record
    state : FrameState;
    chain : Chain;
    descriptor : Descriptor;
    link : LinkRequest;
    reclaim : ChainRequest;
    frame : ChainRequest;
  end;

var
  free_count : 0 .. BUFFERS;
  free_head : Buffer;
  free_tail : Buffer;
  next : Links;
  offer : array [Slice] of Offer;
  held : array [Slice] of array [Buffer] of boolean;
  slice : array [Slice] of SliceState;
  lane : array [Lane] of Queue;
  manager_count : FrameCount;
  manager : array [FrameIndex] of Chain;
  egress : ChainRequest;

  -- successor that the slices intend for each chained buffer
  succ : Links;

-- chain walks

function on_list(links : Links; head : Buffer; count : Length; b : Buffer) : Census;
var
  x : Buffer;
  n : Census;
begin
  x := head;
  n := 0;
  for i : 1 .. BUFFERS do
    if i <= count then
      if x = b then
        n := n + 1;
      end;
      if i < count then
        if isundefined(links[x]) then
          return 2 * BUFFERS + 2;
        end;
        x := links[x];
      end;
    end;
  end;
  return n;
end;

function occurrences(c : Chain; b : Buffer) : Census;
begin
  return on_list(succ, c.head, c.count, b);
end;

function free_list_holds(b : Buffer) : Census;
begin
  if free_count = 0 then
    return 0;
  end;
  return on_list(next, free_head, free_count, b);
end;

function free_list_ends_at_tail() : boolean;
var
  x : Buffer;
begin
  if free_count = 0 then
    return isundefined(free_head) & isundefined(free_tail);
  end;
  x := free_head;
  for i : 1 .. BUFFERS do
    if i < free_count then
      if isundefined(next[x]) then
        return false;
      end;
      x := next[x];
    end;
  end;
  return x = free_tail;
end;

function links_written(c : Chain) : boolean;
var
  x : Buffer;
begin
  x := c.head;
  for i : 1 .. BUFFERS do
    if i < c.count then
      if isundefined(next[x]) then
        return false;
      end;
      if next[x] != succ[x] then
        return false;
      end;
      x := succ[x];
    end;
  end;
  return true;
end;

function write_chain(w : BankWrite) : Chain;
var
  c : Chain;
begin
  c.head := w.first;
  c.tail := w.second;
  c.count := w.count;
  return c;
end;

function copies(b : Buffer) : Census;
var
  n : Census;
begin
  n := free_list_holds(b);
  for s : Slice do
    if offer[s].valid & offer[s].buffer = b then
      n := n + 1;
    end;
    if held[s][b] then
      n := n + 1;
    end;
    if slice[s].descriptor.valid & slice[s].descriptor.buffer = b then
      n := n + 1;
    end;
    if slice[s].state != Idle then
      n := n + occurrences(slice[s].chain, b);
    end;
    if slice[s].reclaim.valid then
      n := n + occurrences(slice[s].reclaim.chain, b);
    end;
    if slice[s].frame.valid then
      n := n + occurrences(slice[s].frame.chain, b);
    end;
  end;
  for l : Lane do
    for i : QueueIndex do
      if i < lane[l].count then
        if lane[l].entry[i].kind = Splice then
          n := n + occurrences(write_chain(lane[l].entry[i]), b);
        end;
      end;
    end;
  end;
  for k : FrameIndex do
    if k < manager_count then
      n := n + occurrences(manager[k], b);
    end;
  end;
  if egress.valid then
    n := n + occurrences(egress.chain, b);
  end;
  return n;
end;

-- slice outcomes, after the frame handling table

function wants_link(s : Slice) : boolean;
begin
  alias d : slice[s].descriptor do
    return slice[s].state != Idle & (!d.first | (d.last & d.error_flag));
  end;
end;

function wants_reclaim(s : Slice) : boolean;
begin
  alias d : slice[s].descriptor; st : slice[s].state do
    if st = Idle then
      return !d.first | (d.last & d.error_flag);
    end;
    return d.first | (d.last & (st = Errored | d.error_flag));
  end;
end;

function wants_frame(s : Slice) : boolean;
begin
  alias d : slice[s].descriptor; st : slice[s].state do
    if st = Idle | d.first then
      return d.first & d.last & !d.error_flag;
    end;
    return st = Open & d.last & !d.error_flag;
  end;
end;

-- a chain is presented only after its last link write has left the slice
function released(s : Slice; c : Chain) : boolean;
begin
  if !LINK_FIRST then
    return true;
  end;
  return !(slice[s].link.valid & slice[s].link.b = c.tail);
end;

function lane_of(k : WriteKind) : Lane;
begin
  if BANK_FIFO | k = Splice then
    return 1;
  end;
  return 0;
end;

procedure emit_link(s : Slice; a : Buffer; b : Buffer);
begin
  slice[s].link.valid := true;
  slice[s].link.a := a;
  slice[s].link.b := b;
  succ[a] := b;
end;

procedure emit_reclaim(s : Slice; c : Chain);
begin
  slice[s].reclaim.valid := true;
  slice[s].reclaim.chain := c;
end;

procedure emit_frame(s : Slice; c : Chain);
begin
  slice[s].frame.valid := true;
  slice[s].frame.chain := c;
end;

procedure single(var c : Chain; b : Buffer);
begin
  c.head := b;
  c.tail := b;
  c.count := 1;
end;

procedure go_idle(s : Slice);
begin
  slice[s].state := Idle;
  undefine slice[s].chain;
end;

procedure clear_descriptor(s : Slice);
begin
  slice[s].descriptor.valid := false;
  undefine slice[s].descriptor.buffer;
  undefine slice[s].descriptor.first;
  undefine slice[s].descriptor.last;
  undefine slice[s].descriptor.error_flag;
end;

procedure open_frame(s : Slice; b : Buffer; error_flag : boolean);
begin
  single(slice[s].chain, b);
  if error_flag then
    slice[s].state := Errored;
  else
    slice[s].state := Open;
  end;
end;

procedure handle(s : Slice);
var
  c : Chain;
  b : Buffer;
begin
  alias d : slice[s].descriptor; ctx : slice[s] do
    b := d.buffer;
    single(c, b);
    if ctx.state = Idle then
      if !d.first then
        emit_reclaim(s, c);
      elsif !d.last then
        open_frame(s, b, d.error_flag);
      elsif d.error_flag then
        emit_reclaim(s, c);
      else
        emit_frame(s, c);
      end;
    elsif !d.first then
      emit_link(s, ctx.chain.tail, b);
      ctx.chain.tail := b;
      ctx.chain.count := ctx.chain.count + 1;
      if !d.last then
        if d.error_flag then
          ctx.state := Errored;
        end;
      else
        if ctx.state = Open & !d.error_flag then
          emit_frame(s, ctx.chain);
        else
          emit_reclaim(s, ctx.chain);
        end;
        go_idle(s);
      end;
    else
      -- first fragment on an open context aborts the old frame
      if d.last & d.error_flag then
        emit_link(s, ctx.chain.tail, b);
        ctx.chain.tail := b;
        ctx.chain.count := ctx.chain.count + 1;
        emit_reclaim(s, ctx.chain);
        go_idle(s);
      else
        emit_reclaim(s, ctx.chain);
        if d.last then
          emit_frame(s, c);
          go_idle(s);
        else
          open_frame(s, b, d.error_flag);
        end;
      end;
    end;
  end;
  clear_descriptor(s);
end;

procedure push(k : WriteKind; first : Buffer; second : Buffer; count : Length);
begin
  alias q : lane[lane_of(k)] do
    q.entry[q.count].kind := k;
    q.entry[q.count].first := first;
    q.entry[q.count].second := second;
    if k = Splice then
      q.entry[q.count].count := count;
    end;
    q.count := q.count + 1;
  end;
end;

procedure pop(l : Lane);
begin
  alias q : lane[l] do
    for i : QueueIndex do
      if i + 1 < q.count then
        q.entry[i] := q.entry[i + 1];
      end;
    end;
    q.count := q.count - 1;
    undefine q.entry[q.count];
  end;
end;

procedure apply_splice(c : Chain);
var
  x : Buffer;
  y : Buffer;
begin
  assert "a spliced chain has an unwritten link" links_written(c);
  if free_count = 0 then
    free_head := c.head;
  else
    next[free_tail] := c.head;
  end;
  free_tail := c.tail;
  free_count := free_count + c.count;
  x := c.head;
  for i : 1 .. BUFFERS do
    if i <= c.count then
      y := x;
      if i < c.count then
        x := succ[x];
      end;
      undefine succ[y];
    end;
  end;
end;

startstate "reset"
begin
  for b : Buffer do
    if b + 1 < BUFFERS then
      next[b] := b + 1;
    else
      undefine next[b];
    end;
    undefine succ[b];
  end;
  free_count := BUFFERS;
  free_head := 0;
  free_tail := BUFFERS - 1;
  for s : Slice do
    offer[s].valid := false;
    undefine offer[s].buffer;
    for b : Buffer do
      held[s][b] := false;
    end;
    slice[s].state := Idle;
    undefine slice[s].chain;
    clear_descriptor(s);
    slice[s].link.valid := false;
    undefine slice[s].link.a;
    undefine slice[s].link.b;
    slice[s].reclaim.valid := false;
    undefine slice[s].reclaim.chain;
    slice[s].frame.valid := false;
    undefine slice[s].frame.chain;
  end;
  for l : Lane do
    lane[l].count := 0;
    undefine lane[l].entry;
  end;
  manager_count := 0;
  undefine manager;
  egress.valid := false;
  undefine egress.chain;
end;

-- allocation

ruleset s : Slice do
  rule "bank offers a buffer"
    !offer[s].valid & free_count > 0
  ==>
  begin
    offer[s].valid := true;
    offer[s].buffer := free_head;
    if free_count = 1 then
      undefine free_head;
      undefine free_tail;
    else
      assert "the free list follows an unwritten link" !isundefined(next[free_head]);
      free_head := next[free_head];
    end;
    free_count := free_count - 1;
  end;

  rule "framer takes the offered buffer"
    offer[s].valid
  ==>
  begin
    assert "an offered buffer is already held" !held[s][offer[s].buffer];
    held[s][offer[s].buffer] := true;
    offer[s].valid := false;
    undefine offer[s].buffer;
  end;
end;

-- fragment descriptors

ruleset s : Slice; b : Buffer; first : boolean; last : boolean; error_flag : boolean do
  rule "framer sends a fragment descriptor"
    held[s][b] & !slice[s].descriptor.valid
  ==>
  begin
    held[s][b] := false;
    slice[s].descriptor.valid := true;
    slice[s].descriptor.buffer := b;
    slice[s].descriptor.first := first;
    slice[s].descriptor.last := last;
    slice[s].descriptor.error_flag := error_flag;
  end;
end;

ruleset s : Slice do
  rule "slice handles the fragment"
    slice[s].descriptor.valid
    & !(wants_link(s) & slice[s].link.valid)
    & !(wants_reclaim(s) & slice[s].reclaim.valid)
    & !(wants_frame(s) & slice[s].frame.valid)
  ==>
  begin
    handle(s);
  end;

  -- base policy, sweep won the claim
  rule "slice discards a colliding fragment"
    slice[s].descriptor.valid & !slice[s].reclaim.valid
  ==>
  var
    c : Chain;
  begin
    single(c, slice[s].descriptor.buffer);
    emit_reclaim(s, c);
    if slice[s].state = Open then
      slice[s].state := Errored;
    end;
    clear_descriptor(s);
  end;

  rule "sweep expires the frame"
    slice[s].state != Idle & !slice[s].reclaim.valid
  ==>
  begin
    emit_reclaim(s, slice[s].chain);
    go_idle(s);
  end;
end;

-- crossbar and bank queues

ruleset s : Slice do
  rule "top takes a link write"
    slice[s].link.valid & lane[lane_of(LinkWrite)].count < QUEUE_DEPTH
  ==>
  begin
    push(LinkWrite, slice[s].link.a, slice[s].link.b, 1);
    slice[s].link.valid := false;
    undefine slice[s].link.a;
    undefine slice[s].link.b;
  end;

  rule "top takes a splice"
    slice[s].reclaim.valid
    & released(s, slice[s].reclaim.chain)
    & lane[lane_of(Splice)].count < QUEUE_DEPTH
  ==>
  begin
    alias c : slice[s].reclaim.chain do
      push(Splice, c.head, c.tail, c.count);
    end;
    slice[s].reclaim.valid := false;
    undefine slice[s].reclaim.chain;
  end;
end;

rule "top takes the egress-free chain"
  egress.valid & lane[lane_of(Splice)].count < QUEUE_DEPTH
==>
begin
  push(Splice, egress.chain.head, egress.chain.tail, egress.chain.count);
  egress.valid := false;
  undefine egress.chain;
end;

-- queue manager

ruleset s : Slice do
  rule "queue manager takes a frame descriptor"
    slice[s].frame.valid & released(s, slice[s].frame.chain)
  ==>
  begin
    manager[manager_count] := slice[s].frame.chain;
    manager_count := manager_count + 1;
    slice[s].frame.valid := false;
    undefine slice[s].frame.chain;
  end;
end;

ruleset k : FrameIndex do
  rule "queue manager returns a chain"
    k < manager_count & !egress.valid
  ==>
  begin
    egress.valid := true;
    egress.chain := manager[k];
    for i : FrameIndex do
      if i >= k & i + 1 < manager_count then
        manager[i] := manager[i + 1];
      end;
    end;
    manager_count := manager_count - 1;
    undefine manager[manager_count];
  end;
end;

-- bank write port

ruleset l : Lane do
  rule "bank takes a write"
    lane[l].count > 0
  ==>
  begin
    alias w : lane[l].entry[0] do
      if w.kind = LinkWrite then
        assert "a link write reaches a buffer on the free list" free_list_holds(w.first) = 0;
        assert "a link write reaches a buffer outside any chain" !isundefined(succ[w.first]);
        assert "a link write disagrees with its chain" succ[w.first] = w.second;
        next[w.first] := w.second;
      else
        apply_splice(write_chain(w));
      end;
    end;
    pop(l);
  end;
end;

invariant "every buffer is in exactly one place"
  forall b : Buffer do copies(b) = 1 end;

invariant "the free list ends at its tail"
  free_list_ends_at_tail();

liveness "every buffer can return to its free list"
  free_count = BUFFERS;
