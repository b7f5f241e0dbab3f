-- Burst unit, scheduler and engine messages

const
  ONU_COUNT: 2;
  FRAME_COUNT: 2;
  FRAGMENT_COUNT: 3;
  EXPRESS_COUNT: 2;
  EXPRESS_WORDS: 3;
  QUANTUM: 2;
  CHANNEL_DEPTH: 2;

type
  onu_t: 0..ONU_COUNT - 1;
  frame_t: 0..FRAME_COUNT - 1;
  frame_count_t: 0..FRAME_COUNT;
  fragment_t: 0..FRAGMENT_COUNT - 1;
  fragment_count_t: 0..FRAGMENT_COUNT;
  express_t: 0..EXPRESS_COUNT - 1;
  express_count_t: 0..EXPRESS_COUNT;
  express_words_t: 0..EXPRESS_WORDS;
  quantum_t: 0..QUANTUM;
  slot_t: 0..CHANNEL_DEPTH - 1;
  depth_t: 0..CHANNEL_DEPTH;

  owner_t: enum { UNBORN, BURST, QUEUED, ENGINE, PARKED, DONE };
  cell_t: enum { UNUSED, HELD, FREED };
  head_state_t: enum { HEAD_QUEUED, HEAD_ENGINE, HEAD_PARKED };
  engine_mode_t: enum { WAITING, FRAGMENT, EXPRESS };

  message_kind_t: enum {
    ENQUEUE, EXPRESS_PUSH,
    FRAGMENT_MORE, FRAGMENT_LAST, EXPRESS_DONE,
    GRANT_EXPRESS, GRANT_CONTINUE, GRANT_RESUME, GRANT_START
  };

  message_t: record
    kind: message_kind_t;
    onu: onu_t;
    frame: frame_t;
    express: express_t;
  end;

  -- Ordered point-to-point channel
  channel_t: record
    count: depth_t;
    entries: array [slot_t] of message_t;
  end;

  context_t: record
    valid: boolean;
    frame: frame_t;
    fragment: fragment_t;
  end;

  held_t: record
    valid: boolean;
    onu: onu_t;
    frame: frame_t;
    fragment: fragment_t;
  end;

  -- Express frame in flight at the burst unit, seen by the engine as levels
  tracker_t: record
    valid: boolean;
    express: express_t;
    written: express_words_t;
    ended: boolean;
    bad: boolean;
  end;

var
  -- Channels
  burst_to_scheduler: channel_t;
  scheduler_to_engine: channel_t;
  engine_to_scheduler: channel_t;

  -- Burst unit
  arrived: array [onu_t] of frame_count_t;
  express_arrived: express_count_t;
  receiving: boolean;
  tracker: tracker_t;
  info_bad: array [express_t] of boolean;

  -- Scheduler
  queue_head: array [onu_t] of frame_count_t;
  queue_count: array [onu_t] of frame_count_t;
  head_state: array [onu_t] of head_state_t;
  deficit: array [onu_t] of quantum_t;
  drr_pointer: onu_t;
  express_head: express_count_t;
  express_queued: express_count_t;
  engine_waiting: boolean;

  -- Engine
  mode: engine_mode_t;
  started: boolean;
  held: held_t;
  context: array [onu_t] of context_t;
  express_frame: express_t;
  express_sent: express_words_t;

  -- Checker
  owner: array [onu_t] of array [frame_t] of owner_t;
  cell: array [onu_t] of array [frame_t] of array [fragment_t] of cell_t;
  express_owner: array [express_t] of owner_t;
  express_cell: array [express_t] of array [0..EXPRESS_WORDS - 1] of cell_t;
  express_bad: array [express_t] of boolean;
  next_frame: array [onu_t] of frame_count_t;
  next_fragment: array [onu_t] of fragment_count_t;
  next_express: express_count_t;

-- Append a message to a channel
procedure send(var channel: channel_t; message: message_t);
begin
  assert channel.count < CHANNEL_DEPTH "channel overflow";
  channel.entries[channel.count] := message;
  channel.count := channel.count + 1;
end;

-- Remove the oldest message of a channel
procedure pop(var channel: channel_t);
begin
  for slot: slot_t do
    if slot + 1 < channel.count then
      channel.entries[slot] := channel.entries[slot + 1];
    end;
  end;
  channel.count := channel.count - 1;
  undefine channel.entries[channel.count];
end;

-- Build a message with only the fields its kind uses
function message(kind: message_kind_t; onu: onu_t; frame: frame_t; express: express_t): message_t;
var
  result: message_t;
