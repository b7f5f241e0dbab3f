-- Context pipeline and queue table

const
  ONU_COUNT: 2;
  FRAME_COUNT: 2;
  FRAGMENT_COUNT: 3;
  QUANTUM: 2;
  EXPRESS_COUNT: 2;
  FULL_WORDS: 8;
  LAST_WORDS: 1;
  EXPRESS_WORDS: 5;
  -- Measured worst gap: dequeue, pick read and context read after a frame end
  IDLE_LIMIT: 13;
  ENGINE_FORWARDING: true;
  ENQUEUE_FORWARDING: true;
  DEQUEUE_ENQUEUE_FORWARDING: true;
  DEQUEUE_FORWARDING: true;

type
  onu_t: 0..ONU_COUNT - 1;
  frame_t: 0..FRAME_COUNT - 1;
  frame_count_t: 0..FRAME_COUNT;
  fragment_t: 0..FRAGMENT_COUNT - 1;
  fragment_count_t: 0..FRAGMENT_COUNT;
  words_t: 0..FULL_WORDS;
  express_count_t: 0..EXPRESS_COUNT;
  quantum_t: 0..QUANTUM;
  idle_t: 0..IDLE_LIMIT + 1;

  -- Arrivals: one per ONU, express, or none
  arrival_t: 0..ONU_COUNT + 1;

  owner_t: enum { UNBORN, BURST, QUEUED, ENGINE, PARKED, DONE };
  operation_t: enum { ENQUEUE, DEQUEUE, PICK };
  prefetch_state_t: enum { EMPTY, READY };

  -- Context SRAM entry
  context_t: record
    valid: boolean;
    frame: frame_t;
    fragment: fragment_t;
  end;

  -- Queue table entry
  queue_entry_t: record
    valid: boolean;
    head: frame_t;
    tail: frame_t;
  end;

  -- Queue table operation in flight
  operation_stage_t: record
    valid: boolean;
    kind: operation_t;
    onu: onu_t;
    frame: frame_t;
    base: queue_entry_t;
    next: frame_t;
  end;

  request_t: record
    valid: boolean;
    onu: onu_t;
    frame: frame_t;
  end;

  queue_write_t: record
    valid: boolean;
    onu: onu_t;
    entry: queue_entry_t;
  end;

  pick_t: record
    valid: boolean;
    onu: onu_t;
    head: frame_t;
  end;

  -- Preemptible frame held in engine registers
  held_t: record
    valid: boolean;
    onu: onu_t;
    frame: frame_t;
    fragment: fragment_t;
  end;

  current_t: record
    active: boolean;
    express: boolean;
    words_left: words_t;
  end;

  pending_t: record
    valid: boolean;
    onu: onu_t;
    entry: context_t;
  end;

  prefetch_t: record
    state: prefetch_state_t;
    onu: onu_t;
    entry: context_t;
  end;

  state_t: record
    -- Burst unit side
    arrived: array [onu_t] of frame_count_t;
    express_arrived: express_count_t;
    enqueue_request: request_t;

    -- Scheduler
    queue_table: array [onu_t] of queue_entry_t;
    link: array [onu_t] of array [frame_t] of frame_t;
    read_stage: operation_stage_t;
    link_stage: operation_stage_t;
    compute_stage: operation_stage_t;
    queue_write: queue_write_t;
    active: array [onu_t] of boolean;
    drr_pointer: onu_t;
    pick: pick_t;
    pick_in_flight: boolean;
    express_queue: express_count_t;
    express_flag: boolean;

    -- Engine
    dequeue_request: request_t;
    current: current_t;
    held: held_t;
    counter: quantum_t;
    pending: pending_t;
    prefetch: prefetch_t;
    context: array [onu_t] of context_t;

    -- Checker
    owner: array [onu_t] of array [frame_t] of owner_t;
    next_frame: array [onu_t] of frame_count_t;
    next_fragment: array [onu_t] of fragment_count_t;
    express_sent: express_count_t;
    idle_cycles: idle_t;
  end;

var
  s: state_t;

