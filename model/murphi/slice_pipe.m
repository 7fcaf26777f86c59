-- sizes: one or two ports of one slice
const
  PORTS : 1;
  CONTEXTS : 1;
  LOAD_CONTEXTS : 0;
  ENTRIES : 2;
  SLOTS : 4;
  TIMEOUT_MAX : 2;
  FRAGMENTS : 3;
  BUFFER_DEPTH : 2;
  PUSH_DEPTH : 2;
  PATIENCE : 2;

  -- The guard fires in the candidate's PATIENCE-th cycle of waiting, and the
  -- merge may still take a fragment in that cycle. Its claim, read and update
  -- take three more cycles, and the write-back picks the entry in the result
  -- cycle and writes and releases it in the next. The sweep claims in the
  -- cycle after the release when its free entry is loaded (PATIENCE + 5).
  -- When the visit before took that entry, the entry freed first goes to the
  -- arrival, and the sweep's register loads the next a cycle after its
  -- release (PATIENCE + 6).
  WAIT_BOUND : PATIENCE + 6;

  -- port 1 sends one-fragment frames in every cycle that its buffer has room
  -- for, its contexts in turn, as the framers of the distinct-context load do
  LOAD_STREAM : false;

  -- ticks offered in a run, 0 for any number
  TICKS : 0;

  REVISED : false;

  -- fragments that carry the error flag, so that frames become errored
  ERRORS : false;

  -- the return-to-rest liveness pass, too slow for the two-context runs
  REST_CHECK : true;

  -- rules that the model adds to the specification, true in the design
  SAME_KEY_CLAIM : true;
  YIELD_DEADLINE : true;
  PUSH_OUTSTANDING_IN_S5 : true;
  YIELD_WAITS : true;

  -- the release 1.1 guard and write-back, true in the design
  GUARD_STOPS_MERGE : true;
  GUARD_TAKES_OVER : true;
  WRITEBACK_FOR_CANDIDATE : true;

  ALL_CONTEXTS : CONTEXTS + (PORTS - 1) * LOAD_CONTEXTS;
  NO_CONTEXT : ALL_CONTEXTS;
  NO_ENTRY : ENTRIES;

type
  Port : 0 .. PORTS - 1;
  Context : 0 .. ALL_CONTEXTS - 1;
  Pointer : 0 .. ALL_CONTEXTS;
  Entry : 0 .. ENTRIES - 1;
  EntryPointer : 0 .. ENTRIES;
  Slot : 0 .. SLOTS - 1;
  Timeout : 1 .. TIMEOUT_MAX;
  Sequence : 0 .. FRAGMENTS - 1;
  PortSet : array [Port] of boolean;
  Count : 1 .. FRAGMENTS;
  Sent : 0 .. FRAGMENTS;
  Depth : 0 .. BUFFER_DEPTH;
  Position : 0 .. BUFFER_DEPTH - 1;
  PushCount : 0 .. PUSH_DEPTH;
  PushIndex : 0 .. PUSH_DEPTH - 1;
  Patience : 0 .. PATIENCE - 1;
  Wait : 0 .. WAIT_BOUND;
  -- 0 for none, else 1 + 4 * context + 2 * first + last
  Descriptor : 0 .. 4 * ALL_CONTEXTS;
  Arrival : 0 .. 4 * CONTEXTS;
  -- port 1 sends frames of one fragment, 0 for none, else 1 + its context's
  -- number after those of port 0
  Load : 0 .. LOAD_CONTEXTS;
  Census : 0 .. 4 * ALL_CONTEXTS + 8;

  FrameState : enum { Idle, Open, Errored };
  Owner : enum { ByArrival, BySweep };
  Step : enum { Resting, Draining, Flushing, Loading, Heading, Reading, Walking };
  HoldState : enum { NoHold, HoldCandidate, HoldVisit };
  WheelPhase : enum { WheelIdle, Forming, Writing };

  Image : record
    state : FrameState;
    count : Count;
    filed : boolean;
    deadline : Slot;
    link : Pointer;
  end;

  Fragment : record
    context : Context;
    first : boolean;
    last : boolean;
    flagged : boolean;
    sequence : Sequence;
  end;

  LockEntry : record
    valid : boolean;
    key : Context;
    owner : Owner;
    image : Image;
  end;

  ClaimStage : record
    valid : boolean;
    fragment : Fragment;
  end;

  ReadStage : record
    valid : boolean;
    fragment : Fragment;
    entry : Entry;
    takeover : boolean;
  end;

  UpdateStage : record
    valid : boolean;
    fragment : Fragment;
    entry : Entry;
    image : Image;
  end;

  ResultStage : record
    valid : boolean;
    entry : Entry;
    image : Image;
  end;

  Visit : record
    valid : boolean;
    context : Context;
    entry : Entry;
    won : boolean;
    yielded : boolean;
    image : Image;
    push : boolean;
    slot : Slot;
  end;

  Push : record
    context : Context;
    entry : Entry;
    slot : Slot;
  end;

  WheelUnit : record
    phase : WheelPhase;
    push : Push;
    head : Pointer;
  end;

  WriteBack : record
    valid : boolean;
    entry : Entry;
  end;

  Machine : record
    buffered : array [Port] of Depth;
    buffer : array [Port] of array [Position] of Fragment;
    merge_next : Port;
    blocked : array [Port] of EntryPointer;
    claim : ClaimStage;
    read : ReadStage;
    update : UpdateStage;
    result : ResultStage;
    entry : array [Entry] of LockEntry;
    arrival_pick : EntryPointer;
    sweep_pick : EntryPointer;
    ram : array [Context] of Image;
    writeback : WriteBack;
    last_pick : Entry;
    heads : array [Slot] of array [Port] of Pointer;
    held : array [Port] of Pointer;
    timeout_cur : Timeout;
    step : Step;
    tick_pending : boolean;
    cursor : array [Port] of Pointer;
    cursor_wait : array [Port] of boolean;
    list_next : Port;
    candidate : Pointer;
    candidate_yield : boolean;
    candidate_wait : EntryPointer;
    waited : Patience;
    hold : HoldState;
    hold_port : Port;
    hold_entry : EntryPointer;
    s3 : Visit;
    s4 : Visit;
    s5 : Visit;
    pushed : PushCount;
    pushes : array [PushIndex] of Push;
    wheel : WheelUnit;
  end;

  -- reference state, kept beside the design and never read by it
  Ghost : record
    truth : array [Context] of Image;
    sent : array [Context] of Sent;
    due : array [Context] of boolean;
    yielded : array [Context] of boolean;
    unclaimed : Wait;
    load_next : 0 .. LOAD_CONTEXTS;
    ticks : 0 .. TICKS;
  end;

