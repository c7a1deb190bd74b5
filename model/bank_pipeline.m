const
  INSTRUMENTS: 2;
  QUEUES: 2;
  DEPTH: 2;
  BUFFER: 3;
  TOP_SEQUENCE: 5;
  REBASELINES: 1;
  SETTLE_CYCLES: 24;

  -- design rules, each switched off by a counterexample run
  ALLOCATION_RULE: 2;
  REFUSAL_CANCELS: true;
  STOP_CLEARS_FLAG: true;
  REBASELINE_FREES_QUEUE: true;
  DISCARD_IN_FLIGHT: true;
  FORWARD: true;

type
  instrument_t: 0..INSTRUMENTS-1;
  choice_t: 0..INSTRUMENTS;                -- INSTRUMENTS for none
  queue_t: 0..QUEUES-1;
  pick_t: -1..QUEUES-1;
  slot_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  sequence_t: 0..TOP_SEQUENCE;
  real_sequence_t: 1..TOP_SEQUENCE;
  fill_t: 0..BUFFER;
  position_t: 0..BUFFER-1;

  kind_t: enum {UPDATE, SNAPSHOT, GAP_FILL};

  record_t: record
    instrument: instrument_t;
    kind: kind_t;
    sequence: real_sequence_t;
  end;

  state_t: enum {NOT_VALID, NORMAL, SUSPECT_QUEUE, SUSPECT_NO_QUEUE};

  entry_t: record
    state: state_t;
    queue: queue_t;
    last: sequence_t;
  end;

  -- B1 and B2 registers
  use_t: enum {LIVE, REPLAY, COMMAND};
  stage_t: record
    valid: boolean;
    use: use_t;
    data: record_t;                        -- command: instrument only
    queue: queue_t;                        -- replay only
    slot: slot_t;                          -- replay only
    read: entry_t;                         -- hazard read data, B2 only
  end;

  buffer_t: record
    item: array[position_t] of record_t;
    issued: array[position_t] of boolean;
    fill: fill_t;
  end;

  hold_t: record
    head: slot_t;
    count: count_t;
    owner: instrument_t;
    free: boolean;
    draining: boolean;
    full: boolean;
  end;

  -- B3 hold write
  append_t: record
    valid: boolean;
    queue: queue_t;
    slot: slot_t;
    data: record_t;
  end;

  engine_t: record
    busy: boolean;
    queue: queue_t;
    next: slot_t;
    left: count_t;
  end;

  -- previous B2 write, for the one-cycle forward
  write_t: record
    valid: boolean;
    instrument: instrument_t;
    value: entry_t;
  end;

  action_t: enum {NONE, SEND_UPDATE, SEND_AFTER_LOSS, SEND_GAP_FILL, SEND_SNAPSHOT};

  loss_t: enum {SENT, LOST, FILLED, DROPPED, ABANDONED};

  source_t: record
    next: 1..TOP_SEQUENCE+1;
    loss: array[real_sequence_t] of loss_t;
    snapshot: boolean;
  end;

var
  source: array[instrument_t] of source_t;
  credits: fill_t;
  credit_return: boolean;
  buffer: buffer_t;
  command: choice_t;
  rebaselines: 0..REBASELINES;
  b1: stage_t;
  b2: stage_t;
  b3: append_t;
  entry: array[instrument_t] of entry_t;
  forward: write_t;
  hold: array[queue_t] of hold_t;
  sram: array[queue_t] of array[slot_t] of record_t;
  free_before: array[queue_t] of boolean;
  allocated_before: queue_t;
  engine: engine_t;
  released: array[instrument_t] of sequence_t;
  closed: boolean;
  waited: 0..SETTLE_CYCLES;

-- FEED

function TopSequence(i: instrument_t): real_sequence_t;
begin
  if i = 0 then
    return TOP_SEQUENCE;
  end;
  return 3;
end;

function LowestLost(s: source_t): sequence_t;
begin
  for x: real_sequence_t do
    if x < s.next & s.loss[x] = LOST then
      return x;
    end;
  end;
  return 0;
end;