begin
  undefine result;
  result.kind := kind;
  switch kind
  case ENQUEUE, GRANT_CONTINUE, GRANT_RESUME, GRANT_START:
    result.onu := onu;
    result.frame := frame;
  case FRAGMENT_MORE, FRAGMENT_LAST:
    result.onu := onu;
  case EXPRESS_PUSH, GRANT_EXPRESS:
    result.express := express;
  else
  end;
  return result;
end;

-- Park the frame that the engine holds
procedure park_held();
begin
  if held.valid then
    assert !context[held.onu].valid "second parked frame for one ONU";
    context[held.onu].valid := true;
    context[held.onu].frame := held.frame;
    context[held.onu].fragment := held.fragment;
    assert owner[held.onu][held.frame] = ENGINE "park of a frame the engine does not own";
    owner[held.onu][held.frame] := PARKED;
    undefine held;
    held.valid := false;
  end;
end;

-- Free one cell of a preemptible frame
procedure free_cell(onu: onu_t; frame: frame_t; index: fragment_t);
begin
  assert cell[onu][frame][index] = HELD "free of a cell that the frame does not hold";
  cell[onu][frame][index] := FREED;
end;

-- Check whether the engine may read an express word
function express_readable(express: express_t; word: express_words_t): boolean;
begin
  if tracker.valid & tracker.express = express then
    if word = EXPRESS_WORDS - 1 then
      return tracker.written > word & tracker.ended;
    end;
    return tracker.written > word;
  end;

  -- A newer frame at the burst unit means this one has ended
  return tracker.valid;
end;

startstate "reset"
begin
  undefine burst_to_scheduler;
  undefine scheduler_to_engine;
  undefine engine_to_scheduler;
  burst_to_scheduler.count := 0;
  scheduler_to_engine.count := 0;
  engine_to_scheduler.count := 0;
  express_arrived := 0;
  receiving := false;
  undefine tracker;
  tracker.valid := false;
  undefine info_bad;
  drr_pointer := ONU_COUNT - 1;
  express_head := 0;
  express_queued := 0;
  engine_waiting := true;
  mode := WAITING;
  started := false;
  undefine held;
  held.valid := false;
  undefine express_frame;
  undefine express_sent;
  next_express := 0;
  for onu: onu_t do
    arrived[onu] := 0;
    queue_head[onu] := 0;
    queue_count[onu] := 0;
    head_state[onu] := HEAD_QUEUED;
    deficit[onu] := 0;
    undefine context[onu];
    context[onu].valid := false;
    next_frame[onu] := 0;
    next_fragment[onu] := 0;
    for frame: frame_t do
      owner[onu][frame] := UNBORN;
      for index: fragment_t do
        cell[onu][frame][index] := UNUSED;
      end;
    end;
  end;
  for express: express_t do
    express_owner[express] := UNBORN;
    express_bad[express] := false;
    for word: 0..EXPRESS_WORDS - 1 do
      express_cell[express][word] := UNUSED;
    end;
  end;
end;

-- Burst unit

ruleset onu: onu_t do
rule "preemptible frame arrives"
  !receiving & arrived[onu] < FRAME_COUNT & burst_to_scheduler.count < CHANNEL_DEPTH
==>
var
  frame: frame_t;
begin
  frame := arrived[onu];
  for index: fragment_t do
    cell[onu][frame][index] := HELD;
  end;
  owner[onu][frame] := BURST;
  arrived[onu] := arrived[onu] + 1;
  send(burst_to_scheduler, message(ENQUEUE, onu, frame, 0));
end;
end;

rule "express frame arrives"
  !receiving & express_arrived < EXPRESS_COUNT & burst_to_scheduler.count < CHANNEL_DEPTH
==>
var
  express: express_t;
begin
  express := express_arrived;
  express_arrived := express_arrived + 1;
  express_cell[express][0] := HELD;
  express_owner[express] := BURST;
  receiving := true;
  tracker.valid := true;
  tracker.express := express;
  tracker.written := 1;
  tracker.ended := false;
  undefine tracker.bad;
  send(burst_to_scheduler, message(EXPRESS_PUSH, 0, 0, express));
end;

rule "express word written"
  receiving & tracker.written < EXPRESS_WORDS
==>
begin
  express_cell[tracker.express][tracker.written] := HELD;
  tracker.written := tracker.written + 1;
end;

ruleset bad: boolean do
rule "express frame ends"
  receiving & tracker.written = EXPRESS_WORDS
==>
begin
  -- Write the info entry before the end pulse, so a later reader sees it
  info_bad[tracker.express] := bad;
  express_bad[tracker.express] := bad;
  tracker.ended := true;
  tracker.bad := bad;
  receiving := false;
end;
end;

-- Scheduler

rule "scheduler takes an ingress message"
  burst_to_scheduler.count > 0