var
  now : Machine;
  ghost : Ghost;

-- common steps

-- the contexts of port 0 come first
function port_of(c : Context) : Port;
begin
  if c < CONTEXTS then
    return 0;
  end;
  return PORTS - 1;
end;

function arrival_context(a : Descriptor) : Context;
begin
  return (a - 1) / 4;
end;

function hit(var m : Machine; c : Context) : EntryPointer;
begin
  for e : Entry do
    if m.entry[e].valid & m.entry[e].key = c then
      return e;
    end;
  end;
  return NO_ENTRY;
end;

function may_send(var g : Ghost; a : Descriptor) : boolean;
var
  c : Context;
  first : boolean;
  last : boolean;
begin
  if a = 0 then
    return true;
  end;
  c := (a - 1) / 4;
  first := ((a - 1) % 4) >= 2;
  last := ((a - 1) % 2) = 1;
  if first then
    return true;
  end;
  if g.sent[c] = 0 then
    return false;
  end;
  if last then
    return g.sent[c] + 1 <= FRAGMENTS;
  end;
  return g.sent[c] + 2 <= FRAGMENTS;
end;

-- deadlines and slots count from the current tick, modulo the wheel
procedure age(var image : Image);
begin
  if !isundefined(image.deadline) then
    image.deadline := (image.deadline + SLOTS - 1) % SLOTS;
  end;
end;

procedure clear_visit(var v : Visit);
begin
  v.valid := false;
  undefine v.context;
  undefine v.entry;
  undefine v.won;
  undefine v.yielded;
  undefine v.image;
  undefine v.push;
  undefine v.slot;
end;

procedure release(var m : Machine; e : Entry);
begin
  m.entry[e].valid := false;
  undefine m.entry[e].key;
  undefine m.entry[e].owner;
  undefine m.entry[e].image;
  for q : Port do
    if m.blocked[q] = e then
      m.blocked[q] := NO_ENTRY;
    end;
  end;
  if m.candidate_wait = e then
    m.candidate_wait := NO_ENTRY;
  end;
  if m.hold = HoldVisit & m.hold_entry = e then
    m.hold := NoHold;
    undefine m.hold_port;
    m.hold_entry := NO_ENTRY;
  end;
end;

function outstanding(var m : Machine; e : Entry) : boolean;
begin
  for i : PushIndex do
    if i < m.pushed & m.pushes[i].entry = e then
      return true;
    end;
  end;
  if PUSH_OUTSTANDING_IN_S5 & m.s5.valid & m.s5.push & m.s5.entry = e then
    return true;
  end;
  return false;
end;