function Possible(s: source_t; i: instrument_t; a: action_t): boolean;
begin
  switch a
  case NONE:
    return true;
  case SEND_UPDATE:
    return s.next <= TopSequence(i);
  case SEND_AFTER_LOSS:
    return s.next + 1 <= TopSequence(i);
  case SEND_GAP_FILL:
    return LowestLost(s) != 0;
  case SEND_SNAPSHOT:
    return !s.snapshot & s.next > 1;
  end;
end;

function Advance(s: source_t; a: action_t): source_t;
var t: source_t;
begin
  t := s;
  switch a
  case SEND_UPDATE:
    t.loss[t.next] := SENT;
    t.next := t.next + 1;
  case SEND_AFTER_LOSS:
    t.loss[t.next] := LOST;
    t.loss[t.next + 1] := SENT;
    t.next := t.next + 2;
  case SEND_GAP_FILL:
    t.loss[LowestLost(s)] := FILLED;
  case SEND_SNAPSHOT:
    t.snapshot := true;
  else
  end;
  return t;
end;

function Emitted(s: source_t; i: instrument_t; a: action_t): record_t;
var r: record_t;
begin
  r.instrument := i;
  switch a
  case SEND_UPDATE:
    r.kind := UPDATE;
    r.sequence := s.next;
  case SEND_AFTER_LOSS:
    r.kind := UPDATE;
    r.sequence := s.next + 1;
  case SEND_GAP_FILL:
    r.kind := GAP_FILL;
    r.sequence := LowestLost(s);
  case SEND_SNAPSHOT:
    r.kind := SNAPSHOT;
    r.sequence := s.next - 1;
  else
    error "no record for this action";
  end;
  return r;
end;

-- Stream 0 is older than stream 1 within one cycle.
function PairPossible(a0: action_t; i0: instrument_t; a1: action_t; i1: instrument_t): boolean;
begin
  if a0 = NONE then
    return a1 = NONE & i0 = 0 & i1 = 0;
  end;
  if a1 = NONE & i1 != 0 then
    return false;
  end;
  if !Possible(source[i0], i0, a0) then
    return false;
  end;
  if i1 = i0 then
    return Possible(Advance(source[i0], a0), i1, a1);
  end;
  return Possible(source[i1], i1, a1);
end;

-- INPUT BUFFER

function InFlight(i: instrument_t): boolean;
begin
  return exists k: position_t do k < buffer.fill & buffer.item[k].instrument = i end
       | (b1.valid & b1.use = LIVE & b1.data.instrument = i)
       | (b2.valid & b2.use = LIVE & b2.data.instrument = i);
end;

function Position(r: record_t): fill_t;
begin
  for k: position_t do
    if k < buffer.fill & buffer.item[k] = r then
      return k;
    end;
  end;
  return BUFFER;
end;

function OldestUnissued(): fill_t;
begin
  for k: position_t do
    if k < buffer.fill & !buffer.issued[k] then
      return k;
    end;
  end;
  return BUFFER;
end;

procedure Push(r: record_t);
begin
  assert buffer.fill < BUFFER "input buffer overflow";
  buffer.item[buffer.fill] := r;
  buffer.issued[buffer.fill] := false;
  buffer.fill := buffer.fill + 1;
end;

procedure Remove(k: position_t);
begin
  for j: position_t do
    if j >= k & j + 1 < buffer.fill then
      buffer.item[j] := buffer.item[j + 1];
      buffer.issued[j] := buffer.issued[j + 1];
    end;
  end;
  buffer.fill := buffer.fill - 1;
  undefine buffer.item[buffer.fill];
  undefine buffer.issued[buffer.fill];
end;

-- FREE QUEUE CHOICE

function Candidate(n: 0..1): pick_t;
var seen: 0..QUEUES;
begin
  seen := 0;
  for q: queue_t do
    if free_before[q] then
      if seen = n then
        return q;
      end;
      seen := seen + 1;
    end;
  end;
  return -1;
end;

