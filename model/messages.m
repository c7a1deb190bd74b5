const
  INSTRUMENTS: 2;
  QUEUES: 2;
  DEPTH: 3;
  TOP_SEQUENCE: 5;
  LINK_DEPTH: 1;
  STATISTICS_RECORDS: 1;
  REBASELINES: 1;

  -- design rules, each switched off by a counterexample run
  LOCKSTEP_STREAMS: true;
  REPLAY_IN_B2: true;
  DRAINING_FLAG: true;
  ALLOCATION_RULE: 2;
  STOP_CLEARS_FLAG: true;
  REBASELINE_FREES_QUEUE: true;
  STATISTICS_HELD: false;

  -- feed
  GAP_FILLS_IN_ORDER: true;
  SNAPSHOTS: true;

type
  instrument_t: 0..INSTRUMENTS-1;
  queue_t: 0..QUEUES-1;
  pick_t: -1..QUEUES-1;
  slot_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  sequence_t: 0..TOP_SEQUENCE;
  real_sequence_t: 1..TOP_SEQUENCE;
  stream_t: 0..1;
  fill_t: 0..LINK_DEPTH;

  kind_t: enum {UPDATE, SNAPSHOT, GAP_FILL, STATISTICS};

  record_t: record
    instrument: instrument_t;
    kind: kind_t;
    sequence: sequence_t;                  -- undefined for statistics
  end;

  link_t: record
    item: array[0..LINK_DEPTH-1] of record_t;
    fill: fill_t;
  end;

  state_t: enum {NOT_VALID, NORMAL, SUSPECT_QUEUE, SUSPECT_NO_QUEUE};

  entry_t: record
    state: state_t;
    queue: queue_t;
    last: sequence_t;
  end;

  hold_t: record
    slot: array[slot_t] of record_t;
    count: count_t;
    owner: instrument_t;
    free: boolean;
    draining: boolean;
  end;

  -- fate of each sequence number at the feed
  loss_t: enum {SENT, LOST, FILLED, DROPPED, ABANDONED};

  source_t: record
    next: 1..TOP_SEQUENCE+1;
    loss: array[real_sequence_t] of loss_t;
    snapshot: sequence_t;
    statistics: 0..STATISTICS_RECORDS;
  end;

  -- drain engine that pops on its own, used only without REPLAY_IN_B2
  engine_t: record
    busy: boolean;
    queue: queue_t;
    instrument: instrument_t;
    last: sequence_t;
    left: count_t;
    stopped: boolean;
    command: boolean;
  end;

var
  source: array[instrument_t] of source_t;
  link: array[instrument_t] of array[stream_t] of link_t;
  entry: array[instrument_t] of entry_t;
  hold: array[queue_t] of hold_t;
  free_before: array[queue_t] of boolean;
  allocated_before: queue_t;
  engine: engine_t;
  rebaselines: 0..REBASELINES;
  released: array[instrument_t] of sequence_t;

-- FEED

function TopSequence(i: instrument_t): real_sequence_t;
begin
  -- one instrument needs five sequences for two holes, the other three
  if i = 0 then
    return TOP_SEQUENCE;
  end;
  return 3;
end;

function LowestLost(i: instrument_t): sequence_t;
begin
  for s: real_sequence_t do
    if s < source[i].next & source[i].loss[s] = LOST then
      return s;
    end;
  end;
  return 0;
end;

procedure Emit(i: instrument_t; s: stream_t; kind: kind_t; sequence: sequence_t);
begin
  alias l: link[i][s] do
    assert l.fill < LINK_DEPTH "link overflow";
    l.item[l.fill].instrument := i;
    l.item[l.fill].kind := kind;
    if kind = STATISTICS then
      undefine l.item[l.fill].sequence;
    else
      l.item[l.fill].sequence := sequence;
    end;
    l.fill := l.fill + 1;
  end;
end;

procedure Consume(i: instrument_t; s: stream_t);
begin
  alias l: link[i][s] do
    for k: fill_t do
      if k > 0 & k < LINK_DEPTH then
        l.item[k - 1] := l.item[k];
      end;
    end;
    undefine l.item[LINK_DEPTH - 1];
    l.fill := l.fill - 1;
  end;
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

-- Precomputed choices lag the free mask by one B2 cycle.
procedure EndCycle(mask: array[queue_t] of boolean; allocation: pick_t);
begin
  for q: queue_t do
    free_before[q] := mask[q];
  end;
  if allocation = -1 then
    undefine allocated_before;
  else
    allocated_before := allocation;
  end;