-- Clear an idle operation stage
procedure clear_stage(var stage: operation_stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

-- Clear an idle context entry
procedure clear_context(var entry: context_t);
begin
  undefine entry;
  entry.valid := false;
end;

-- Check whether a dequeue of this ONU is waiting or in flight
function dequeue_open(state: state_t; onu: onu_t): boolean;
begin
  if state.dequeue_request.valid & state.dequeue_request.onu = onu then
    return true;
  end;
  if state.read_stage.valid & state.read_stage.kind = DEQUEUE & state.read_stage.onu = onu then
    return true;
  end;
  if state.link_stage.valid & state.link_stage.kind = DEQUEUE & state.link_stage.onu = onu then
    return true;
  end;
  if state.compute_stage.valid & state.compute_stage.kind = DEQUEUE & state.compute_stage.onu = onu then
    return true;
  end;
  return false;
end;

-- Check whether any frame is still to be sent
function work_left(state: state_t): boolean;
begin
  for onu: onu_t do
    if state.next_frame[onu] < state.arrived[onu] then
      return true;
    end;
  end;
  return state.express_sent < state.express_arrived;
end;

-- Forward a computed entry into a younger stage
procedure forward_stage(var stage: operation_stage_t; kind: operation_t; onu: onu_t; entry: queue_entry_t);
var
  enabled: boolean;
begin
  if kind = ENQUEUE then
    enabled := ENQUEUE_FORWARDING;
  elsif stage.valid & stage.kind = ENQUEUE then
    enabled := DEQUEUE_ENQUEUE_FORWARDING;
  else
    enabled := DEQUEUE_FORWARDING;
  end;
  if enabled & stage.valid & stage.onu = onu then
    stage.base := entry;
  end;
end;

-- Start one preemptible fragment and check its order
procedure start_fragment(var state: state_t);
var
  onu: onu_t;
begin
  onu := state.held.onu;
  assert state.owner[onu][state.held.frame] = ENGINE "fragment of a frame the engine does not own";
  assert state.held.frame = state.next_frame[onu] "frame out of arrival order";
  assert state.held.fragment = state.next_fragment[onu] "fragment repeated or skipped";
  state.next_fragment[onu] := state.next_fragment[onu] + 1;
  state.current.active := true;
  state.current.express := false;
  if state.held.fragment = FRAGMENT_COUNT - 1 then
    state.current.words_left := LAST_WORDS;
  else
    state.current.words_left := FULL_WORDS;
  end;
end;

startstate "reset"
begin
  undefine s;
  for onu: onu_t do
    s.arrived[onu] := 0;
    s.queue_table[onu].valid := false;
    s.active[onu] := false;
    clear_context(s.context[onu]);
    for frame: frame_t do
      s.owner[onu][frame] := UNBORN;
    end;
    s.next_frame[onu] := 0;
    s.next_fragment[onu] := 0;
  end;
  s.express_arrived := 0;
  s.enqueue_request.valid := false;
  clear_stage(s.read_stage);
  clear_stage(s.link_stage);
  clear_stage(s.compute_stage);
  s.queue_write.valid := false;
  s.drr_pointer := ONU_COUNT - 1;
  s.pick.valid := false;
  s.pick_in_flight := false;
  s.express_queue := 0;
  s.express_flag := false;
  s.dequeue_request.valid := false;
  s.current.active := false;
  s.held.valid := false;
  s.counter := 0;
  s.pending.valid := false;
  s.prefetch.state := EMPTY;
  s.express_sent := 0;
  s.idle_cycles := 0;
end;

ruleset arrival: arrival_t do
rule "cycle"
  (arrival = ONU_COUNT + 1)
  | (arrival = ONU_COUNT & s.express_arrived < EXPRESS_COUNT)
  | (arrival < ONU_COUNT & !s.enqueue_request.valid & s.arrived[arrival] < FRAME_COUNT)
==>
var
  old: state_t;
  result: queue_entry_t;
  target: onu_t;
  found: boolean;
  onu: onu_t;
  choose: boolean;
  ready: boolean;
  source: context_t;
begin
  old := s;

  -- Take this cycle's arrival
  if arrival < ONU_COUNT then
    s.enqueue_request.valid := true;
    s.enqueue_request.onu := arrival;
    s.enqueue_request.frame := old.arrived[arrival];
    s.owner[arrival][old.arrived[arrival]] := BURST;
    s.arrived[arrival] := old.arrived[arrival] + 1;
  elsif arrival = ONU_COUNT then
    s.express_arrived := old.express_arrived + 1;
    s.express_queue := old.express_queue + 1;
  end;

  -- Write the queue table
  if old.queue_write.valid then
    s.queue_table[old.queue_write.onu] := old.queue_write.entry;
    s.queue_write.valid := false;
    undefine s.queue_write.onu;
    undefine s.queue_write.entry;
  end;

  -- Advance the queue table pipeline
  s.compute_stage := old.link_stage;
  s.link_stage := old.read_stage;
  clear_stage(s.read_stage);

  -- Issue one queue table read when the port is free
  if !old.queue_write.valid then
    if old.dequeue_request.valid then
      s.read_stage.valid := true;
      s.read_stage.kind := DEQUEUE;
      s.read_stage.onu := old.dequeue_request.onu;
      s.read_stage.frame := old.dequeue_request.frame;
      s.read_stage.base := old.queue_table[old.dequeue_request.onu];
      s.dequeue_request.valid := false;
      undefine s.dequeue_request.onu;
      undefine s.dequeue_request.frame;
    else
      found := false;
      if !old.pick.valid & !old.pick_in_flight then
        for step: 1..ONU_COUNT do
          onu := (old.drr_pointer + step) % ONU_COUNT;
          if !found & old.active[onu] then
            found := true;
            target := onu;
          end;
        end;
      end;
      if found then
        s.read_stage.valid := true;
        s.read_stage.kind := PICK;
        s.read_stage.onu := target;
        s.read_stage.base := old.queue_table[target];
        s.pick_in_flight := true;
      elsif old.enqueue_request.valid then
        s.read_stage.valid := true;
        s.read_stage.kind := ENQUEUE;
        s.read_stage.onu := old.enqueue_request.onu;
        s.read_stage.frame := old.enqueue_request.frame;
        s.read_stage.base := old.queue_table[old.enqueue_request.onu];
        s.enqueue_request.valid := false;
        undefine s.enqueue_request.onu;
        undefine s.enqueue_request.frame;
      end;
    end;
  end;

  -- Compute the oldest operation
  if old.compute_stage.valid then
    onu := old.compute_stage.onu;
    switch old.compute_stage.kind
    case ENQUEUE:
      assert s.owner[onu][old.compute_stage.frame] = BURST "enqueue of a frame the burst unit does not own";
      s.owner[onu][old.compute_stage.frame] := QUEUED;
      if old.compute_stage.base.valid then
        s.link[onu][old.compute_stage.base.tail] := old.compute_stage.frame;
        result.valid := true;
        result.head := old.compute_stage.base.head;
        result.tail := old.compute_stage.frame;
      else
        result.valid := true;
        result.head := old.compute_stage.frame;
        result.tail := old.compute_stage.frame;
      end;
      s.active[onu] := true;
    case DEQUEUE:
      assert old.compute_stage.base.valid "dequeue from an empty queue entry";
      assert old.compute_stage.base.head = old.compute_stage.frame "dequeue of a frame that is not the head";
      if old.compute_stage.base.head = old.compute_stage.base.tail then
        undefine result;
        result.valid := false;
        s.active[onu] := false;
      else
        result.valid := true;
        result.head := old.compute_stage.next;
        result.tail := old.compute_stage.base.tail;
      end;
    case PICK:
      s.pick_in_flight := false;
      if old.compute_stage.base.valid then
        s.pick.valid := true;
        s.pick.onu := onu;
        s.pick.head := old.compute_stage.base.head;
        s.prefetch.state := EMPTY;
      end;
    end;

    -- Write the result and forward it to younger readers of the same entry
    if old.compute_stage.kind != PICK then
      s.queue_write.valid := true;
      s.queue_write.onu := onu;
      s.queue_write.entry := result;
      forward_stage(s.compute_stage, old.compute_stage.kind, onu, result);
      forward_stage(s.link_stage, old.compute_stage.kind, onu, result);
      forward_stage(s.read_stage, old.compute_stage.kind, onu, result);
      if DEQUEUE_FORWARDING & s.pick.valid & s.pick.onu = onu then
        if result.valid then
          s.pick.head := result.head;
        else
          s.pick.valid := false;
          undefine s.pick.onu;
          undefine s.pick.head;
        end;
      end;
    end;
  end;

  -- Read the link of a dequeued head
  if s.compute_stage.valid & s.compute_stage.kind = DEQUEUE & s.compute_stage.base.valid then
    if s.compute_stage.base.head != s.compute_stage.base.tail then
      s.compute_stage.next := s.link[s.compute_stage.onu][s.compute_stage.base.head];
    end;
  end;

  -- Use the context port: a parked state first, else the pick's prefetch
  if old.pending.valid then
    s.context[old.pending.onu] := old.pending.entry;
    s.pending.valid := false;
    undefine s.pending.onu;
    undefine s.pending.entry;
  elsif old.pick.valid & s.pick.valid & old.prefetch.state = EMPTY then
    s.prefetch.state := READY;
    s.prefetch.onu := old.pick.onu;
    s.prefetch.entry := old.context[old.pick.onu];
  end;

  -- Send one word of the current fragment
  choose := !old.current.active;
  if old.current.active then
    s.current.words_left := old.current.words_left - 1;
    if old.current.words_left = 1 then
      choose := true;
      s.current.active := false;
      undefine s.current.express;
    end;
  end;

  -- End the fragment
  if old.current.active & old.current.words_left = 1 then
    if old.current.express then
      s.express_sent := old.express_sent + 1;
    else
      onu := old.held.onu;
      if old.counter > 0 then
        s.counter := old.counter - 1;
      end;
      if old.held.fragment = FRAGMENT_COUNT - 1 then
        -- Close the frame: dequeue it and clear its context entry
        s.owner[onu][old.held.frame] := DONE;
        s.next_frame[onu] := old.next_frame[onu] + 1;
        s.next_fragment[onu] := 0;
        assert !old.dequeue_request.valid "dequeue request while one is waiting";
        s.dequeue_request.valid := true;
        s.dequeue_request.onu := onu;
        s.dequeue_request.frame := old.held.frame;
        s.pending.valid := true;
        s.pending.onu := onu;
        clear_context(s.pending.entry);
        undefine s.held;
        s.held.valid := false;
      else
        s.held.fragment := old.held.fragment + 1;
      end;
    end;
  end;

  -- Choose the next fragment at the last read
  if choose then
    if old.express_flag & s.express_queue > 0 then
      s.express_queue := s.express_queue - 1;
      s.current.active := true;
      s.current.express := true;
      s.current.words_left := EXPRESS_WORDS;
    elsif s.held.valid & s.counter > 0 then
      start_fragment(s);
    elsif old.pick.valid & !dequeue_open(old, old.pick.onu) & !dequeue_open(s, old.pick.onu) then
      onu := old.pick.onu;
      ready := false;
      if ENGINE_FORWARDING & s.held.valid & s.held.onu = onu then
        -- Keep the frame in registers when the DRR picks its ONU again
        ready := true;
        source.valid := false;
      elsif old.prefetch.state = READY & old.prefetch.onu = onu then
        ready := true;
        source := old.prefetch.entry;
      end;

      if ready & ENGINE_FORWARDING & s.held.valid & s.held.onu = onu then
        assert s.held.frame = old.pick.head "held frame and queue head disagree";
      elsif ready then
        -- Park the frame that the engine leaves
        if s.held.valid then
          assert !s.pending.valid "two parked states in one cycle";
          s.pending.valid := true;
          s.pending.onu := s.held.onu;
          s.pending.entry.valid := true;
          s.pending.entry.frame := s.held.frame;
          s.pending.entry.fragment := s.held.fragment;
          s.owner[s.held.onu][s.held.frame] := PARKED;
        end;

        -- Resume the parked frame or start the queue head
        s.held.valid := true;
        s.held.onu := onu;
        if source.valid then
          assert source.frame = old.pick.head "context and queue head disagree";
          assert s.owner[onu][source.frame] = PARKED "resume of a frame that is not parked";
          s.held.frame := source.frame;
          s.held.fragment := source.fragment;
        else
          assert s.owner[onu][old.pick.head] = QUEUED "start of a frame that is not queued";
          s.held.frame := old.pick.head;
          s.held.fragment := 0;
        end;
        s.owner[onu][s.held.frame] := ENGINE;
      end;

      if ready then
        s.counter := QUANTUM;
        s.drr_pointer := onu;
        s.pick.valid := false;
        undefine s.pick.onu;
        undefine s.pick.head;
        s.prefetch.state := EMPTY;
        undefine s.prefetch.onu;
        undefine s.prefetch.entry;
        start_fragment(s);
      end;
    end;
  end;

  -- Register the express pending flag
  s.express_flag := s.express_queue > 0;

  -- Count cycles without a word while work is left
  if old.current.active | !work_left(s) then
    s.idle_cycles := 0;
  elsif old.idle_cycles <= IDLE_LIMIT then
    s.idle_cycles := old.idle_cycles + 1;
  end;
end;
end;

invariant "no stall beyond the idle limit"
  s.idle_cycles <= IDLE_LIMIT;

invariant "one engine owner"
  forall onu: onu_t do
    forall frame: frame_t do
      s.owner[onu][frame] = ENGINE -> (s.held.valid & s.held.onu = onu & s.held.frame = frame)
    end
  end;

invariant "parked frames are at the head"
  forall onu: onu_t do
    forall frame: frame_t do
      s.owner[onu][frame] = PARKED -> s.next_frame[onu] = frame
    end
  end;