function ready(var m : Machine; e : Entry) : boolean;
begin
  return m.entry[e].valid
    & !(m.read.valid & m.read.entry = e)
    & !(m.update.valid & m.update.entry = e)
    & !(m.s3.valid & m.s3.entry = e)
    & !(m.s4.valid & m.s4.entry = e)
    & !(m.writeback.valid & m.writeback.entry = e)
    & !outstanding(m, e);
end;

-- a push on the front of a wheel list, into the held registers or the SRAM word
procedure push_front(var m : Machine; c : Context; slot : Slot; var image : Image);
var
  q : Port;
begin
  q := port_of(c);
  if slot = m.timeout_cur then
    assert "a push reaches the held slot while it is not held" m.step != Loading & m.step != Heading;
    image.link := m.held[q];
    m.held[q] := c;
  else
    image.link := m.heads[slot][q];
    m.heads[slot][q] := c;
  end;
  image.filed := true;
end;

-- lists as seen by the reference state

function list_count(var g : Ghost; start : Pointer; c : Context) : Census;
var
  x : Pointer;
  n : Census;
begin
  x := start;
  n := 0;
  for i : 0 .. ALL_CONTEXTS do
    if x != NO_CONTEXT then
      if i = ALL_CONTEXTS then
        return 4 * ALL_CONTEXTS + 8;
      end;
      if x = c then
        n := n + 1;
      end;
      if isundefined(g.truth[x].link) then
        return 4 * ALL_CONTEXTS + 8;
      end;
      x := g.truth[x].link;
    end;
  end;
  return n;
end;

-- a list has at most one context between its cursor and the visit decision
function walk_head(var m : Machine; q : Port) : Pointer;
begin
  if m.candidate != NO_CONTEXT then
    if port_of(m.candidate) = q then
      return m.candidate;
    end;
  end;
  if m.s3.valid then
    if port_of(m.s3.context) = q then
      return m.s3.context;
    end;
  end;
  if m.s4.valid then
    if port_of(m.s4.context) = q then
      return m.s4.context;
    end;
  end;
  if m.cursor_wait[q] then
    return NO_CONTEXT;
  end;
  if isundefined(m.cursor[q]) then
    return NO_CONTEXT;
  end;
  return m.cursor[q];
end;

function wheel_count(var m : Machine; var g : Ghost; c : Context) : Census;
var
  n : Census;
begin
  n := 0;
  for q : Port do
    for s : Slot do
      if !isundefined(m.heads[s][q]) then
        n := n + list_count(g, m.heads[s][q], c);
      end;
    end;
    if !isundefined(m.held[q]) then
      n := n + list_count(g, m.held[q], c);
    end;
    n := n + list_count(g, walk_head(m, q), c);
  end;
  for i : PushIndex do
    if i < m.pushed & m.pushes[i].context = c then
      n := n + 1;
    end;
  end;
  if m.s5.valid & m.s5.push & m.s5.context = c then
    n := n + 1;
  end;
  if m.wheel.phase != WheelIdle & m.wheel.push.context = c then
    n := n + 1;
  end;
  return n;
end;

function sweep_lane_empty(var m : Machine) : boolean;
begin
  for q : Port do
    if m.cursor_wait[q] then
      return false;
    end;
    if m.cursor[q] != NO_CONTEXT then
      return false;
    end;
  end;
  return m.candidate = NO_CONTEXT
    & !m.s3.valid & !m.s4.valid & !m.s5.valid
    & m.pushed = 0 & m.wheel.phase = WheelIdle;
end;

-- merge eligibility, with or without the guard's stop of every port
function eligible(var m : Machine; q : Port; stop : boolean) : boolean;
begin
  if m.buffered[q] = 0 | m.blocked[q] != NO_ENTRY then
    return false;
  end;
  if m.claim.valid then
    if port_of(m.claim.fragment.context) = q then
      return false;
    end;
  end;
  if m.hold != NoHold then
    if m.hold_port = q then
      return false;
    end;
    if stop & m.hold = HoldCandidate then
      return false;
    end;
  end;
  return m.step != Draining & m.step != Flushing & m.step != Loading & m.step != Heading;
end;

function writable(var m : Machine; e : Entry; var busy : PortSet) : boolean;
begin
  if !ready(m, e) then
    return false;
  end;
  return !busy[port_of(m.entry[e].key)];
end;

function sram_accesses(var m : Machine; q : Port) : 0 .. 3;
var
  n : 0 .. 3;
begin
  n := 0;
  if m.read.valid then
    if port_of(m.read.fragment.context) = q then
      n := n + 1;
    end;
  end;
  if m.s3.valid then
    if port_of(m.s3.context) = q then
      n := n + 1;
    end;
  end;
  if m.writeback.valid then
    if port_of(m.entry[m.writeback.entry].key) = q then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure enqueue(var m : Machine; var g : Ghost; a : Descriptor; flagged : boolean);