end;

-- RELEASE AND DROP

procedure Release(r: record_t);
begin
  if r.kind = STATISTICS then
    return;
  end;
  assert r.sequence > released[r.instrument] "released out of sequence order or twice";
  released[r.instrument] := r.sequence;
end;

procedure Drop(r: record_t; superseded: boolean);
begin
  if r.kind = UPDATE | r.kind = GAP_FILL then
    if !superseded then
      source[r.instrument].loss[r.sequence] := DROPPED;
    end;
  end;
end;

-- A gap seen by a normal entry must come from a record that the feed lost
-- or the bank dropped, never from reordering.
procedure CheckGap(i: instrument_t; last: sequence_t; sequence: sequence_t);
var found: boolean;
begin
  found := false;
  for s: real_sequence_t do
    if s > last & s < sequence & source[i].loss[s] != SENT then
      found := true;
    end;
  end;
  assert found "gap without a lost record";
end;

-- HOLD QUEUES

procedure Append(q: queue_t; r: record_t);
begin
  alias h: hold[q] do
    if h.count = DEPTH then
      Drop(r, false);
    else
      h.slot[h.count] := r;
      h.count := h.count + 1;
    end;
  end;
end;

procedure FreeQueue(q: queue_t);
begin
  alias h: hold[q] do
    assert h.count = 0 "queue freed while it holds records";
    h.free := true;
    h.draining := false;
    undefine h.owner;
  end;
end;

procedure Pop(q: queue_t);
begin
  alias h: hold[q] do
    assert h.count > 0 "pop of an empty queue";
    for k := 1 to DEPTH - 1 do
      h.slot[k - 1] := h.slot[k];
    end;
    undefine h.slot[DEPTH - 1];
    h.count := h.count - 1;
  end;
end;

-- DECISION

procedure DecideLive(r: record_t; var allocation: pick_t);
var pick: pick_t;
begin
  alias e: entry[r.instrument] do

    -- statistics
    if r.kind = STATISTICS then
      if STATISTICS_HELD & e.state = SUSPECT_QUEUE then
        Append(e.queue, r);
      else
        Release(r);
      end;
      return;
    end;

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
        CheckGap(r.instrument, e.last, r.sequence);
        pick := ChooseQueue();
        if pick = -1 then
          Drop(r, false);
          e.state := SUSPECT_NO_QUEUE;
        else
          hold[pick].free := false;
          hold[pick].owner := r.instrument;
          e.state := SUSPECT_QUEUE;
          e.queue := pick;
          Append(pick, r);
          allocation := pick;
        end;
      end;

    case SUSPECT_QUEUE:
      assert !DRAINING_FLAG | !hold[e.queue].draining "live record decided during its drain";
      if r.sequence <= e.last then
        Drop(r, true);
      elsif r.kind = SNAPSHOT | (r.kind = GAP_FILL & r.sequence = e.last + 1) then
        Release(r);
        e.last := r.sequence;
        hold[e.queue].draining := true;
      elsif r.sequence = e.last + 1 & DRAINING_FLAG then
        -- only a live record decided during a drain can meet this row
        error "contiguous update of an instrument with a queue";
      else
        Append(e.queue, r);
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
end;

-- Judge the head of a draining queue against the current L.
procedure Replay(q: queue_t);
var r: record_t;
begin
  alias h: hold[q] do
  alias e: entry[h.owner] do
    assert e.state = SUSPECT_QUEUE & e.queue = q "replay for an entry without this queue";
    r := h.slot[0];

    if r.kind = STATISTICS then
      Release(r);
      Pop(q);
    elsif r.sequence <= e.last then
      Drop(r, true);
      Pop(q);
    elsif r.sequence = e.last + 1 then
      Release(r);
      e.last := r.sequence;
      Pop(q);
    else
      -- hole ahead, the record stays at the head
      if STOP_CLEARS_FLAG then
        h.draining := false;
      end;
      return;
    end;

    if h.count = 0 then
      e.state := NORMAL;
      undefine e.queue;
      FreeQueue(q);
    end;
  end;
  end;
end;

procedure Rebaseline(i: instrument_t);
var q: queue_t;
begin
  alias e: entry[i] do
    if e.state = SUSPECT_QUEUE & REBASELINE_FREES_QUEUE then
      q := e.queue;
      for k: slot_t do
        undefine hold[q].slot[k];
      end;
      hold[q].count := 0;
      FreeQueue(q);
    end;
    e.state := NOT_VALID;
    undefine e.queue;
    undefine e.last;
  end;