==>
var
  head: message_t;
begin
  head := burst_to_scheduler.entries[0];
  pop(burst_to_scheduler);
  switch head.kind
  case ENQUEUE:
    assert head.frame = queue_head[head.onu] + queue_count[head.onu] "enqueue out of arrival order";
    assert owner[head.onu][head.frame] = BURST "enqueue of a frame the burst unit does not own";
    owner[head.onu][head.frame] := QUEUED;
    if queue_count[head.onu] = 0 then
      head_state[head.onu] := HEAD_QUEUED;
    end;
    queue_count[head.onu] := queue_count[head.onu] + 1;
  case EXPRESS_PUSH:
    assert head.express = express_head + express_queued "express push out of order";
    assert express_owner[head.express] = BURST "push of an express frame the burst unit does not own";
    express_owner[head.express] := QUEUED;
    express_queued := express_queued + 1;
  else
    error "unexpected message at the scheduler ingress";
  end;
end;

rule "scheduler takes an engine message"
  engine_to_scheduler.count > 0
==>
var
  head: message_t;
begin
  head := engine_to_scheduler.entries[0];
  pop(engine_to_scheduler);
  assert !engine_waiting "engine message while a request is open";
  switch head.kind
  case FRAGMENT_MORE:
    assert head_state[head.onu] = HEAD_ENGINE "fragment end for an ONU the engine does not serve";
    assert deficit[head.onu] > 0 "fragment sent without deficit";
    deficit[head.onu] := deficit[head.onu] - 1;
  case FRAGMENT_LAST:
    assert head_state[head.onu] = HEAD_ENGINE "frame end for an ONU the engine does not serve";
    assert queue_count[head.onu] > 0 "frame end on an empty queue";
    deficit[head.onu] := deficit[head.onu] - 1;
    queue_head[head.onu] := queue_head[head.onu] + 1;
    queue_count[head.onu] := queue_count[head.onu] - 1;
    head_state[head.onu] := HEAD_QUEUED;
    if queue_count[head.onu] = 0 then
      deficit[head.onu] := 0;
    end;
  case EXPRESS_DONE:
  else
    error "unexpected message from the engine";
  end;
  engine_waiting := true;
end;

rule "scheduler grants"
  engine_waiting & scheduler_to_engine.count < CHANNEL_DEPTH
  & (express_queued > 0 | exists onu: onu_t do queue_count[onu] > 0 endexists)
==>
var
  target: onu_t;
  found: boolean;
  candidate: onu_t;
  kind: message_kind_t;
begin
  engine_waiting := false;

  -- Serve express first; the engine keeps its preemptible frame in registers
  if express_queued > 0 then
    express_owner[express_head] := ENGINE;
    send(scheduler_to_engine, message(GRANT_EXPRESS, 0, 0, express_head));
    express_head := express_head + 1;
    express_queued := express_queued - 1;
  else
    -- Stay on the current ONU while it has deficit, else move on
    if queue_count[drr_pointer] > 0 & deficit[drr_pointer] > 0 then
      target := drr_pointer;
    else
      found := false;
      for step: 1..ONU_COUNT do
        candidate := (drr_pointer + step) % ONU_COUNT;
        if !found & queue_count[candidate] > 0 then
          found := true;
          target := candidate;
        end;
      end;
      drr_pointer := target;
      deficit[target] := QUANTUM;
    end;

    -- Mark the frame that the engine leaves as parked
    for onu: onu_t do
      if onu != target & head_state[onu] = HEAD_ENGINE then
        head_state[onu] := HEAD_PARKED;
      end;
    end;

    switch head_state[target]
    case HEAD_ENGINE:
      kind := GRANT_CONTINUE;
    case HEAD_PARKED:
      kind := GRANT_RESUME;
    case HEAD_QUEUED:
      kind := GRANT_START;
    end;
    head_state[target] := HEAD_ENGINE;
    send(scheduler_to_engine, message(kind, target, queue_head[target], 0));
  end;
end;

-- Engine

rule "engine takes a grant"
  scheduler_to_engine.count > 0
==>
var
  head: message_t;