var
  f : Fragment;
  q : Port;
begin
  f.context := arrival_context(a);
  f.first := ((a - 1) % 4) >= 2;
  f.last := ((a - 1) % 2) = 1;
  f.flagged := flagged;
  if f.first then
    f.sequence := 0;
    if f.last then
      g.sent[f.context] := 0;
    else
      g.sent[f.context] := 1;
    end;
  else
    f.sequence := g.sent[f.context];
    if f.last then
      g.sent[f.context] := 0;
    else
      g.sent[f.context] := g.sent[f.context] + 1;
    end;
  end;
  q := port_of(f.context);
  m.buffer[q][m.buffered[q]] := f;
  m.buffered[q] := m.buffered[q] + 1;
end;

-- one cycle of the slice

procedure cycle(arrival : Arrival; load : Load; flagged : boolean; tick : boolean; timeout_next : Timeout);
var
  was : Machine;
  past : Ghost;
  f : Fragment;
  c : Context;
  q : Port;
  l : Port;
  image : Image;
  opens : boolean;
  a_hit : EntryPointer;
  s_key : Pointer;
  s_hit : EntryPointer;
  s_attempt : boolean;
  s_free : boolean;
  s_issue : boolean;
  s_entry : EntryPointer;
  same_key : boolean;
  a_fresh : boolean;
  a_taken : boolean;
  collision : boolean;
  taken_over : EntryPointer;
  busy : PortSet;
  pick : EntryPointer;
  turn_pick : EntryPointer;
  p : Entry;
  lowest : EntryPointer;
  highest : EntryPointer;
  used_arrival : boolean;
  used_sweep : boolean;
  loaded : boolean;
  rotated : array [Slot] of array [Port] of Pointer;
  wheel_pushed : boolean;