function ChooseQueue(): pick_t;
var first: pick_t;
var second: pick_t;
begin
  first := Candidate(0);
  second := Candidate(1);
  if ALLOCATION_RULE = 0 | isundefined(allocated_before) then
    return first;
  end;
  if ALLOCATION_RULE = 1 then
    return second;
  end;
  if first = allocated_before then
    return second;
  end;
  return first;
end;

-- CHECKS

function SameEntry(a: entry_t; b: entry_t): boolean;
begin
  if a.state != b.state then
    return false;
  end;
  if a.state = NOT_VALID then
    return true;
  end;
  if a.state = SUSPECT_QUEUE & a.queue != b.queue then
    return false;
  end;
  return a.last = b.last;
end;

procedure Release(r: record_t);
begin
  assert r.sequence > released[r.instrument] "released out of sequence order or twice";
  released[r.instrument] := r.sequence;
end;

procedure Drop(r: record_t; superseded: boolean);
begin
  if r.kind != SNAPSHOT & !superseded then
    source[r.instrument].loss[r.sequence] := DROPPED;
  end;
end;

-- ring position k of a queue, from the hold SRAM or from the B3 write
function Held(q: queue_t; k: slot_t): record_t;
var s: slot_t;
begin
  s := (hold[q].head + k) % DEPTH;
  if b3.valid & b3.queue = q & b3.slot = s then
    return b3.data;
  end;
  return sram[q][s];
end;

function HeldInstrument(q: queue_t; k: slot_t): instrument_t;
var r: record_t;
begin
  r := Held(q, k);
  return r.instrument;
end;

function HeldSequence(q: queue_t; k: slot_t): real_sequence_t;
var r: record_t;
begin
  r := Held(q, k);
  return r.sequence;
end;

-- QUEUE STATE

procedure FreeQueue(q: queue_t);
begin
  alias h: hold[q] do
    h.head := 0;
    h.count := 0;
    h.full := false;
    h.free := true;
    h.draining := false;
    undefine h.owner;
  end;
  undefine sram[q];
end;

procedure Pop(q: queue_t);
begin
  alias h: hold[q] do
    assert h.count > 0 "pop of an empty queue";
    undefine sram[q][h.head];
    h.head := (h.head + 1) % DEPTH;
    h.count := h.count - 1;
    h.full := false;
  end;
end;

procedure Append(q: queue_t; r: record_t; var write: append_t);
begin
  alias h: hold[q] do
    if h.full then
      Drop(r, false);
    else
      write.valid := true;
      write.queue := q;
      write.slot := (h.head + h.count) % DEPTH;
      write.data := r;
      h.count := h.count + 1;
      h.full := h.count = DEPTH;
    end;
  end;
end;

-- B2 DECISION

procedure DecideLive(r: record_t; var e: entry_t; var write: append_t; var allocation: pick_t);
var pick: pick_t;
begin
  switch e.state

  case NOT_VALID:
    Release(r);
    e.state := NORMAL;
    e.last := r.sequence;

  case NORMAL:
    if r.sequence <= e.last then
      Drop(r, true);
    elsif r.kind = SNAPSHOT | r.sequence = e.last + 1 then
      Release(r);
      e.last := r.sequence;
    else
      pick := ChooseQueue();
      if pick = -1 then
        Drop(r, false);
        e.state := SUSPECT_NO_QUEUE;
      else
        hold[pick].free := false;
        hold[pick].owner := r.instrument;
        e.state := SUSPECT_QUEUE;
        e.queue := pick;
        Append(pick, r, write);
        allocation := pick;
      end;
    end;

  case SUSPECT_QUEUE:
    if r.sequence <= e.last then
      Drop(r, true);
    elsif r.kind = SNAPSHOT | (r.kind = GAP_FILL & r.sequence = e.last + 1) then
      Release(r);
      e.last := r.sequence;
      hold[e.queue].draining := true;
    elsif r.sequence = e.last + 1 then
      error "contiguous update of an instrument with a queue";
    else
      Append(e.queue, r, write);
    end;

  case SUSPECT_NO_QUEUE:
    if r.kind = SNAPSHOT & r.sequence > e.last then
      Release(r);
      e.last := r.sequence;
      e.state := NORMAL;
    else
      Drop(r, r.sequence <= e.last);
    end;

  end;