begin
  head := scheduler_to_engine.entries[0];
  pop(scheduler_to_engine);
  assert mode = WAITING "grant while the engine is busy";
  switch head.kind
  case GRANT_EXPRESS:
    mode := EXPRESS;
    express_frame := head.express;
    express_sent := 0;
  case GRANT_CONTINUE:
    assert held.valid & held.onu = head.onu & held.frame = head.frame "continue of a frame the engine does not hold";
    mode := FRAGMENT;
  case GRANT_RESUME:
    park_held();
    assert context[head.onu].valid & context[head.onu].frame = head.frame "resume without a parked state";
    assert owner[head.onu][head.frame] = PARKED "resume of a frame that is not parked";
    held.valid := true;
    held.onu := head.onu;
    held.frame := head.frame;
    held.fragment := context[head.onu].fragment;
    undefine context[head.onu];
    context[head.onu].valid := false;
    owner[head.onu][head.frame] := ENGINE;
    mode := FRAGMENT;
  case GRANT_START:
    park_held();
    assert !context[head.onu].valid "start while the ONU has a parked frame";
    assert owner[head.onu][head.frame] = QUEUED "start of a frame that is not queued";
    held.valid := true;
    held.onu := head.onu;
    held.frame := head.frame;
    held.fragment := 0;
    owner[head.onu][head.frame] := ENGINE;
    mode := FRAGMENT;
  else
    error "unexpected message at the engine";
  end;
end;

rule "engine starts a fragment"
  mode = FRAGMENT & !started
==>
begin
  assert held.frame = next_frame[held.onu] "frame out of arrival order";
  assert held.fragment = next_fragment[held.onu] "fragment repeated or skipped";
  assert cell[held.onu][held.frame][held.fragment] = HELD "fragment read from a freed cell";
  next_fragment[held.onu] := next_fragment[held.onu] + 1;
  started := true;
end;

rule "engine ends a fragment"
  mode = FRAGMENT & started & engine_to_scheduler.count < CHANNEL_DEPTH
==>
var
  onu: onu_t;
begin
  onu := held.onu;
  started := false;
  mode := WAITING;

  -- Free the cell that the fragment has left
  if held.fragment > 0 then
    free_cell(onu, held.frame, held.fragment - 1);
  end;

  if held.fragment = FRAGMENT_COUNT - 1 then
    free_cell(onu, held.frame, held.fragment);
    owner[onu][held.frame] := DONE;
    next_frame[onu] := next_frame[onu] + 1;
    next_fragment[onu] := 0;
    undefine held;
    held.valid := false;
    send(engine_to_scheduler, message(FRAGMENT_LAST, onu, 0, 0));
  else
    held.fragment := held.fragment + 1;
    send(engine_to_scheduler, message(FRAGMENT_MORE, onu, 0, 0));
  end;
end;

rule "engine sends an express word"
  mode = EXPRESS & express_sent < EXPRESS_WORDS & express_readable(express_frame, express_sent)
==>
var
  bad: boolean;
begin
  if express_sent = 0 then
    assert express_frame = next_express "express frame out of order";
    next_express := next_express + 1;
  end;
  assert express_cell[express_frame][express_sent] = HELD "express word read before it was written";

  -- Take the result from the tracker, or from the info entry once a newer frame runs
  if express_sent = EXPRESS_WORDS - 1 then
    if tracker.express = express_frame then
      bad := tracker.bad;
    else
      bad := info_bad[express_frame];
    end;
    assert bad = express_bad[express_frame] "express frame sent with the wrong check result";
  end;
  express_cell[express_frame][express_sent] := FREED;
  express_sent := express_sent + 1;
end;

rule "engine ends an express frame"
  mode = EXPRESS & express_sent = EXPRESS_WORDS & engine_to_scheduler.count < CHANNEL_DEPTH
==>
begin
  express_owner[express_frame] := DONE;
  undefine express_frame;
  undefine express_sent;
  mode := WAITING;
  send(engine_to_scheduler, message(EXPRESS_DONE, 0, 0, 0));
end;

rule "all frames sent"
  forall onu: onu_t do next_frame[onu] = FRAME_COUNT endforall
  & next_express = EXPRESS_COUNT & mode = WAITING & scheduler_to_engine.count = 0
  & engine_to_scheduler.count = 0 & burst_to_scheduler.count = 0
==>
begin
end;

invariant "one engine owner"
  forall onu: onu_t do
    forall frame: frame_t do
      owner[onu][frame] = ENGINE -> (held.valid & held.onu = onu & held.frame = frame)
    end
  end;

invariant "parked frames have their context"
  forall onu: onu_t do
    forall frame: frame_t do
      owner[onu][frame] = PARKED -> (context[onu].valid & context[onu].frame = frame)
    end
  end;

invariant "only the head is in service"
  forall onu: onu_t do
    forall frame: frame_t do
      (owner[onu][frame] = ENGINE | owner[onu][frame] = PARKED) -> next_frame[onu] = frame
    end
  end;

invariant "sent frames hold no cells"
  forall onu: onu_t do
    forall frame: frame_t do
      owner[onu][frame] = DONE ->
        forall index: fragment_t do cell[onu][frame][index] = FREED end
    end
  end;