begin
  was := now;
  past := ghost;
  taken_over := NO_ENTRY;
  wheel_pushed := false;

  -- context SRAMs, single-ported
  for q : Port do
    assert "the context SRAM takes two accesses in one cycle" sram_accesses(was, q) <= 1;
  end;

  -- wheel unit, before the arrival's filing of the same cycle
  if was.wheel.phase = Forming then
    alias w : now.wheel; x : now.entry[was.wheel.push.entry] do
      assert "the wheel unit links a released entry" x.valid & x.key = w.push.context & x.owner = BySweep;
      x.image.link := w.head;
      ghost.truth[w.push.context].link := w.head;
      w.phase := Writing;
    end;
  elsif was.wheel.phase = Writing then
    now.heads[was.wheel.push.slot][port_of(was.wheel.push.context)] := was.wheel.push.context;
    now.wheel.phase := WheelIdle;
    undefine now.wheel.push;
    undefine now.wheel.head;
  elsif was.pushed > 0 then
    alias q : was.pushes[0]; x : now.entry[was.pushes[0].entry] do
      assert "the wheel unit pushes a released entry" x.valid & x.key = q.context & x.owner = BySweep;
      cover "a sweep push goes through the wheel word" TIMEOUT_MAX = 1 | q.slot != now.timeout_cur;
      if q.slot = now.timeout_cur then
        cover "a sweep push goes through the held registers" true;
        wheel_pushed := true;
        push_front(now, q.context, q.slot, x.image);
        ghost.truth[q.context].link := x.image.link;
        ghost.truth[q.context].filed := true;
      else
        now.wheel.phase := Forming;
        now.wheel.push := q;
        now.wheel.head := now.heads[q.slot][port_of(q.context)];
      end;
    end;
    for i : PushIndex do
      if i + 1 < was.pushed then
        now.pushes[i] := was.pushes[i + 1];
      end;
    end;
    now.pushed := was.pushed - 1;
    undefine now.pushes[now.pushed];
  end;

  -- cycle 5: result into the entry
  if was.result.valid then
    alias x : now.entry[was.result.entry] do
      assert "a result reaches a released entry" x.valid & x.owner = ByArrival;
      x.image := was.result.image;
    end;
  end;
  now.result.valid := false;
  undefine now.result.entry;
  undefine now.result.image;

  -- cycle 4: update and filing
  if was.update.valid then
    f := was.update.fragment;
    c := f.context;
    image := was.update.image;
    assert "an update works on a stale image" image = past.truth[c];
    opens := false;
    if f.last then
      cover "a frame closes complete" FRAGMENTS = 1 | !f.first & image.state = Open;
    end;
    if image.state = Idle then
      if f.first & !f.last then
        image.state := f.flagged ? Errored : Open;
        image.count := 1;
        opens := true;
      end;
    elsif !f.first then
      if image.state = Open then
        assert "fragments of a frame are applied out of order" f.sequence = image.count;
      end;
      if f.last then
        image.state := Idle;
        undefine image.count;
        undefine image.deadline;
      else
        image.count := image.count + 1;
        if f.flagged then
          image.state := Errored;
        end;
      end;
    else
      if f.last then
        image.state := Idle;
        undefine image.count;
        undefine image.deadline;
      else
        image.state := f.flagged ? Errored : Open;
        image.count := 1;
        opens := true;
      end;
    end;
    if opens then
      if !image.filed then
        cover "the wheel unit and an arrival push in one cycle" CONTEXTS = 1 | wheel_pushed;
        push_front(now, c, now.timeout_cur, image);
      end;
      image.deadline := now.timeout_cur;
      ghost.due[c] := false;
    end;
    if image.state = Idle then
      ghost.due[c] := false;
    end;
    ghost.truth[c] := image;
    now.result.valid := true;
    now.result.entry := was.update.entry;
    now.result.image := image;
  end;
  now.update.valid := false;
  undefine now.update.fragment;
  undefine now.update.entry;
  undefine now.update.image;

  -- cycle 3: SRAM read or taken-over image
  if was.read.valid then
    f := was.read.fragment;
    c := f.context;
    if was.read.takeover then
      if was.result.valid & was.result.entry = was.read.entry then
        cover "a takeover copies the result stage" true;
        image := was.result.image;
      else
        image := was.entry[was.read.entry].image;
      end;
      assert "a takeover copies a stale image" image = past.truth[c];
    else
      assert "an arrival reads a stale context" was.ram[c] = past.truth[c];
      image := was.ram[c];
    end;
    now.update.valid := true;
    now.update.fragment := f;
    now.update.entry := was.read.entry;
    now.update.image := image;
  end;
  now.read.valid := false;
  undefine now.read.fragment;
  undefine now.read.entry;
  undefine now.read.takeover;

  -- S5: visit result into the entry, refile into the push queue
  if was.s5.valid then
    alias x : now.entry[was.s5.entry] do
      assert "a visit result reaches a released entry" x.valid & x.owner = BySweep;
      x.image := was.s5.image;
    end;
    if was.s5.push then
      assert "the push queue overflows" now.pushed < PUSH_DEPTH;
      now.pushes[now.pushed].context := was.s5.context;
      now.pushes[now.pushed].entry := was.s5.entry;
      now.pushes[now.pushed].slot := was.s5.slot;
      now.pushed := now.pushed + 1;
    end;
  end;
  clear_visit(now.s5);

  -- S4: visit decision
  if was.s4.valid then
    c := was.s4.context;
    image := was.s4.image;
    assert "the sweep visits a context that is not filed" image.filed;
    assert "a visit decides on a stale image" image = past.truth[c];
    now.cursor[port_of(c)] := image.link;
    now.cursor_wait[port_of(c)] := false;
    now.s5 := was.s4;
    now.s5.push := false;
    undefine now.s5.slot;
    cover "a yielded visit is made" !REVISED | was.s4.yielded;
    cover "a yielded visit finds an errored frame due"
      !(REVISED & ERRORS) | (was.s4.yielded & image.state = Errored & image.deadline = 0);
    cover "a visit that won a collision leaves the frame errored"
      REVISED | (was.s4.won & image.state != Idle & image.deadline != 0);
    if was.s4.yielded then
      if YIELD_DEADLINE & image.state != Idle & image.deadline = 0 then
        image.deadline := 1;
        ghost.due[c] := false;
      end;
      now.s5.push := true;
      now.s5.slot := 1;
      undefine image.link;
    elsif image.state != Idle & image.deadline = 0 then
      cover "a visit expires a frame" true;
      image.state := Idle;
      undefine image.count;
      undefine image.deadline;
      image.filed := false;
      undefine image.link;
      ghost.due[c] := false;
    elsif image.state != Idle then
      cover "a visit refiles an open frame" true;
      if was.s4.won then
        image.state := Errored;
      end;
      now.s5.push := true;
      now.s5.slot := image.deadline;
      undefine image.link;
    else
      cover "a visit unfiles an idle context" true;
      image.filed := false;
      undefine image.link;
    end;
    ghost.truth[c] := image;
    now.s5.image := image;
  end;
  clear_visit(now.s4);

  -- S3: sweep read
  if was.s3.valid then
    c := was.s3.context;
    assert "the sweep reads a stale context" was.ram[c] = past.truth[c];
    now.s4 := was.s3;
    now.s4.image := was.ram[c];
  end;
  clear_visit(now.s3);

  -- cycle 2 and S2: claims
  a_hit := NO_ENTRY;
  if was.claim.valid then
    a_hit := hit(was, was.claim.fragment.context);
  end;
  s_key := was.candidate;
  s_hit := NO_ENTRY;
  s_attempt := false;
  s_free := false;
  same_key := false;
  if s_key != NO_CONTEXT then
    s_hit := hit(was, s_key);
    s_attempt := was.candidate_wait = NO_ENTRY & was.sweep_pick != NO_ENTRY;
    s_free := s_attempt & s_hit = NO_ENTRY;
    if was.claim.valid then
      same_key := was.claim.fragment.context = s_key;
      if port_of(was.claim.fragment.context) = port_of(s_key) & !(SAME_KEY_CLAIM & same_key) then
        s_free := false;
      end;
    end;
  end;
  collision := s_free & same_key;
  s_issue := s_free & !(collision & REVISED);
  if collision then
    cover "a claim collides with the sweep" true;
  end;
  a_fresh := false;
  a_taken := false;
  s_entry := NO_ENTRY;

  if was.claim.valid then
    f := was.claim.fragment;
    if a_hit != NO_ENTRY then
      if was.entry[a_hit].owner = ByArrival then
        cover "an arrival takes an entry over" true;
        now.read.valid := true;
        now.read.fragment := f;
        now.read.entry := a_hit;
        now.read.takeover := true;
        taken_over := a_hit;
        a_taken := true;
      else
        now.blocked[port_of(f.context)] := a_hit;
      end;
    elsif collision & !REVISED then
      a_taken := true;
    elsif was.arrival_pick != NO_ENTRY then
      now.entry[was.arrival_pick].valid := true;
      now.entry[was.arrival_pick].key := f.context;
      now.entry[was.arrival_pick].owner := ByArrival;
      now.read.valid := true;
      now.read.fragment := f;
      now.read.entry := was.arrival_pick;
      now.read.takeover := false;
      a_fresh := true;
      a_taken := true;
    end;
  end;
  cover "an arrival finds the table full"
    CONTEXTS = 1 | (was.claim.valid & a_hit = NO_ENTRY & !collision & was.arrival_pick = NO_ENTRY);

  if collision & REVISED then
    now.candidate_yield := true;
    ghost.yielded[s_key] := true;
  end;
  if s_issue then
    s_entry := was.sweep_pick;
    now.entry[s_entry].valid := true;
    now.entry[s_entry].key := s_key;
    now.entry[s_entry].owner := BySweep;
    undefine now.entry[s_entry].image;
    now.s3.valid := true;
    now.s3.context := s_key;
    now.s3.entry := s_entry;
    now.s3.won := collision;
    now.s3.yielded := was.candidate_yield;
    now.candidate := NO_CONTEXT;
    now.candidate_yield := false;
    ghost.unclaimed := 0;
    if was.hold = HoldCandidate then
      now.hold := HoldVisit;
      now.hold_entry := s_entry;
    end;
  end;
  if s_attempt & s_hit != NO_ENTRY then
    now.candidate_wait := s_hit;
  end;

  -- starvation guard
  if s_key != NO_CONTEXT & !s_issue then
    assert "a sweep candidate goes unclaimed too long" ghost.unclaimed < WAIT_BOUND;
    ghost.unclaimed := ghost.unclaimed + 1;
    if was.waited = PATIENCE - 1 & (GUARD_TAKES_OVER ? was.hold != HoldCandidate : was.hold = NoHold) then
      cover "the starvation guard holds the port" true;
      cover "a guard takes over an armed guard"
        CONTEXTS = 1 | PATIENCE > 2 | !GUARD_TAKES_OVER | was.hold = HoldVisit;
      now.hold := HoldCandidate;
      now.hold_port := port_of(s_key);
      now.hold_entry := NO_ENTRY;
    end;
    if was.waited != PATIENCE - 1 then
      now.waited := was.waited + 1;
    end;
    if !YIELD_WAITS & collision & REVISED then
      now.waited := 0;
    end;
  else
    now.waited := 0;
  end;

  -- sweep candidate from the lists in turn
  if now.candidate = NO_CONTEXT then
    loaded := false;
    for i : 0 .. PORTS - 1 do
      l := (was.list_next + i) % PORTS;
      if !loaded & !was.cursor_wait[l] & !isundefined(was.cursor[l]) then
        if was.cursor[l] != NO_CONTEXT then
          loaded := true;
          now.candidate := was.cursor[l];
          undefine now.cursor[l];
          now.cursor_wait[l] := true;
          now.list_next := (l + 1) % PORTS;
        end;
      end;
    end;
  end;

  -- input buffer leaves on a claim or a discard
  if a_taken then
    q := port_of(was.claim.fragment.context);
    for i : Position do
      if i + 1 < was.buffered[q] then
        now.buffer[q][i] := was.buffer[q][i + 1];
      end;
    end;
    now.buffered[q] := was.buffered[q] - 1;
    undefine now.buffer[q][now.buffered[q]];
  end;

  -- write-back picked in the cycle before
  if was.writeback.valid then
    p := was.writeback.entry;
    alias x : was.entry[p] do
      assert "a write-back finds its entry released" x.valid;
      assert "a write-back is not the latest image" x.image = past.truth[x.key];
      now.ram[x.key] := x.image;
    end;
    if taken_over != p then
      release(now, p);
    else
      cover "a written entry stays held for its new owner" true;
    end;
  end;
  now.writeback.valid := false;
  undefine now.writeback.entry;

  -- write-back pick for the next cycle, off the ports that either claim may read
  for q : Port do
    busy[q] := false;
  end;
  if was.claim.valid then
    busy[port_of(was.claim.fragment.context)] := true;
  end;
  if s_attempt then
    busy[port_of(s_key)] := true;
  end;
  turn_pick := NO_ENTRY;
  for i : 1 .. ENTRIES do
    if turn_pick = NO_ENTRY & writable(was, (was.last_pick + i) % ENTRIES, busy) then
      turn_pick := (was.last_pick + i) % ENTRIES;
    end;
  end;
  pick := turn_pick;
  if WRITEBACK_FOR_CANDIDATE & was.candidate_wait != NO_ENTRY then
    pick := NO_ENTRY;
    if writable(was, was.candidate_wait, busy) then
      pick := was.candidate_wait;
    else
      for i : Entry do
        if pick = NO_ENTRY & writable(was, i, busy) then
          pick := i;
        end;
      end;
    end;
  end;
  if pick != NO_ENTRY then
    now.writeback.valid := true;
    now.writeback.entry := pick;
    now.last_pick := pick;
  end;

  -- free entries for the next cycle's claims, the arrival's first
  used_arrival := a_fresh | was.arrival_pick = NO_ENTRY;
  used_sweep := s_issue | was.sweep_pick = NO_ENTRY;
  lowest := NO_ENTRY;
  highest := NO_ENTRY;
  for i : Entry do
    if !was.entry[i].valid & i != was.arrival_pick & i != was.sweep_pick then
      if lowest = NO_ENTRY then
        lowest := i;
      end;
      highest := i;
    end;
  end;
  if used_arrival then
    now.arrival_pick := lowest;
  end;
  if used_sweep then
    if highest != NO_ENTRY & !(used_arrival & lowest = highest) then
      now.sweep_pick := highest;
    else
      now.sweep_pick := NO_ENTRY;
    end;
  end;

  -- cycle 1: merge, in turn from the port after the one taken last
  now.claim.valid := false;
  undefine now.claim.fragment;
  for i : 0 .. PORTS - 1 do
    q := (was.merge_next + i) % PORTS;
    cover "the guard stops the merge on another port"
      PORTS = 1 | !GUARD_STOPS_MERGE | (eligible(was, q, false) & !eligible(was, q, true));
    if !now.claim.valid & eligible(was, q, GUARD_STOPS_MERGE) then
      now.claim.valid := true;
      now.claim.fragment := was.buffer[q][0];
      now.merge_next := (q + 1) % PORTS;
    end;
  end;

  -- cycle 0: input buffers
  if arrival != 0 then
    enqueue(now, ghost, arrival, flagged);
  end;
  if load != 0 then
    enqueue(now, ghost, 4 * (CONTEXTS + load), false);
    if LOAD_STREAM then
      ghost.load_next := (ghost.load_next + 1) % LOAD_CONTEXTS;
    end;
  end;

  -- tick change
  if tick then
    now.tick_pending := true;
    if TICKS > 0 then
      ghost.ticks := ghost.ticks + 1;
    end;
  end;
  switch was.step
  case Resting:
    if was.tick_pending then
      now.step := Draining;
      now.tick_pending := false;
    end;
  case Draining:
    if !was.claim.valid & !was.read.valid & !was.update.valid then
      now.step := Flushing;
    end;
  case Flushing:
    now.heads[now.timeout_cur] := now.held;
    undefine now.held;
    for s : Slot do
      rotated[s] := now.heads[(s + 1) % SLOTS];
    end;
    now.heads := rotated;
    for x : Context do
      age(now.ram[x]);
      age(ghost.truth[x]);
      ghost.yielded[x] := false;
      if ghost.truth[x].state != Idle & !isundefined(ghost.truth[x].deadline) then
        if ghost.truth[x].deadline = 0 then
          ghost.due[x] := true;
        end;
      end;
    end;
    for i : Entry do
      age(now.entry[i].image);
    end;
    cover "the timeout changes at a tick" TIMEOUT_MAX = 1 | timeout_next != now.timeout_cur;
    now.timeout_cur := timeout_next;
    now.step := Loading;
  case Loading:
    now.step := Heading;
  case Heading:
    now.held := now.heads[now.timeout_cur];
    undefine now.heads[now.timeout_cur];
    now.step := Reading;
  case Reading:
    now.cursor := now.heads[0];
    for q : Port do
      now.heads[0][q] := NO_CONTEXT;
      now.cursor_wait[q] := false;
    end;
    now.step := Walking;
  case Walking:
    if sweep_lane_empty(was) then
      now.step := Resting;
      undefine now.cursor;
    end;
  end;