end;

function FreeMask(): array[queue_t] of boolean;
var mask: array[queue_t] of boolean;
begin
  for q: queue_t do
    mask[q] := hold[q].free;
  end;
  return mask;
end;

function Waiting(i: instrument_t): boolean;
begin
  return DRAINING_FLAG & entry[i].state = SUSPECT_QUEUE & hold[entry[i].queue].draining;
end;

function LinksEmpty(): boolean;
begin
  return forall i: instrument_t do forall s: stream_t do link[i][s].fill = 0 end end;
end;

function Quiet(): boolean;
begin
  return LinksEmpty() & !engine.busy & !engine.command
       & forall q: queue_t do !hold[q].draining end;
end;

-- START

startstate
begin
  for i: instrument_t do
    source[i].next := 1;
    undefine source[i].loss;
    source[i].snapshot := 0;
    source[i].statistics := 0;
    for s: stream_t do
      undefine link[i][s].item;
      link[i][s].fill := 0;
    end;
    entry[i].state := NOT_VALID;
    undefine entry[i].queue;
    undefine entry[i].last;
    released[i] := 0;
  end;
  for q: queue_t do
    undefine hold[q].slot;
    hold[q].count := 0;
    undefine hold[q].owner;
    hold[q].free := true;
    hold[q].draining := false;
    free_before[q] := true;
  end;
  undefine allocated_before;
  undefine engine;
  engine.busy := false;
  engine.command := false;
  rebaselines := 0;
end;

-- FEED RULES

ruleset i: instrument_t; s: stream_t do

  rule "update"
    (s = 0 | !LOCKSTEP_STREAMS) & source[i].next <= TopSequence(i) & link[i][s].fill < LINK_DEPTH
  ==>
  begin
    Emit(i, s, UPDATE, source[i].next);
    source[i].loss[source[i].next] := SENT;
    source[i].next := source[i].next + 1;
  end;

  rule "gap-fill"
    (s = 0 | !LOCKSTEP_STREAMS) & LowestLost(i) != 0 & link[i][s].fill < LINK_DEPTH
  ==>
  begin
    Emit(i, s, GAP_FILL, LowestLost(i));
    source[i].loss[LowestLost(i)] := FILLED;
  end;

  rule "snapshot"
    (s = 0 | !LOCKSTEP_STREAMS) & SNAPSHOTS & source[i].snapshot = 0 & source[i].next > 1 & link[i][s].fill < LINK_DEPTH
  ==>
  begin
    Emit(i, s, SNAPSHOT, source[i].next - 1);
    source[i].snapshot := source[i].next - 1;
  end;

  -- Statistics records touch no state unless the ECO holds them, so the
  -- feed sends one only in the ECO run.
  rule "statistics"
    (s = 0 | !LOCKSTEP_STREAMS) & STATISTICS_HELD & i = 0
    & source[i].statistics < STATISTICS_RECORDS & link[i][s].fill < LINK_DEPTH
  ==>
  begin
    Emit(i, s, STATISTICS, 0);
    source[i].statistics := source[i].statistics + 1;
  end;

end;

ruleset i: instrument_t do

  rule "loss"
    source[i].next <= TopSequence(i)
  ==>
  begin
    source[i].loss[source[i].next] := LOST;
    source[i].next := source[i].next + 1;
  end;

end;

-- Without GAP_FILLS_IN_ORDER a gap-fill may come for any open hole.
ruleset i: instrument_t; x: real_sequence_t do

  rule "gap-fill for a later hole"
    !GAP_FILLS_IN_ORDER & x < source[i].next & source[i].loss[x] = LOST
    & x != LowestLost(i) & link[i][0].fill < LINK_DEPTH
  ==>
  begin
    Emit(i, 0, GAP_FILL, x);
    source[i].loss[x] := FILLED;
  end;

end;

-- B2 RULES

ruleset i: instrument_t; s: stream_t do

  rule "decide live record"
    link[i][s].fill > 0 & !Waiting(i)
  ==>
  var mask: array[queue_t] of boolean;
  var allocation: pick_t;
  begin
    mask := FreeMask();
    allocation := -1;
    DecideLive(link[i][s].item[0], allocation);
    Consume(i, s);
    EndCycle(mask, allocation);
  end;

end;

ruleset q: queue_t do

  rule "replay head"
    REPLAY_IN_B2 & hold[q].draining
  ==>
  var mask: array[queue_t] of boolean;
  begin
    mask := FreeMask();
    Replay(q);
    EndCycle(mask, -1);
  end;