end;

-- returns the queue whose replays in flight must be discarded, or -1
function DecideReplay(b: stage_t; var e: entry_t): pick_t;
var r: record_t;
var q: queue_t;
begin
  q := b.queue;
  r := b.data;
  assert hold[q].draining "replay of a queue that is not draining";
  assert !hold[q].free & hold[q].owner = r.instrument "replay of a queue owned by another instrument";
  assert e.state = SUSPECT_QUEUE & e.queue = q "replay for an entry without this queue";
  assert b.slot = hold[q].head & hold[q].count > 0 "replay is not the head of its queue";

  if r.sequence > e.last + 1 then
    -- hole ahead, the record stays at the head
    if STOP_CLEARS_FLAG then
      hold[q].draining := false;
    end;
    return q;
  end;

  if r.sequence <= e.last then
    Drop(r, true);
  else
    Release(r);
    e.last := r.sequence;
  end;
  Pop(q);

  if hold[q].count = 0 then
    e.state := NORMAL;
    undefine e.queue;
    FreeQueue(q);
    return q;
  end;
  return -1;
end;

function DecideCommand(var e: entry_t): pick_t;
var q: pick_t;
begin
  q := -1;
  if e.state = SUSPECT_QUEUE & REBASELINE_FREES_QUEUE then
    q := e.queue;
    FreeQueue(q);
  end;
  e.state := NOT_VALID;
  undefine e.queue;
  undefine e.last;
  return q;
end;

-- CLOCK