end;

startstate "reset"
begin
  undefine now;
  undefine ghost;
  for q : Port do
    now.buffered[q] := 0;
    now.blocked[q] := NO_ENTRY;
    now.held[q] := NO_CONTEXT;
    now.cursor_wait[q] := false;
  end;
  now.merge_next := 0;
  now.list_next := 0;
  now.claim.valid := false;
  now.read.valid := false;
  now.update.valid := false;
  now.result.valid := false;
  for e : Entry do
    now.entry[e].valid := false;
  end;
  now.arrival_pick := 0;
  now.sweep_pick := ENTRIES - 1;
  for c : Context do
    now.ram[c].state := Idle;
    now.ram[c].filed := false;
    ghost.truth[c] := now.ram[c];
    ghost.sent[c] := 0;
    ghost.due[c] := false;
    ghost.yielded[c] := false;
  end;
  ghost.unclaimed := 0;
  if LOAD_STREAM then
    ghost.load_next := 0;
  end;
  if TICKS > 0 then
    ghost.ticks := 0;
  end;
  now.writeback.valid := false;
  now.last_pick := ENTRIES - 1;
  for s : Slot do
    for q : Port do
      now.heads[s][q] := NO_CONTEXT;
    end;
  end;
  now.timeout_cur := TIMEOUT_MAX;
  undefine now.heads[TIMEOUT_MAX];
  now.step := Resting;
  now.tick_pending := false;
  now.candidate := NO_CONTEXT;
  now.candidate_yield := false;
  now.candidate_wait := NO_ENTRY;
  now.waited := 0;
  now.hold := NoHold;
  now.hold_entry := NO_ENTRY;
  clear_visit(now.s3);
  clear_visit(now.s4);
  clear_visit(now.s5);
  now.pushed := 0;
  now.wheel.phase := WheelIdle;