end;

-- The feed restarts its sequence at a re-baseline and abandons its open
-- holes. The command is issued with no record of the instrument in flight.
-- Sequences go on upwards past one unused number, so that the checks stay
-- simple and a later snapshot is new.
ruleset i: instrument_t do

  rule "rebaseline"
    rebaselines < REBASELINES & entry[i].state != NOT_VALID & source[i].next <= TopSequence(i)
    & forall s: stream_t do link[i][s].fill = 0 end
    & !(engine.busy & engine.instrument = i)
  ==>
  var mask: array[queue_t] of boolean;
  begin
    mask := FreeMask();
    Rebaseline(i);
    rebaselines := rebaselines + 1;
    for s: real_sequence_t do
      if s < source[i].next & source[i].loss[s] = LOST then
        source[i].loss[s] := ABANDONED;
      end;
    end;
    source[i].loss[source[i].next] := ABANDONED;
    source[i].next := source[i].next + 1;
    EndCycle(mask, -1);
  end;

end;

rule "idle cycle"
  !isundefined(allocated_before) | exists q: queue_t do free_before[q] != hold[q].free end
==>
begin
  EndCycle(FreeMask(), -1);
end;

-- OLD DRAIN ENGINE

ruleset q: queue_t do

  rule "engine start"
    !REPLAY_IN_B2 & !engine.busy & !engine.command & hold[q].draining
  ==>
  begin
    engine.busy := true;
    engine.queue := q;
    engine.instrument := hold[q].owner;
    engine.last := entry[hold[q].owner].last;
    engine.left := hold[q].count;
    engine.stopped := false;
  end;

end;

rule "engine pop"
  engine.busy & engine.left > 0
==>
var r: record_t;
begin
  if hold[engine.queue].count = 0 then
    error "drain engine pops an empty queue";
  end;
  r := hold[engine.queue].slot[0];
  if r.kind = STATISTICS then
    Release(r);
    Pop(engine.queue);
    engine.left := engine.left - 1;
  elsif r.sequence <= engine.last then
    Drop(r, true);
    Pop(engine.queue);
    engine.left := engine.left - 1;
  elsif r.sequence = engine.last + 1 then
    Release(r);
    engine.last := r.sequence;
    Pop(engine.queue);
    engine.left := engine.left - 1;
  else
    engine.stopped := true;
    engine.left := 0;
  end;
end;

rule "engine done"
  engine.busy & engine.left = 0
==>
begin
  engine.busy := false;
  engine.command := true;
end;

-- The update command writes the entry from the engine's copy through B2.
rule "update command"
  engine.command
==>
var mask: array[queue_t] of boolean;
begin
  mask := FreeMask();
  alias e: entry[engine.instrument] do
    e.last := engine.last;
    if engine.stopped then
      e.state := SUSPECT_QUEUE;
      e.queue := engine.queue;
      hold[engine.queue].draining := false;
    else
      e.state := NORMAL;
      undefine e.queue;
      FreeQueue(engine.queue);
    end;
  end;
  undefine engine;
  engine.busy := false;
  engine.command := false;
  EndCycle(mask, -1);
end;

rule "finished"
  Quiet()
==>
begin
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

-- DATA

invariant "held records belong to the owner"
  forall q: queue_t do forall k: slot_t do
    k < hold[q].count -> hold[q].slot[k].instrument = hold[q].owner
  end end;

invariant "held records in sequence order"
  forall q: queue_t do forall a: slot_t do forall b: slot_t do
    (a < b & b < hold[q].count
     & hold[q].slot[a].kind != STATISTICS & hold[q].slot[b].kind != STATISTICS)
      -> hold[q].slot[a].sequence < hold[q].slot[b].sequence
  end end end;

invariant "held records wait behind a hole"
  forall q: queue_t do
    (!hold[q].free & !hold[q].draining & !engine.busy & !engine.command
     & hold[q].slot[0].kind != STATISTICS)
      -> hold[q].slot[0].sequence > entry[hold[q].owner].last + 1
  end;

-- ORDER

-- Once every hole of an instrument is filled and its records are decided,
-- it must be normal again.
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

liveness "every record is decided and every drain ends"
  Quiet();

liveness "a snapshot recovers every suspect instrument"
  forall i: instrument_t do
    entry[i].state = NOT_VALID | entry[i].state = NORMAL | source[i].snapshot != 0
  end;