procedure Clock(a0: action_t; i0: instrument_t; a1: action_t; i1: instrument_t; c: choice_t);
var mask: array[queue_t] of boolean;
var draining: array[queue_t] of boolean;
var idle: boolean;
var issue: fill_t;
var read: boolean;
var replay: stage_t;
var next1: stage_t;
var next2: stage_t;
var write: append_t;
var wrote: write_t;
var e: entry_t;
var i: instrument_t;
var kill: pick_t;
var refused: boolean;
var freed: boolean;
var allocation: pick_t;
var k: fill_t;
var sent: fill_t;
var r: record_t;
begin
  -- state seen at the start of the cycle
  for q: queue_t do
    mask[q] := hold[q].free;
    draining[q] := hold[q].draining;
  end;
  idle := !engine.busy;
  issue := OldestUnissued();
  undefine next1;
  next1.valid := false;
  undefine next2;
  next2.valid := false;
  undefine write;
  write.valid := false;
  undefine wrote;
  wrote.valid := false;
  kill := -1;
  refused := false;
  freed := false;
  allocation := -1;

  -- B3 hold write
  if b3.valid then
    sram[b3.queue][b3.slot] := b3.data;
  end;

  -- drain read, the append owns the port
  read := engine.busy & engine.left > 0;
  if read & b3.valid & b3.slot % 2 = engine.next % 2 then
    read := false;
  end;
  if read then
    assert !isundefined(sram[engine.queue][engine.next].sequence) "drain reads a slot not yet written";
    undefine replay;
    replay.valid := true;
    replay.use := REPLAY;
    replay.data := sram[engine.queue][engine.next];
    replay.queue := engine.queue;
    replay.slot := engine.next;
  end;

  -- B1 to B2, hazard read before this cycle's write
  if b1.valid then
    next2 := b1;
    next2.read := entry[b1.data.instrument];
  end;

  -- B2
  if b2.valid then
    i := b2.data.instrument;
    if FORWARD & forward.valid & forward.instrument = i then
      e := forward.value;
    else
      e := b2.read;
    end;
    assert SameEntry(e, entry[i]) "hazard read misses a write";

    switch b2.use
    case LIVE:
      k := Position(b2.data);
      assert k < BUFFER "live record not in the input buffer";
      if e.state = SUSPECT_QUEUE & hold[e.queue].draining then
        refused := true;
        buffer.issued[k] := false;
      else
        assert !exists j: position_t do j < k & buffer.item[j].instrument = i end
          "live record decided ahead of an older one";
        DecideLive(b2.data, e, write, allocation);
        Remove(k);
        freed := true;
      end;
    case REPLAY:
      kill := DecideReplay(b2, e);
    case COMMAND:
      kill := DecideCommand(e);
    end;

    if !refused then
      entry[i] := e;
      wrote.valid := true;
      wrote.instrument := i;
      wrote.value := e;
    end;
  end;

  -- discard replays behind a stop or a freed queue
  if kill != -1 then
    if DISCARD_IN_FLIGHT & next2.valid & next2.use = REPLAY & next2.queue = kill then
      next2.valid := false;
    end;
    if engine.busy & engine.queue = kill then
      if DISCARD_IN_FLIGHT then
        read := false;
      end;
      undefine engine;
      engine.busy := false;
    end;
  end;

  -- a refusal restarts issue from the refused record
  if refused & REFUSAL_CANCELS then
    if next2.valid & next2.use = LIVE then
      next2.valid := false;
    end;
    for j: position_t do
      if j < buffer.fill then
        buffer.issued[j] := false;
      end;
    end;
    issue := BUFFER;
  end;

  -- B1 input, replay first
  if read then
    next1 := replay;
    if engine.busy then
      engine.next := (engine.next + 1) % DEPTH;
      engine.left := engine.left - 1;
    end;
  elsif command != INSTRUMENTS then
    next1.valid := true;
    next1.use := COMMAND;
    next1.data.instrument := command;
    command := INSTRUMENTS;
  elsif issue < BUFFER then
    -- the buffer may have shifted under B2
    if freed then
      issue := OldestUnissued();
    end;
    if issue < BUFFER then
      next1.valid := true;
      next1.use := LIVE;
      next1.data := buffer.item[issue];
      buffer.issued[issue] := true;
    end;
  end;

  -- drain engine takes the lowest flagged queue
  if idle then
    for q: queue_t do
      if !engine.busy & draining[q] & hold[q].draining & q != kill then
        engine.busy := true;
        engine.queue := q;
        engine.next := hold[q].head;
        engine.left := hold[q].count;
      end;
    end;
  end;

  -- registers
  b1 := next1;
  b2 := next2;
  b3 := write;
  forward := wrote;
  for q: queue_t do
    free_before[q] := mask[q];
  end;
  if allocation = -1 then
    undefine allocated_before;
  else
    allocated_before := allocation;
  end;

  -- crossbar and credits
  sent := 0;
  if a0 != NONE then
    r := Emitted(source[i0], i0, a0);
    source[i0] := Advance(source[i0], a0);
    Push(r);
    sent := sent + 1;
  end;
  if a1 != NONE then
    r := Emitted(source[i1], i1, a1);
    source[i1] := Advance(source[i1], a1);
    Push(r);
    sent := sent + 1;
  end;
  credits := credits - sent;
  if credit_return then
    credits := credits + 1;
  end;
  credit_return := freed;

  -- re-baseline from the register block
  if c != INSTRUMENTS then
    command := c;
    rebaselines := rebaselines + 1;
    for x: real_sequence_t do
      if x < source[c].next & source[c].loss[x] = LOST then
        source[c].loss[x] := ABANDONED;
      end;
    end;
    source[c].loss[source[c].next] := ABANDONED;
    source[c].next := source[c].next + 1;
  end;
end;

function Quiet(): boolean;
begin
  return buffer.fill = 0 & !b1.valid & !b2.valid & !b3.valid & !engine.busy
       & command = INSTRUMENTS & forall q: queue_t do !hold[q].draining end;
end;

-- START