end;

-- a tick arriving in mid-walk waits for the controller, and the timeout written
-- last in a tick is the one taken at its flush, so both inputs are offered only
-- where they take effect
ruleset arrival : Arrival; load : Load; flagged : boolean; tick : boolean; timeout_next : Timeout do
  rule "cycle"
    (!flagged | ERRORS & arrival != 0)
    & (now.step = Flushing | timeout_next = now.timeout_cur)
    & may_send(ghost, arrival)
    & (!LOAD_STREAM | load = (now.buffered[PORTS - 1] < BUFFER_DEPTH ? ghost.load_next + 1 : 0))
    & (arrival = 0 | now.buffered[0] < BUFFER_DEPTH)
    & (load = 0 | now.buffered[PORTS - 1] < BUFFER_DEPTH)
    & (!tick | (now.step = Resting & !now.tick_pending & (TICKS = 0 | ghost.ticks < TICKS)))
  ==>
  begin
    cycle(arrival, load, flagged, tick, timeout_next);
  end;
end;

invariant "two entries never hold one context"
  forall i : Entry do forall j : Entry do
    i = j | !now.entry[i].valid | !now.entry[j].valid | now.entry[i].key != now.entry[j].key
  end end;

invariant "every filed context is on exactly one wheel list"
  forall c : Context do
    wheel_count(now, ghost, c) = (ghost.truth[c].filed ? 1 : 0)
  end;

invariant "an open frame is filed"
  forall c : Context do
    ghost.truth[c].state = Idle | ghost.truth[c].filed
  end;

invariant "a walk leaves no frame open past its deadline"
  now.step != Resting
  | forall c : Context do
      ghost.truth[c].state = Idle | !ghost.due[c] | ghost.yielded[c]
    end;

liveness "the slice can return to rest"
  !REST_CHECK
  | now.step = Resting & !now.tick_pending & forall q : Port do now.buffered[q] = 0 end
  & !now.claim.valid & !now.read.valid & !now.update.valid & !now.result.valid
  & !now.writeback.valid
  & forall e : Entry do !now.entry[e].valid end
  & forall c : Context do ghost.truth[c].state = Idle & !ghost.truth[c].filed end;