startstate
begin
  for i: instrument_t do
    source[i].next := 1;
    undefine source[i].loss;
    source[i].snapshot := false;
    entry[i].state := NOT_VALID;
    undefine entry[i].queue;
    undefine entry[i].last;
    released[i] := 0;
  end;
  credits := BUFFER;
  credit_return := false;
  undefine buffer;
  buffer.fill := 0;
  command := INSTRUMENTS;
  rebaselines := 0;
  undefine b1;
  b1.valid := false;
  undefine b2;
  b2.valid := false;
  undefine b3;
  b3.valid := false;
  undefine forward;
  forward.valid := false;
  for q: queue_t do
    hold[q].head := 0;
    hold[q].count := 0;
    undefine hold[q].owner;
    hold[q].free := true;
    hold[q].draining := false;
    hold[q].full := false;
    free_before[q] := true;
  end;
  undefine sram;
  undefine allocated_before;
  undefine engine;
  engine.busy := false;
  closed := false;
  undefine waited;
end;

-- One cycle with up to two records from the crossbar and an optional
-- re-baseline command. The command is issued with no record of its
-- instrument in flight, and the feed then skips one sequence number.
ruleset a0: action_t; i0: instrument_t; a1: action_t; i1: instrument_t; c: choice_t do
  rule "cycle"
    (a0 != NONE | (i0 = 0 & a1 = NONE)) & (a1 != NONE | i1 = 0)
    & (!closed | (a0 = NONE & c = INSTRUMENTS & !Quiet()))
    & (a0 = NONE | credits >= 1) & (a1 = NONE | credits >= 2)
    & PairPossible(a0, i0, a1, i1)
    & (c = INSTRUMENTS
       | (command = INSTRUMENTS & rebaselines < REBASELINES
          & entry[c].state != NOT_VALID & source[c].next <= TopSequence(c)
          & !InFlight(c) & !(a0 != NONE & i0 = c) & !(a1 != NONE & i1 = c)))
  ==>
  begin
    Clock(a0, i0, a1, i1, c);
    if closed then
      waited := waited + 1;
    end;
  end;
end;

-- The feed may stop at any cycle. From there the bank must settle, with
-- every record decided and every drain ended, within SETTLE_CYCLES.
rule "feed stops"
  !closed & !Quiet()
==>
begin
  closed := true;
  waited := 0;
end;

rule "feed resumes"
  closed & Quiet()
==>
begin
  closed := false;
  undefine waited;
end;

-- OWNERSHIP

invariant "a free queue is empty and unowned"
  forall q: queue_t do
    hold[q].free -> (hold[q].count = 0 & !hold[q].draining & isundefined(hold[q].owner))
  end;

invariant "an owned queue belongs to a suspect entry"
  forall q: queue_t do
    !hold[q].free -> (entry[hold[q].owner].state = SUSPECT_QUEUE & entry[hold[q].owner].queue = q)
  end;

invariant "a suspect entry owns its queue"
  forall i: instrument_t do
    entry[i].state = SUSPECT_QUEUE -> (!hold[entry[i].queue].free & hold[entry[i].queue].owner = i)
  end;

invariant "a queue has at most one owner"
  forall i: instrument_t do forall j: instrument_t do
    (i != j & entry[i].state = SUSPECT_QUEUE & entry[j].state = SUSPECT_QUEUE)
      -> entry[i].queue != entry[j].queue
  end end;

invariant "full flag matches the count"
  forall q: queue_t do hold[q].full = (hold[q].count = DEPTH) end;

-- DATA

invariant "held records belong to the owner"
  forall q: queue_t do forall k: slot_t do
    k < hold[q].count -> HeldInstrument(q, k) = hold[q].owner
  end end;

invariant "held records in sequence order"
  forall q: queue_t do forall a: slot_t do forall b: slot_t do
    (a < b & b < hold[q].count) -> HeldSequence(q, a) < HeldSequence(q, b)
  end end end;

invariant "credits cover the input buffer"
  credits + buffer.fill + (credit_return ? 1 : 0) = BUFFER;

-- ORDER

invariant "filled holes release the queue"
  forall i: instrument_t do
    (Quiet() & entry[i].state != NOT_VALID
     & !exists s: real_sequence_t do
          s < source[i].next & s > entry[i].last
          & (source[i].loss[s] = LOST | source[i].loss[s] = DROPPED)
        end)
      -> entry[i].state = NORMAL
  end;

-- DEADLOCK

invariant "every record is decided and every drain ends"
  closed -> waited < SETTLE_CYCLES;
