-- Builder pipeline of the fragment engine and queue table

const
  ONU_COUNT: 2;
  FRAME_COUNT: 2;
  EXPRESS_COUNT: 1;
  QUANTUM: 240;
  FULL_PAYLOAD: 120;
  LAST_PAYLOAD: 1;
  SHORT_PAYLOAD: 64;
  FULL_WORDS: 8;
  LAST_WORDS: 1;
  SHORT_WORDS: 5;
  EXPRESS_WORDS: 5;
  PENDING: 8;
  CANDIDATES: 3;
  RECORDS: 4;
  WINDOW_WORDS: 4;
  CELL_COUNT: ONU_COUNT * FRAME_COUNT * 2;
  NO_CELL: CELL_COUNT;
  EXPRESS_ARRIVAL: ONU_COUNT;
  NO_ARRIVAL: ONU_COUNT + 1;
  IDLE_LIMIT: 20;

  -- Let a frame of one cell and one fragment arrive beside the three-fragment frames
  SHORT_FRAMES: false;

  -- Let the burst unit and the other port take the link port in any cycle
  LINK_CONTENTION: false;

  -- Let the read stream hold the choice back in any cycle
  SELECT_STALLS: false;

  -- Let the framer drop ready in any cycle
  READY_STALLS: true;

  -- Require a read of a parked state from the context memory
  COVER_CONTEXT_READ: false;

  -- Mechanisms that fault runs switch off
  PENDING_FORWARDING: true;
  STAGE_DROP: true;
  ENQUEUE_FORWARDING: true;
  CONTEXT_LIVE_MAP: true;
  STALE_RETURN_CLEARS_BUSY: true;
  STAGE_HOLDS_NEXT: true;
  HEAD_LINK_ON_RETURN: true;
  HEAD_LINK_CELL_COMPARE: true;
  -- A dequeue resolved by the early read starts no read of its own (false: the RTL of 32f20da)
  DEQUEUE_SPEC_GUARD: true;

type
  onu_t: 0..ONU_COUNT - 1;
  frame_t: 0..FRAME_COUNT - 1;
  frame_count_t: 0..FRAME_COUNT;
  step_t: 0..3;
  cell_t: 0..NO_CELL;
  builder_t: 0..1;
  pending_count_t: 0..PENDING;
  candidate_count_t: 0..CANDIDATES;
  record_count_t: 0..RECORDS;
  words_t: 0..FULL_WORDS;
  owed_t: 0..16;
  express_count_t: 0..EXPRESS_COUNT;
  deficit_t: -FULL_PAYLOAD..QUANTUM;
  payload_t: 0..FULL_PAYLOAD;
  idle_t: 0..IDLE_LIMIT + 1;
  shape_t: enum { THREE_FRAGMENTS, ONE_FRAGMENT };
  update_state_t: enum { UPDATE_IDLE, UPDATE_READ, UPDATE_DATA, UPDATE_WRITE };
  link_owner_t: enum { LINK_NONE, LINK_FOLLOW, LINK_STAGE };

  -- Fragment of a frame, as the checker names it
  tag_t: record
    onu: onu_t;
    frame: frame_t;
    step: step_t;
  end;

  -- Parked position as the pending list and the context entry hold it
  position_t: record
    suspended: boolean;
    step: step_t;
    cell: cell_t;
    next: cell_t;
    held: boolean;
  end;

  context_entry_t: record
    position: position_t;
    residual: tag_t;
  end;

  pending_entry_t: record
    onu: onu_t;
    latest: boolean;
    position: position_t;
    tag: tag_t;
  end;

  builder_state_t: record
    valid: boolean;
    epoch: boolean;
    onu: onu_t;
    head: cell_t;
    position_valid: boolean;
    position: position_t;
    fresh: boolean;
    parked: boolean;
    stored: boolean;
    residual: tag_t;
    info_valid: boolean;
    info_busy: boolean;
    shape: shape_t;
    link_busy: boolean;
    after_valid: boolean;
    after_target: cell_t;
    after: cell_t;
    fragment_valid: boolean;
  end;

  -- Fragment as the candidate queue and the records carry it
  fragment_record_t: record
    express: boolean;
    tag: tag_t;
    words: words_t;
    final: boolean;
    held: boolean;
    reread: boolean;
    parked: boolean;
    stored: boolean;
    residual: tag_t;
  end;

  read_return_t: record
    valid: boolean;
    epoch: boolean;
    owner: builder_t;
    cell: cell_t;
  end;

  link_return_t: record
    valid: boolean;
    epoch: boolean;
    owner: link_owner_t;
    value: cell_t;
  end;

  queue_entry_t: record
    head: cell_t;
    tail: cell_t;
    deficit: deficit_t;
  end;

  slot_t: record
    valid: boolean;
    onu: onu_t;
    head: cell_t;
    tail: cell_t;
    deficit: deficit_t;
  end;

  -- Finder stages of the active ONU search
  finder_stage_t: record
    valid: boolean;
    start: onu_t;
    above: boolean;
    found: boolean;
    onu: onu_t;
  end;

  scheduler_state_t: record
    active: array [onu_t] of boolean;
    table: array [onu_t] of queue_entry_t;
    table_data: queue_entry_t;
    current: slot_t;
    current_waiting: boolean;
    spec_valid: boolean;
    spec_forwarded: boolean;
    spec_cell: cell_t;
    spec_wanted: boolean;
    next: slot_t;
    enqueue_held: boolean;
    enqueue_onu: onu_t;
    enqueue_first: cell_t;
    enqueue_last: cell_t;
    update_state: update_state_t;
    update_onu: onu_t;
    update_first: cell_t;
    update_last: cell_t;
    update_entry: queue_entry_t;
    prefetch_busy: boolean;
    prefetch_onu: onu_t;
    writeback_valid: boolean;
    writeback_onu: onu_t;
    writeback_empty: boolean;
    writeback_entry: queue_entry_t;
    link_write_pending: boolean;
    link_write_cell: cell_t;
    link_write_next: cell_t;
    link_request_valid: boolean;
    link_request_cell: cell_t;
    link_request_dequeue: boolean;
    link_wait_valid: boolean;
    link_wait_cell: cell_t;
    link_wait_dequeue: boolean;
    link_first: boolean;
    link_first_value: cell_t;
    link_data_valid: boolean;
    link_data: cell_t;
    dequeue_wanted: boolean;
    dequeue_cell: cell_t;
    emptied_recent: array [0..2] of boolean;
    finder_first: finder_stage_t;
    finder_second: finder_stage_t;
    finder_result: finder_stage_t;
    offer_valid: boolean;
    offer_onu: onu_t;
    offer_head: cell_t;
    express_fill: express_count_t;
    express_pending: boolean;
  end;

  engine_state_t: record
    builder: array [builder_t] of builder_state_t;
    pending: array [0..PENDING - 1] of pending_entry_t;
    pending_count: pending_count_t;
    context: array [onu_t] of context_entry_t;
    context_live: array [onu_t] of boolean;
    context_wanted: boolean;
    context_owner: builder_t;
    context_onu: onu_t;
    context_busy: boolean;
    context_epoch: boolean;
    context_return_owner: builder_t;
    info_first: read_return_t;
    info_second: read_return_t;
    link_first: link_return_t;
    link_second: link_return_t;
    commit_valid: boolean;
    commit_payload: payload_t;
    commit_final: boolean;
    commit_last_cell: cell_t;
    commit_onu: onu_t;
    commit_head: cell_t;
    candidates: array [0..CANDIDATES - 1] of fragment_record_t;
    candidate_count: candidate_count_t;
    chosen_valid: boolean;
    chosen: fragment_record_t;
    records: array [0..RECORDS - 1] of fragment_record_t;
    record_count: record_count_t;
    word_index: words_t;
    owed: owed_t;
    choice_block: boolean;
    express_take: boolean;
    park_valid: boolean;
    park_seen: boolean;
    park_tag: tag_t;
    context_data: context_entry_t;
    head_link_late_valid: boolean;
    head_link_late_cell: cell_t;
    head_link_late_value: cell_t;
  end;

  checker_state_t: record
    arrived: array [onu_t] of frame_count_t;
    applied: array [onu_t] of frame_count_t;
    shape: array [onu_t] of array [frame_t] of shape_t;
    commit_frame: array [onu_t] of frame_count_t;
    commit_step: array [onu_t] of step_t;
    emit_frame: array [onu_t] of frame_count_t;
    emit_step: array [onu_t] of step_t;
    express_arrived: express_count_t;
    express_sent: express_count_t;
    idle_cycles: idle_t;
  end;

var
  link: array [cell_t] of cell_t;
  link_turn_scheduler: boolean;
  sched: scheduler_state_t;
  engine: engine_state_t;
  check: checker_state_t;

-- Cells of a frame
function first_cell(onu: onu_t; frame: frame_t): cell_t;
begin
  return (onu * FRAME_COUNT + frame) * 2;
end;

function second_cell(onu: onu_t; frame: frame_t): cell_t;
begin
  return (onu * FRAME_COUNT + frame) * 2 + 1;
end;

function frame_of(cell: cell_t): frame_t;
begin
  return (cell / 2) % FRAME_COUNT;
end;

function onu_of(cell: cell_t): onu_t;
begin
  return cell / (2 * FRAME_COUNT);
end;

function last_cell_of(onu: onu_t; frame: frame_t; shape: shape_t): cell_t;
begin
  if shape = ONE_FRAGMENT then
    return first_cell(onu, frame);
  end;
  return second_cell(onu, frame);
end;

function fragment_count(shape: shape_t): step_t;
begin
  if shape = ONE_FRAGMENT then
    return 1;
  end;
  return 3;
end;

-- Fragment worked out from a position and the frame length
function fragment_final(position: position_t; shape: shape_t): boolean;
begin
  return position.step + 1 = fragment_count(shape);
end;

function fragment_payload(position: position_t; shape: shape_t): payload_t;
begin
  if shape = ONE_FRAGMENT then
    return SHORT_PAYLOAD;
  elsif position.step = 2 then
    return LAST_PAYLOAD;
  end;
  return FULL_PAYLOAD;
end;

function fragment_words(position: position_t; shape: shape_t): words_t;
begin
  if shape = ONE_FRAGMENT then
    return SHORT_WORDS;
  elsif position.step = 2 then
    return LAST_WORDS;
  end;
  return FULL_WORDS;
end;

-- Only the second fragment of a long frame crosses into the next cell
function fragment_crosses(position: position_t; shape: shape_t): boolean;
begin
  return shape = THREE_FRAGMENTS & position.step = 1;
end;

function fragment_last_cell(position: position_t; shape: shape_t): cell_t;
begin
  if fragment_crosses(position, shape) then
    return position.next;
  end;
  return position.cell;
end;

function fragment_link_needed(position: position_t; shape: shape_t): boolean;
begin
  return !fragment_final(position, shape) & (position.step = 0 | fragment_crosses(position, shape));
end;

function fragment_held_after(position: position_t; shape: shape_t): boolean;
begin
  return shape = THREE_FRAGMENTS & position.step = 0;
end;

function builder_reread(b: builder_state_t): boolean;
begin
  return b.position.held & !b.stored & !b.parked;
end;

-- Link that a builder asks for before and after its fragment is known
function early_link_target(b: builder_state_t): cell_t;
begin
  if b.position.step = 0 then
    return b.position.cell;
  end;
  return b.position.next;
end;

-- Check whether any frame is still to be sent
function work_left(): boolean;
begin
  for onu: onu_t do
    if check.emit_frame[onu] < check.arrived[onu] then
      return true;
    end;
  end;
  return check.express_sent < check.express_arrived;
end;

-- Check the fragment that a builder commits against the frame's true position
procedure check_commit(b: builder_state_t; shape: shape_t);
var
  onu: onu_t;
  frame: frame_t;
  step: step_t;
begin
  onu := b.onu;
  assert check.commit_frame[onu] < check.arrived[onu] "order: commit of a frame that has not arrived";
  frame := check.commit_frame[onu];
  step := check.commit_step[onu];
  assert b.head = first_cell(onu, frame) "order: commit of a frame that is not the ONU's oldest";
  assert b.position.step = step "order: fragment repeated or skipped at commit";
  assert shape = check.shape[onu][frame] "data: frame length read for another frame";
  if step = 0 then
    assert b.position.cell = first_cell(onu, frame) "data: first fragment starts in the wrong cell";
    assert !b.position.held "data: first fragment holds bytes";
  elsif step = 1 then
    assert b.position.cell = first_cell(onu, frame) "data: resumed position names the wrong cell";
    assert b.position.next = second_cell(onu, frame) "data: resumed position holds the wrong link";
    assert b.position.held "data: resumed position lost its held bytes";
  else
    assert b.position.cell = second_cell(onu, frame) "data: resumed position names the wrong cell";
    assert !b.position.held "data: resumed position holds bytes it never read";
  end;
  if step + 1 = fragment_count(shape) then
    check.commit_frame[onu] := frame + 1;
    check.commit_step[onu] := 0;
  else
    check.commit_step[onu] := step + 1;
  end;
end;

-- Check a fragment as its first word leaves, with the bytes it carries
procedure check_emit(r: fragment_record_t; park_tag: tag_t; park_seen: boolean);
var
  onu: onu_t;
begin
  onu := r.tag.onu;
  assert check.emit_frame[onu] < check.arrived[onu] "order: a frame leaves that has not arrived";
  assert r.tag.frame = check.emit_frame[onu] "order: frames of an ONU leave out of order";
  assert r.tag.step = check.emit_step[onu] "order: fragments of a frame leave out of order";
  if r.held & !r.reread then
    if r.parked then
      assert park_seen & park_tag = r.tag "data: parked bytes of another fragment sent";
    else
      assert r.stored & r.residual = r.tag "data: stored bytes of another fragment sent";
    end;
  end;
end;

startstate "reset"
begin
  undefine link;
  undefine sched;
  undefine engine;
  undefine check;

  -- Cells of the frames, chained inside each frame by the burst unit
  for onu: onu_t do
    for frame: frame_t do
      link[first_cell(onu, frame)] := second_cell(onu, frame);
      link[second_cell(onu, frame)] := NO_CELL;
    end;
  end;
  link[NO_CELL] := NO_CELL;

  -- Scheduler
  for onu: onu_t do
    sched.active[onu] := false;
  end;
  sched.current.valid := false;
  sched.current.onu := 0;
  sched.current.head := 0;
  sched.current.tail := 0;
  sched.current.deficit := 0;
  sched.current_waiting := false;
  sched.spec_valid := false;
  sched.spec_forwarded := false;
  sched.spec_cell := 0;
  sched.spec_wanted := false;
  sched.next.valid := false;
  sched.enqueue_held := false;
  sched.update_state := UPDATE_IDLE;
  sched.prefetch_busy := false;
  sched.writeback_valid := false;
  sched.link_write_pending := false;
  sched.link_request_valid := false;
  sched.link_wait_valid := false;
  sched.link_first := false;
  sched.link_data_valid := false;
  sched.dequeue_wanted := false;
  sched.dequeue_cell := 0;
  for i: 0..2 do
    sched.emptied_recent[i] := false;
  end;
  for i: 0..2 do
    sched.emptied_recent[i] := false;
  end;
  sched.finder_first.valid := false;
  sched.finder_first.start := 0;
  sched.finder_first.above := false;
  sched.finder_first.found := false;
  sched.finder_first.onu := 0;
  sched.finder_second := sched.finder_first;
  sched.finder_result := sched.finder_first;
  sched.offer_valid := false;
  sched.offer_onu := 0;
  sched.offer_head := 0;
  sched.express_fill := 0;
  sched.express_pending := false;

  -- Engine
  for b: builder_t do
    engine.builder[b].valid := false;
    engine.builder[b].epoch := false;
    engine.builder[b].position_valid := false;
    engine.builder[b].info_valid := false;
    engine.builder[b].info_busy := false;
    engine.builder[b].link_busy := false;
    engine.builder[b].after_valid := false;
    engine.builder[b].fragment_valid := false;
  end;
  engine.pending_count := 0;
  -- Context memory holds a stale entry from before the reset
  for onu: onu_t do
    engine.context_live[onu] := false;
    engine.context[onu].position.suspended := true;
    engine.context[onu].position.step := 2;
    engine.context[onu].position.cell := NO_CELL;
    engine.context[onu].position.next := NO_CELL;
    engine.context[onu].position.held := false;
    engine.context[onu].residual.onu := onu;
    engine.context[onu].residual.frame := 0;
    engine.context[onu].residual.step := 0;
  end;
  engine.context_wanted := false;
  engine.context_owner := 1;
  engine.context_busy := false;
  engine.context_epoch := false;
  engine.context_return_owner := 1;
  engine.info_first.valid := false;
  engine.info_second.valid := false;
  engine.link_first.valid := false;
  engine.link_second.valid := false;
  engine.commit_valid := false;
  engine.candidate_count := 0;
  engine.chosen_valid := false;
  engine.record_count := 0;
  engine.word_index := 0;
  engine.owed := 0;
  engine.choice_block := false;
  engine.express_take := false;
  engine.park_valid := false;
  engine.park_seen := false;
  engine.head_link_late_valid := false;
  for b: builder_t do
    engine.builder[b].onu := 0;
    engine.builder[b].head := 0;
  end;

  -- Checker
  for onu: onu_t do
    check.arrived[onu] := 0;
    check.applied[onu] := 0;
    check.commit_frame[onu] := 0;
    check.commit_step[onu] := 0;
    check.emit_frame[onu] := 0;
    check.emit_step[onu] := 0;
  end;
  check.express_arrived := 0;
  check.express_sent := 0;
  link_turn_scheduler := false;
  check.idle_cycles := 0;
end;

-- Step one core cycle
-- An arrival below ONU_COUNT enqueues a frame of that ONU, EXPRESS_ARRIVAL pushes an express frame and
-- NO_ARRIVAL brings nothing. The other parameters are the framer, the read stream and the link port.
ruleset arrival: 0..NO_ARRIVAL; short: boolean; ready: boolean; select_free: boolean; link_free: boolean do
rule "cycle"
  (arrival = NO_ARRIVAL
   | (arrival = EXPRESS_ARRIVAL & check.express_arrived < EXPRESS_COUNT)
   | (arrival < ONU_COUNT & !sched.enqueue_held & check.arrived[arrival] < FRAME_COUNT))
  & (!short | (SHORT_FRAMES & arrival < ONU_COUNT))
  & (link_free | LINK_CONTENTION)
  & (select_free | SELECT_STALLS)
  & (ready | READY_STALLS)
==>
var
  old_sched: scheduler_state_t;
  old_engine: engine_state_t;
  new_sched: scheduler_state_t;
  new_engine: engine_state_t;
  old_link: array [cell_t] of cell_t;

  -- Scheduler signals
  enqueue_to_current: boolean;
  enqueue_to_next: boolean;
  enqueue_blocked: boolean;
  turn_busy: boolean;
  search_start: onu_t;
  finder_current: boolean;
  finder_none: boolean;
  finder_onu: onu_t;
  prefetch_wanted: boolean;
  prefetch_target: onu_t;
  prefetch_start: boolean;
  table_write_update: boolean;
  table_read_update: boolean;
  spec_arrives: boolean;
  spec_now_valid: boolean;
  spec_now_cell: cell_t;
  dequeue_by_spec: boolean;
  dequeue_by_link: boolean;
  enqueue_done: boolean;
  update_start: boolean;
  writeback_start: boolean;
  writeback_empty: boolean;
  writeback_entry: queue_entry_t;
  link_write_start: boolean;
  link_write_cell: cell_t;
  link_write_value: cell_t;
  head_known: boolean;
  head_empty: boolean;
  head_cell: cell_t;
  remaining: -2 * FULL_PAYLOAD..QUANTUM;
  turn_check: boolean;
  dequeue_wanted_next: boolean;
  link_read_start: boolean;
  link_read_dequeue: boolean;
  link_read_target: cell_t;
  spec_early: boolean;
  spec_by_link: boolean;
  link_port_free: boolean;
  link_read_early: boolean;
  dequeue_now: boolean;
  scheduler_link_request: boolean;
  refill: -2 * FULL_PAYLOAD..2 * QUANTUM;

  -- Engine signals
  has_offer: array [builder_t] of boolean;
  has_next: array [builder_t] of boolean;
  offer_held: boolean;
  next_held: boolean;
  gather_load: boolean;
  gather_offer: boolean;
  gather_ahead: boolean;
  stage_onu: onu_t;
  stage_head: cell_t;
  stage_hit: boolean;
  stage_entry: pending_entry_t;
  from_pending: boolean;
  from_context: boolean;
  follow_gather: boolean;
  stage_load: boolean;
  builder_load: array [builder_t] of boolean;
  context_load: boolean;
  context_read: boolean;
  context_arrives: array [builder_t] of boolean;
  follow_context_lost: boolean;
  info_here: array [builder_t] of boolean;
  link_here: array [builder_t] of boolean;
  head_link_valid: boolean;
  head_link_cell: cell_t;
  head_link_value: cell_t;
  head_link_here: array [builder_t] of boolean;
  info_shape: shape_t;
  ready_now: array [builder_t] of boolean;
  shape_now: array [builder_t] of shape_t;
  after_now: array [builder_t] of cell_t;
  link_wanted: array [builder_t] of boolean;
  link_target: array [builder_t] of cell_t;
  info_wanted: array [builder_t] of boolean;
  push: boolean;
  push_builder: builder_t;
  pusher: builder_state_t;
  push_shape: shape_t;
  push_final: boolean;
  push_position: position_t;
  stage_drop: boolean;
  engine_link_valid: boolean;
  engine_link_owner: link_owner_t;
  engine_link_cell: cell_t;
  engine_link_grant: boolean;
  scheduler_link_grant: boolean;
  info_loading: boolean;
  info_owner: builder_t;
  info_valid: boolean;
  info_cell: cell_t;
  window_open: boolean;
  choice_ready: boolean;
  choice_go: boolean;
  emit: boolean;
  record_done: boolean;
  head_record: fragment_record_t;
  candidate: fragment_record_t;
  writeback: boolean;
  entry: pending_entry_t;
  owed_kept: owed_t;
  b: builder_state_t;
  frame: frame_t;
  found: boolean;
begin
  old_sched := sched;
  old_engine := engine;
  new_sched := sched;
  new_engine := engine;
  old_link := link;

  -- Scheduler

  -- Push and pop the express queue
  if arrival = EXPRESS_ARRIVAL then
    check.express_arrived := check.express_arrived + 1;
  end;
  new_sched.express_fill := old_sched.express_fill + (arrival = EXPRESS_ARRIVAL ? 1 : 0)
                            - (old_engine.express_take & old_sched.express_fill > 0 ? 1 : 0);
  new_sched.express_pending := new_sched.express_fill > 0;

  -- Finder result for the current search start
  if old_sched.prefetch_busy then
    search_start := old_sched.prefetch_onu;
  elsif old_sched.next.valid then
    search_start := old_sched.next.onu;
  else
    search_start := old_sched.current.onu;
  end;
  finder_onu := old_sched.finder_result.onu;
  finder_current := old_sched.finder_result.valid & old_sched.finder_result.start = search_start;
  finder_none := finder_current & !old_sched.finder_result.found
                 & !old_sched.emptied_recent[0] & !old_sched.emptied_recent[1] & !old_sched.emptied_recent[2];

  -- Choose the ONU to prefetch
  prefetch_wanted := false;
  prefetch_target := finder_onu;
  if !old_sched.next.valid & !old_sched.prefetch_busy & finder_current then
    if old_sched.finder_result.found & old_sched.active[finder_onu] then
      prefetch_wanted := true;
    elsif !old_sched.finder_result.found & !old_sched.current.valid
          & old_sched.active[old_sched.current.onu] then
      prefetch_wanted := true;
      prefetch_target := old_sched.current.onu;
    end;
  end;
  if old_sched.update_state != UPDATE_IDLE & prefetch_target = old_sched.update_onu then
    prefetch_wanted := false;
  end;
  if old_sched.writeback_valid & prefetch_target = old_sched.writeback_onu then
    prefetch_wanted := false;
  end;

  -- Speculative link of the head and the waiting dequeue
  spec_arrives := old_sched.link_wait_valid & !old_sched.link_wait_dequeue & old_sched.link_data_valid
                  & old_sched.link_wait_cell = old_sched.current.head & !old_sched.spec_forwarded
                  & !old_sched.spec_wanted & old_sched.current.valid;
  spec_now_valid := old_sched.spec_valid | spec_arrives;
  spec_now_cell := spec_arrives ? old_sched.link_data : old_sched.spec_cell;
  dequeue_by_spec := old_sched.current_waiting & old_sched.dequeue_cell = old_sched.current.head
                     & spec_now_valid;
  dequeue_by_link := old_sched.current_waiting & old_sched.link_wait_valid & old_sched.link_wait_dequeue
                     & old_sched.link_data_valid & old_sched.link_wait_cell = old_sched.dequeue_cell;

  -- Enqueue targets and the blocks on them
  enqueue_to_current := ENQUEUE_FORWARDING & old_sched.enqueue_held & old_sched.current.valid
                        & old_sched.enqueue_onu = old_sched.current.onu;
  enqueue_to_next := ENQUEUE_FORWARDING & old_sched.enqueue_held & old_sched.next.valid
                     & old_sched.enqueue_onu = old_sched.next.onu;
  turn_busy := old_engine.commit_valid | dequeue_by_spec | dequeue_by_link
               | (!old_sched.current.valid & (old_sched.next.valid | old_sched.prefetch_busy));
  enqueue_blocked := (old_sched.prefetch_busy & old_sched.enqueue_onu = old_sched.prefetch_onu)
                     | (old_sched.writeback_valid & old_sched.enqueue_onu = old_sched.writeback_onu)
                     | (old_sched.update_state != UPDATE_IDLE & !enqueue_to_current & !enqueue_to_next)
                     | old_sched.update_state = UPDATE_WRITE
                     | (prefetch_wanted & old_sched.enqueue_onu = prefetch_target)
                     | turn_busy
                     | old_sched.link_write_pending;

  -- Serve the queue table port in its order
  table_write_update := old_sched.update_state = UPDATE_WRITE & !old_sched.writeback_valid
                        & !old_sched.link_write_pending;
  prefetch_start := prefetch_wanted & !old_sched.writeback_valid & !table_write_update;
  table_read_update := old_sched.update_state = UPDATE_READ & !old_sched.writeback_valid & !prefetch_start;
  if old_sched.writeback_valid then
    if old_sched.writeback_empty then
      undefine new_sched.table[old_sched.writeback_onu];
    else
      new_sched.table[old_sched.writeback_onu] := old_sched.writeback_entry;
    end;
  elsif table_write_update then
    if old_sched.active[old_sched.update_onu] then
      new_sched.table[old_sched.update_onu].head := old_sched.update_entry.head;
      new_sched.table[old_sched.update_onu].tail := old_sched.update_last;
      new_sched.table[old_sched.update_onu].deficit := old_sched.update_entry.deficit;
    else
      new_sched.table[old_sched.update_onu].head := old_sched.update_first;
      new_sched.table[old_sched.update_onu].tail := old_sched.update_last;
      new_sched.table[old_sched.update_onu].deficit := 0;
    end;
  elsif table_read_update then
    new_sched.table_data := old_sched.table[old_sched.update_onu];
  elsif prefetch_start then
    assert old_sched.active[prefetch_target] "data: prefetch of an ONU with no frames";
    new_sched.table_data := old_sched.table[prefetch_target];
  end;

  -- Land a prefetched entry
  if old_sched.prefetch_busy then
    frame := check.commit_frame[old_sched.prefetch_onu];
    assert old_sched.table_data.head = first_cell(old_sched.prefetch_onu, frame)
      "data: queue table entry read back with the wrong head";
    frame := check.applied[old_sched.prefetch_onu] - 1;
    assert old_sched.table_data.tail
           = last_cell_of(old_sched.prefetch_onu, frame, check.shape[old_sched.prefetch_onu][frame])
      "data: queue table entry read back with the wrong tail";
    new_sched.next.valid := true;
    new_sched.next.onu := old_sched.prefetch_onu;
    new_sched.next.head := old_sched.table_data.head;
    new_sched.next.tail := old_sched.table_data.tail;
    new_sched.next.deficit := old_sched.table_data.deficit + QUANTUM;
  end;

  -- Take a speculative link that still matches the head
  new_sched.spec_valid := spec_now_valid;
  new_sched.spec_cell := spec_now_cell;

  -- Apply an enqueue to a held entry or start a table update
  enqueue_done := false;
  update_start := false;
  link_write_start := false;
  undefine link_write_cell;
  undefine link_write_value;
  spec_early := false;
  if old_sched.enqueue_held & !enqueue_blocked then
    enqueue_done := true;
    if enqueue_to_current | enqueue_to_next then
      check.applied[old_sched.enqueue_onu] := check.applied[old_sched.enqueue_onu] + 1;
    end;
    if enqueue_to_current then
      link_write_start := true;
      link_write_cell := old_sched.current.tail;
      link_write_value := old_sched.enqueue_first;
      new_sched.current.tail := old_sched.enqueue_last;
      if old_sched.current.tail = old_sched.current.head then
        new_sched.spec_valid := true;
        new_sched.spec_forwarded := true;
        new_sched.spec_cell := old_sched.enqueue_first;
      end;
    elsif enqueue_to_next then
      link_write_start := true;
      link_write_cell := old_sched.next.tail;
      link_write_value := old_sched.enqueue_first;
      new_sched.next.tail := old_sched.enqueue_last;
    else
      update_start := true;
      new_sched.update_state := UPDATE_READ;
    end;
  end;

  -- Step a table update
  switch old_sched.update_state
  case UPDATE_READ:
    if table_read_update then
      new_sched.update_state := UPDATE_DATA;
    end;
  case UPDATE_DATA:
    new_sched.update_entry := old_sched.table_data;
    new_sched.update_state := UPDATE_WRITE;
  case UPDATE_WRITE:
    if table_write_update then
      if old_sched.active[old_sched.update_onu] then
        link_write_start := true;
        link_write_cell := old_sched.update_entry.tail;
        link_write_value := old_sched.update_first;
      end;
      new_sched.active[old_sched.update_onu] := true;
      new_sched.update_state := UPDATE_IDLE;
      check.applied[old_sched.update_onu] := check.applied[old_sched.update_onu] + 1;
    end;
  else
  end;

  -- Check each link write against the previous frame's last cell
  if link_write_start then
    frame := frame_of(link_write_value);
    assert frame > 0 "data: link write for the first frame of an ONU";
    assert link_write_cell
           = last_cell_of(onu_of(link_write_value), frame - 1, check.shape[onu_of(link_write_value)][frame - 1])
      "data: link written behind the wrong cell";
  end;

  -- Resolve the head after a commit
  head_known := false;
  head_empty := false;
  head_cell := old_sched.current.head;
  turn_check := false;
  writeback_start := false;
  writeback_empty := false;
  undefine writeback_entry;
  dequeue_wanted_next := old_sched.dequeue_wanted;
  remaining := old_sched.current.deficit;
  if old_engine.commit_valid then
    remaining := old_sched.current.deficit - old_engine.commit_payload;
    assert old_sched.current.valid & old_sched.current.onu = old_engine.commit_onu
           & old_sched.current.head = old_engine.commit_head
      "data: commit charged to another ONU or frame";
    new_sched.current.deficit := remaining;
    if !old_engine.commit_final then
      head_known := true;
    elsif old_engine.commit_last_cell = old_sched.current.tail then
      head_known := true;
      head_empty := true;
    elsif old_engine.commit_last_cell = old_sched.current.head & spec_now_valid then
      head_known := true;
      head_cell := spec_now_cell;
    else
      dequeue_wanted_next := true;
      new_sched.current_waiting := true;
    end;
    turn_check := head_known;
  elsif dequeue_by_spec then
    head_known := true;
    head_cell := spec_now_cell;
    remaining := old_sched.current.deficit;
    new_sched.current_waiting := false;
    dequeue_wanted_next := false;
    turn_check := true;
  elsif dequeue_by_link then
    head_known := true;
    head_cell := old_sched.link_data;
    remaining := old_sched.current.deficit;
    new_sched.current_waiting := false;
    turn_check := true;
  end;
  if head_known & !head_empty then
    assert head_cell != NO_CELL "data: next head read from a link that was never written";
  end;

  -- Continue the turn or close it
  if turn_check then
    if !head_empty & remaining > 0 then
      new_sched.current.deficit := remaining;
      if head_cell != old_sched.current.head then
        new_sched.current.head := head_cell;
        new_sched.spec_valid := false;
        new_sched.spec_forwarded := false;
        new_sched.spec_wanted := true;
      end;
    else
      writeback_start := true;
      if head_empty then
        writeback_empty := true;
        new_sched.active[old_sched.current.onu] := false;
      else
        writeback_entry.head := head_cell;
        writeback_entry.tail := new_sched.current.tail;
        writeback_entry.deficit := remaining;
      end;
      new_sched.current.valid := false;
      new_sched.current.head := head_cell;
      new_sched.current.deficit := remaining;
      new_sched.spec_valid := false;
      new_sched.spec_forwarded := false;
      new_sched.spec_wanted := false;

      -- Start a new visit at once when no other ONU is active
      if !head_empty & !old_sched.next.valid & finder_none then
        writeback_start := false;
        new_sched.current.valid := true;
        refill := remaining + QUANTUM;
        new_sched.current.deficit := refill;
        if head_cell != old_sched.current.head then
          new_sched.spec_wanted := true;
        else
          new_sched.spec_valid := old_sched.spec_valid;
          new_sched.spec_forwarded := old_sched.spec_forwarded;
          new_sched.spec_wanted := old_sched.spec_wanted;
        end;
      end;
    end;
  end;

  -- Load the next ONU into the current slot
  if !new_sched.current.valid & new_sched.next.valid & !new_sched.current_waiting then
    new_sched.current := new_sched.next;
    new_sched.spec_valid := false;
    new_sched.spec_forwarded := false;
    new_sched.spec_wanted := true;
    undefine new_sched.next;
    new_sched.next.valid := false;
  end;

  -- Read the next head's link in the cycle that names it
  scheduler_link_request := old_sched.link_request_valid & !old_sched.link_write_pending;
  spec_by_link := !old_engine.commit_valid & !dequeue_by_spec & dequeue_by_link;
  spec_early := (old_engine.commit_valid & old_engine.commit_final
                 & old_engine.commit_last_cell = old_sched.current.head
                 & old_engine.commit_last_cell != old_sched.current.tail & spec_now_valid)
                | (!old_engine.commit_valid & dequeue_by_spec)
                | spec_by_link;

  -- Engine requests

  -- Builders that hold the offer and the next ONU
  for i: builder_t do
    b := old_engine.builder[i];
    has_offer[i] := b.valid & b.onu = old_sched.offer_onu & b.head = old_sched.offer_head;
    has_next[i] := old_sched.next.valid & b.valid & b.onu = old_sched.next.onu & b.head = old_sched.next.head
                   & (STAGE_HOLDS_NEXT | i = 0);
  end;
  offer_held := has_offer[0] | has_offer[1];
  next_held := has_next[0] | has_next[1];

  -- Choose a target to gather while no commit is in flight
  -- While the stage holds the offered ONU's last fragment of a frame, the follow builder gathers
  -- the next ONU.
  gather_load := false;
  gather_offer := false;
  gather_ahead := false;
  stage_onu := old_sched.offer_onu;
  stage_head := old_sched.offer_head;
  b := old_engine.builder[1];
  if !old_engine.commit_valid then
    if old_sched.offer_valid & !offer_held then
      gather_load := true;
      gather_offer := true;
    elsif old_sched.next.valid & !next_held & old_sched.next.onu != old_sched.offer_onu then
      stage_onu := old_sched.next.onu;
      stage_head := old_sched.next.head;
      if !(old_sched.offer_valid & has_offer[1]) then
        gather_load := true;
      elsif b.fragment_valid then
        if fragment_final(b.position, b.shape) then
          gather_load := true;
          gather_ahead := true;
        end;
      end;
    end;
  end;

  -- Find the latest pending entry of the target
  stage_hit := false;
  undefine stage_entry;
  if PENDING_FORWARDING then
    for i: 0..PENDING - 1 do
      if i < old_engine.pending_count then
        if old_engine.pending[i].latest & old_engine.pending[i].onu = stage_onu then
          stage_hit := true;
          stage_entry := old_engine.pending[i];
        end;
      end;
    end;
  end;
  from_pending := stage_hit & stage_entry.position.suspended;
  if CONTEXT_LIVE_MAP then
    from_context := !stage_hit & old_engine.context_live[stage_onu];
  else
    from_context := !stage_hit;
  end;
  follow_gather := gather_ahead | (gather_offer & !old_engine.builder[0].valid & !from_pending & !from_context);
  stage_load := gather_load & !follow_gather;
  cover "follow builder gathers the next ONU ahead" gather_ahead;

  -- Context memory, with the parked state's write ahead of a read
  -- A stage read replaces a follow read that a write-back holds off, and the follow builder then
  -- drops its target.
  writeback := old_engine.park_valid;
  context_load := (stage_load | follow_gather) & from_context;
  context_read := old_engine.context_wanted & !writeback;
  for i: builder_t do
    context_arrives[i] := old_engine.context_busy & old_engine.context_return_owner = i
                          & old_engine.context_epoch = old_engine.builder[i].epoch;
  end;
  follow_context_lost := stage_load & from_context & old_engine.context_wanted & !context_read
                         & old_engine.context_owner = 0;
  cover "follow builder resumes from the context memory" !COVER_CONTEXT_READ | context_arrives[0];

  -- Stop on a stage load in the cycle of its context return
  -- The returned contents are written after the load, so the stage would take its previous target's position.
  assert !(stage_load & context_arrives[1]) "data: stage load in the cycle of a context return";

  -- Reads that return in this cycle
  for i: builder_t do
    info_here[i] := old_engine.info_second.valid & old_engine.info_second.owner = i
                    & old_engine.info_second.epoch = old_engine.builder[i].epoch;
  end;
  link_here[0] := old_engine.link_second.valid & old_engine.link_second.owner = LINK_FOLLOW
                  & old_engine.link_second.epoch = old_engine.builder[0].epoch;
  link_here[1] := old_engine.link_second.valid & old_engine.link_second.owner = LINK_STAGE
                  & old_engine.link_second.epoch = old_engine.builder[1].epoch;

  -- Offer the scheduler's returning head link to a fresh builder of that head
  head_link_valid := old_sched.link_wait_valid & !old_sched.link_wait_dequeue & old_sched.link_data_valid;
  if head_link_valid then
    head_link_cell := old_sched.link_wait_cell;
    head_link_value := old_sched.link_data;
  else
    undefine head_link_cell;
    undefine head_link_value;
  end;

  -- Offer it a cycle late in the fault run
  -- The data then comes from the link RAM's output register, which a read returning in that cycle
  -- has already overwritten.
  if !HEAD_LINK_ON_RETURN then
    head_link_valid := old_engine.head_link_late_valid;
    if head_link_valid then
      head_link_cell := old_engine.head_link_late_cell;
      if old_engine.link_second.valid then
        head_link_value := old_engine.link_second.value;
      elsif old_sched.link_data_valid then
        head_link_value := old_sched.link_data;
      else
        head_link_value := old_engine.head_link_late_value;
      end;
    end;
  end;

  for i: builder_t do
    head_link_here[i] := false;
    if head_link_valid & old_engine.builder[i].valid then
      if old_engine.builder[i].fresh & !old_engine.builder[i].after_valid then
        head_link_here[i] := (old_engine.builder[i].position.cell = head_link_cell) | !HEAD_LINK_CELL_COMPARE;
      end;
    end;
  end;
  if old_engine.info_second.valid then
    info_shape := check.shape[onu_of(old_engine.info_second.cell)][frame_of(old_engine.info_second.cell)];
  else
    info_shape := THREE_FRAGMENTS;
  end;

  -- Work out each builder's fragment and whether it is ready
  for i: builder_t do
    b := old_engine.builder[i];
    ready_now[i] := false;
    link_wanted[i] := false;
    link_target[i] := NO_CELL;
    if link_here[i] then
      after_now[i] := old_engine.link_second.value;
    elsif head_link_here[i] then
      after_now[i] := head_link_value;
    elsif b.after_valid then
      after_now[i] := b.after;
    else
      undefine after_now[i];
    end;
    if b.fragment_valid then
      shape_now[i] := b.shape;
    else
      shape_now[i] := info_shape;
    end;
    if b.valid & b.fragment_valid then
      ready_now[i] := !fragment_link_needed(b.position, b.shape)
                      | ((b.after_valid | link_here[i])
                        & b.after_target = fragment_last_cell(b.position, b.shape))
                      | head_link_here[i];
      link_target[i] := fragment_last_cell(b.position, b.shape);
      link_wanted[i] := fragment_link_needed(b.position, b.shape) & !b.link_busy
                        & !(b.after_valid & b.after_target = link_target[i]);
    elsif b.valid & b.position_valid then
      if info_here[i] & b.fresh then
        ready_now[i] := info_shape = ONE_FRAGMENT
                        | ((b.after_valid | link_here[i]) & b.after_target = b.position.cell)
                        | head_link_here[i];
      end;
      link_target[i] := early_link_target(b);
      link_wanted[i] := !b.link_busy & !b.after_valid;
    end;
    info_wanted[i] := b.valid & !b.info_valid & !b.info_busy;
  end;

  -- Reach the head link's take, and a head frame that it makes ready as its length arrives
  -- The four-ONU configuration never reaches the second, so it is not required there.
  cover "builder takes the scheduler's head link" head_link_here[0] | head_link_here[1];
  cover "head frame of two cells ready on the scheduler's head link"
    ONU_COUNT > 2
    | exists i: builder_t do
        head_link_here[i] & info_here[i] & ready_now[i] & info_shape = THREE_FRAGMENTS
      end;

  -- Push a ready fragment of the offered ONU
  push_builder := (ready_now[0] & has_offer[0]) ? 0 : 1;
  push := old_sched.offer_valid & old_engine.candidate_count != CANDIDATES
          & old_engine.pending_count != PENDING & !old_engine.commit_valid
          & ready_now[push_builder] & has_offer[push_builder];
  stage_drop := STAGE_DROP & push
                & (push_builder = 1 | old_engine.builder[1].onu = old_engine.builder[push_builder].onu);

  -- Ask for a link, follow builder first
  if link_wanted[0] then
    engine_link_owner := LINK_FOLLOW;
    engine_link_cell := link_target[0];
  elsif link_wanted[1] then
    engine_link_owner := LINK_STAGE;
    engine_link_cell := link_target[1];
  else
    engine_link_owner := LINK_NONE;
    engine_link_cell := NO_CELL;
  end;
  engine_link_valid := engine_link_owner != LINK_NONE;

  -- Grant the link RAM, writes first
  engine_link_grant := false;
  scheduler_link_grant := false;
  if link_free then
    if old_sched.link_write_pending then
      link[old_sched.link_write_cell] := old_sched.link_write_next;
    elsif engine_link_valid & scheduler_link_request then
      if link_turn_scheduler then
        scheduler_link_grant := true;
      else
        engine_link_grant := true;
      end;
    else
      engine_link_grant := engine_link_valid;
      scheduler_link_grant := scheduler_link_request;
    end;
  end;
  if engine_link_grant then
    link_turn_scheduler := true;
  elsif scheduler_link_grant then
    link_turn_scheduler := false;
  end;

  -- Information port, asked in the cycle a builder takes a target
  info_loading := follow_gather | stage_load;
  if info_loading then
    info_owner := stage_load ? 1 : 0;
    info_cell := stage_head;
  else
    info_owner := info_wanted[0] ? 0 : 1;
    info_cell := old_engine.builder[info_owner].head;
  end;
  info_valid := info_loading | info_wanted[0] | info_wanted[1];

  -- Scheduler link port

  -- Start the dequeue read, the head's link read, or the early read of the next head
  -- A read may start in the cycle in which the previous one returns.
  dequeue_now := old_engine.commit_valid & old_engine.commit_final
                 & old_engine.commit_last_cell != old_sched.current.tail
                 & !(old_engine.commit_last_cell = old_sched.current.head & spec_now_valid);
  link_port_free := (!old_sched.link_wait_valid | old_sched.link_data_valid) & !scheduler_link_grant;
  link_read_start := false;
  link_read_dequeue := false;
  link_read_early := false;
  link_read_target := old_sched.current.head;
  if dequeue_now & link_port_free then
    link_read_start := true;
    link_read_dequeue := true;
    link_read_target := old_engine.commit_last_cell;
  elsif old_sched.dequeue_wanted & !(dequeue_by_spec & DEQUEUE_SPEC_GUARD) & link_port_free
        & !(old_sched.link_request_valid & old_sched.link_request_dequeue) then
    link_read_start := true;
    link_read_dequeue := true;
    link_read_target := old_sched.dequeue_cell;
  elsif old_sched.spec_wanted & old_sched.current.valid & link_port_free & !old_sched.link_request_valid then
    link_read_start := true;
  elsif spec_early & link_port_free & !old_sched.link_request_valid then
    link_read_start := true;
    link_read_early := true;
    link_read_target := spec_by_link ? old_sched.link_data : spec_now_cell;
  end;

  -- Check that a dequeue resolved by the early read starts no read
  assert !(dequeue_by_spec & link_read_start & link_read_dequeue) "order: dequeue read of a cell whose link the early read returned";
  cover "head's link read after a dequeue resolved by the early read" !SHORT_FRAMES | (link_read_early & !old_engine.commit_valid & dequeue_by_spec);

  -- Reach each early read, and a read that starts as the previous one returns
  cover "head's link read named by a commit" !SHORT_FRAMES | (link_read_early & old_engine.commit_valid);
  cover "head's link read named by a returning dequeue link" FRAME_COUNT = 1 | (link_read_early & spec_by_link);
  cover "link read starts as the previous one returns" link_read_start & old_sched.link_wait_valid;

  new_sched.dequeue_wanted := dequeue_wanted_next & !(link_read_start & link_read_dequeue);
  if old_engine.commit_valid then
    new_sched.dequeue_cell := old_engine.commit_last_cell;
  end;
  new_sched.spec_wanted := new_sched.spec_wanted
                           & !(link_read_start & !link_read_dequeue & link_read_target = new_sched.current.head);

  if link_read_start then
    new_sched.link_request_valid := true;
    new_sched.link_request_cell := link_read_target;
    new_sched.link_request_dequeue := link_read_dequeue;
  elsif scheduler_link_grant | (dequeue_by_spec & old_sched.link_request_dequeue) then
    new_sched.link_request_valid := false;
  end;
  if scheduler_link_grant then
    new_sched.link_wait_valid := true;
    new_sched.link_wait_cell := old_sched.link_request_cell;
    new_sched.link_wait_dequeue := old_sched.link_request_dequeue;
  elsif old_sched.link_data_valid then
    new_sched.link_wait_valid := false;
  end;
  new_sched.link_first := scheduler_link_grant;
  if scheduler_link_grant then
    new_sched.link_first_value := old_link[old_sched.link_request_cell];
  else
    undefine new_sched.link_first_value;
  end;
  new_sched.link_data_valid := old_sched.link_first;
  if old_sched.link_first then
    new_sched.link_data := old_sched.link_first_value;
  else
    undefine new_sched.link_data;
  end;

  -- Link write port
  if link_write_start then
    new_sched.link_write_pending := true;
    new_sched.link_write_cell := link_write_cell;
    new_sched.link_write_next := link_write_value;
  elsif link_free & old_sched.link_write_pending then
    new_sched.link_write_pending := false;
  end;

  -- Write-back, prefetch and update registers
  new_sched.prefetch_busy := prefetch_start;
  if prefetch_start then
    new_sched.prefetch_onu := prefetch_target;
  end;
  new_sched.writeback_valid := writeback_start;
  if writeback_start then
    new_sched.writeback_onu := old_sched.current.onu;
    new_sched.writeback_empty := writeback_empty;
    new_sched.writeback_entry := writeback_entry;
  end;
  new_sched.emptied_recent[0] := writeback_start & writeback_empty;
  new_sched.emptied_recent[1] := old_sched.emptied_recent[0];
  new_sched.emptied_recent[2] := old_sched.emptied_recent[1];
  if update_start then
    new_sched.update_onu := old_sched.enqueue_onu;
    new_sched.update_first := old_sched.enqueue_first;
    new_sched.update_last := old_sched.enqueue_last;
  end;

  -- Finder pipeline over the active map
  new_sched.finder_first.valid := true;
  new_sched.finder_first.start := search_start;
  new_sched.finder_first.above := false;
  new_sched.finder_first.found := false;
  new_sched.finder_first.onu := 0;
  for onu: onu_t do
    if onu != search_start & old_sched.active[onu] then
      new_sched.finder_first.found := true;
      if onu > search_start then
        new_sched.finder_first.above := true;
      end;
    end;
  end;

  -- Take the ONUs inside the group from the active map one cycle later
  new_sched.finder_second := old_sched.finder_first;
  found := false;
  for onu: onu_t do
    if !found & old_sched.active[onu] & onu != old_sched.finder_first.start
       & (old_sched.finder_first.above ? onu > old_sched.finder_first.start
                                       : onu < old_sched.finder_first.start) then
      found := true;
      new_sched.finder_second.onu := onu;
    end;
  end;
  new_sched.finder_second.found := old_sched.finder_first.found & found;
  new_sched.finder_result := old_sched.finder_second;

  -- Enqueue holding register
  new_sched.enqueue_held := old_sched.enqueue_held & !enqueue_done;
  if arrival < ONU_COUNT then
    frame := check.arrived[arrival];
    check.shape[arrival][frame] := short ? ONE_FRAGMENT : THREE_FRAGMENTS;
    if short then
      link[first_cell(arrival, frame)] := NO_CELL;
    end;
    check.arrived[arrival] := frame + 1;
    new_sched.enqueue_held := true;
    new_sched.enqueue_onu := arrival;
    new_sched.enqueue_first := first_cell(arrival, frame);
    new_sched.enqueue_last := last_cell_of(arrival, frame, check.shape[arrival][frame]);
  end;

  -- Offer the current ONU
  new_sched.offer_valid := new_sched.current.valid & !new_sched.current_waiting;
  new_sched.offer_onu := new_sched.current.onu;
  new_sched.offer_head := new_sched.current.head;

  -- Engine state

  -- Track the reads in flight and take the data of this epoch
  for i: builder_t do
    if info_valid & link_free & info_owner = i then
      new_engine.builder[i].info_busy := true;
    elsif old_engine.info_second.valid & old_engine.info_second.owner = i
          & (STALE_RETURN_CLEARS_BUSY | info_here[i]) then
      new_engine.builder[i].info_busy := false;
    end;
    if engine_link_grant
       & ((i = 0 & engine_link_owner = LINK_FOLLOW) | (i = 1 & engine_link_owner = LINK_STAGE)) then
      new_engine.builder[i].link_busy := true;
      new_engine.builder[i].after_target := engine_link_cell;
    elsif old_engine.link_second.valid
          & ((i = 0 & old_engine.link_second.owner = LINK_FOLLOW)
             | (i = 1 & old_engine.link_second.owner = LINK_STAGE))
          & (STALE_RETURN_CLEARS_BUSY | link_here[i]) then
      new_engine.builder[i].link_busy := false;
    end;
    if info_here[i] then
      new_engine.builder[i].info_valid := true;
    end;
    if link_here[i] then
      new_engine.builder[i].after_valid := true;
      new_engine.builder[i].after := old_engine.link_second.value;
    end;
    if head_link_here[i] then
      new_engine.builder[i].after_valid := true;
      new_engine.builder[i].after_target := head_link_cell;
      new_engine.builder[i].after := head_link_value;
    end;
    b := old_engine.builder[i];
    if b.position_valid & b.info_valid & !b.fragment_valid then
      new_engine.builder[i].fragment_valid := true;
    end;
  end;

  -- Load a builder from the context entry
  for i: builder_t do
    if context_arrives[i] then
      new_engine.builder[i].position_valid := true;
    end;
  end;

  -- Start the stage on its target, or drop it when its ONU moves on
  if stage_load then
    new_engine.builder[1].valid := true;
    new_engine.builder[1].epoch := !old_engine.builder[1].epoch;
    new_engine.builder[1].position_valid := !from_context;
    new_engine.builder[1].fresh := !from_pending & !from_context;
    new_engine.builder[1].parked := false;
    new_engine.builder[1].info_valid := false;
    new_engine.builder[1].after_valid := false;
    new_engine.builder[1].fragment_valid := false;
    new_engine.builder[1].onu := stage_onu;
    new_engine.builder[1].head := stage_head;
    new_engine.builder[1].stored := false;
    if from_pending then
      new_engine.builder[1].position := stage_entry.position;
    else
      new_engine.builder[1].position.suspended := true;
      new_engine.builder[1].position.step := 0;
      new_engine.builder[1].position.cell := stage_head;
      new_engine.builder[1].position.next := stage_head;
      new_engine.builder[1].position.held := false;
    end;
  elsif stage_drop then
    new_engine.builder[1].valid := false;
    new_engine.builder[1].epoch := !old_engine.builder[1].epoch;
  end;

  -- Let the returned context entry override the loaded position
  -- The RTL writes the builder contents after a load in the same cycle, while the load's flags win.
  if context_arrives[1] then
    new_engine.builder[1].position := old_engine.context_data.position;
    new_engine.builder[1].stored := true;
    new_engine.builder[1].residual := old_engine.context_data.residual;
  end;

  -- Commit the pushed fragment and follow it with its successor
  new_engine.commit_valid := push;
  push_final := false;
  if push then
    pusher := old_engine.builder[push_builder];
    push_shape := shape_now[push_builder];
    check_commit(pusher, push_shape);
    push_final := fragment_final(pusher.position, push_shape);
    frame := frame_of(pusher.head);

    push_position.suspended := !push_final;
    push_position.step := pusher.position.step + 1;
    push_position.cell := fragment_last_cell(pusher.position, push_shape);
    if fragment_link_needed(pusher.position, push_shape) then
      push_position.next := after_now[push_builder];
    else
      push_position.next := pusher.position.next;
    end;
    push_position.held := fragment_held_after(pusher.position, push_shape);

    new_engine.commit_payload := fragment_payload(pusher.position, push_shape);
    new_engine.commit_final := push_final;
    new_engine.commit_last_cell := fragment_last_cell(pusher.position, push_shape);
    new_engine.commit_onu := pusher.onu;
    new_engine.commit_head := pusher.head;

    -- Candidate for the choice
    candidate.express := false;
    candidate.tag.onu := pusher.onu;
    candidate.tag.frame := frame;
    candidate.tag.step := pusher.position.step;
    candidate.words := fragment_words(pusher.position, push_shape);
    candidate.final := push_final;
    candidate.held := pusher.position.held;
    candidate.reread := builder_reread(pusher);
    candidate.parked := pusher.parked;
    candidate.stored := pusher.stored;
    if pusher.stored then
      candidate.residual := pusher.residual;
    else
      undefine candidate.residual;
    end;

    -- Pending entry with the position after the fragment
    entry.onu := pusher.onu;
    entry.latest := true;
    entry.position := push_position;
    entry.tag.onu := pusher.onu;
    entry.tag.frame := frame;
    entry.tag.step := pusher.position.step + 1;
    if push_final then
      undefine entry.position.step;
      undefine entry.position.cell;
      undefine entry.position.next;
      undefine entry.position.held;
    end;

    -- Follow the fragment with its successor, or keep a target that the follow builder gathered
    -- through the stage's push of a frame's last fragment
    -- An invalid follow builder takes the pushed fragment's contents, which no check reads, so
    -- that its stale contents do not add states.
    if !push_final | push_builder = 0 | old_engine.builder[0].parked then
      new_engine.builder[0].valid := !push_final;
      new_engine.builder[0].epoch := !old_engine.builder[0].epoch;
      new_engine.builder[0].position_valid := true;
      new_engine.builder[0].fresh := false;
      new_engine.builder[0].parked := true;
      new_engine.builder[0].info_valid := true;
      new_engine.builder[0].after_valid := false;
      new_engine.builder[0].fragment_valid := false;
      new_engine.builder[0].onu := pusher.onu;
      new_engine.builder[0].head := pusher.head;
      new_engine.builder[0].stored := false;
      new_engine.builder[0].position := entry.position;
      new_engine.builder[0].shape := push_shape;
    end;
  elsif follow_context_lost then
    new_engine.builder[0].valid := false;
    new_engine.builder[0].epoch := !old_engine.builder[0].epoch;
  end;

  -- Gather a target into the follow builder
  if follow_gather then
    new_engine.builder[0].valid := true;
    new_engine.builder[0].epoch := !old_engine.builder[0].epoch;
    new_engine.builder[0].position_valid := !from_context;
    new_engine.builder[0].fresh := !from_pending & !from_context;
    new_engine.builder[0].parked := false;
    new_engine.builder[0].info_valid := false;
    new_engine.builder[0].after_valid := false;
    new_engine.builder[0].fragment_valid := false;
    new_engine.builder[0].onu := stage_onu;
    new_engine.builder[0].head := stage_head;
    new_engine.builder[0].stored := false;
    if from_pending then
      new_engine.builder[0].position := stage_entry.position;
    else
      new_engine.builder[0].position.suspended := true;
      new_engine.builder[0].position.step := 0;
      new_engine.builder[0].position.cell := stage_head;
      new_engine.builder[0].position.next := stage_head;
      new_engine.builder[0].position.held := false;
    end;
  end;

  -- Let a load of the follow builder win over its context return in the same cycle
  builder_load[0] := (push & !push_final) | follow_gather;
  builder_load[1] := stage_load;
  if context_arrives[0] & !builder_load[0] then
    new_engine.builder[0].position := old_engine.context_data.position;
    new_engine.builder[0].stored := true;
    new_engine.builder[0].residual := old_engine.context_data.residual;
  end;

  -- Let the returned frame length override the loaded one
  for i: builder_t do
    if info_here[i] then
      new_engine.builder[i].shape := info_shape;
    end;
  end;

  -- Choice, records and aligner

  -- Choose when the window is open and the read stream is free
  window_open := old_engine.owed <= WINDOW_WORDS
                 & (old_engine.chosen_valid ? 1 : 0) + old_engine.record_count <= 3;
  choice_ready := old_sched.express_pending | old_engine.candidate_count != 0;
  choice_go := select_free & window_open & !old_engine.choice_block & choice_ready;
  new_engine.choice_block := choice_go & old_sched.express_pending;
  new_engine.express_take := choice_go & old_sched.express_pending;
  new_engine.chosen_valid := choice_go;
  undefine new_engine.chosen;
  if choice_go then
    if old_sched.express_pending then
      new_engine.chosen.express := true;
      new_engine.chosen.words := EXPRESS_WORDS;
      new_engine.chosen.final := true;
    else
      new_engine.chosen := old_engine.candidates[0];
    end;
  end;

  -- Candidate queue
  if choice_go & !old_sched.express_pending then
    for i: 0..CANDIDATES - 2 do
      new_engine.candidates[i] := old_engine.candidates[i + 1];
    end;
    undefine new_engine.candidates[CANDIDATES - 1];
    new_engine.candidate_count := old_engine.candidate_count - 1;
  end;
  if push then
    new_engine.candidates[new_engine.candidate_count] := candidate;
    new_engine.candidate_count := new_engine.candidate_count + 1;
  end;

  -- Send one word of the oldest record
  emit := ready & old_engine.record_count > 0;
  record_done := false;
  new_engine.park_valid := false;
  if emit then
    head_record := old_engine.records[0];
    if old_engine.word_index = 0 & !head_record.express then
      check_emit(head_record, old_engine.park_tag, old_engine.park_seen);
    end;
    if old_engine.word_index + 1 = head_record.words then
      record_done := true;
      new_engine.word_index := 0;
      if head_record.express then
        check.express_sent := check.express_sent + 1;
      else
        new_engine.park_valid := true;
        new_engine.park_seen := true;
        new_engine.park_tag := head_record.tag;
        new_engine.park_tag.step := head_record.tag.step + 1;
        if head_record.final then
          check.emit_frame[head_record.tag.onu] := head_record.tag.frame + 1;
          check.emit_step[head_record.tag.onu] := 0;
        else
          check.emit_step[head_record.tag.onu] := head_record.tag.step + 1;
        end;
      end;
    else
      new_engine.word_index := old_engine.word_index + 1;
    end;
  end;

  -- Record queue
  if record_done then
    for i: 0..RECORDS - 2 do
      new_engine.records[i] := old_engine.records[i + 1];
    end;
    undefine new_engine.records[RECORDS - 1];
    new_engine.record_count := old_engine.record_count - 1;
  end;
  if old_engine.chosen_valid then
    assert new_engine.record_count < RECORDS "ownership: record queue overflow";
    new_engine.records[new_engine.record_count] := old_engine.chosen;
    new_engine.record_count := new_engine.record_count + 1;
  end;

  -- Count the words owed to the egress
  owed_kept := old_engine.owed - (emit ? 1 : 0);
  if choice_go then
    new_engine.owed := owed_kept + new_engine.chosen.words;
  else
    new_engine.owed := owed_kept;
  end;

  -- Write the parked state of the oldest pending entry
  if writeback then
    assert old_engine.pending_count > 0 "ownership: parked state with no pending entry";
    assert old_engine.pending[0].tag = old_engine.park_tag "data: parked state written for another fragment";
    new_engine.context[old_engine.pending[0].onu].position := old_engine.pending[0].position;
    new_engine.context[old_engine.pending[0].onu].residual := old_engine.park_tag;
    new_engine.context_live[old_engine.pending[0].onu] := old_engine.pending[0].position.suspended;
    for i: 0..PENDING - 2 do
      new_engine.pending[i] := old_engine.pending[i + 1];
    end;
    undefine new_engine.pending[PENDING - 1];
    new_engine.pending_count := old_engine.pending_count - 1;
  end;
  if push then
    for i: 0..PENDING - 1 do
      if i < new_engine.pending_count then
        if new_engine.pending[i].onu = entry.onu then
          new_engine.pending[i].latest := false;
        end;
      end;
    end;
    new_engine.pending[new_engine.pending_count] := entry;
    new_engine.pending_count := new_engine.pending_count + 1;
  end;

  -- Context read for the builder that takes the target, forgotten when that builder takes another
  if context_load then
    new_engine.context_wanted := true;
    new_engine.context_owner := stage_load ? 1 : 0;
    new_engine.context_onu := stage_onu;
  elsif context_read | builder_load[old_engine.context_owner] then
    new_engine.context_wanted := false;
  end;
  new_engine.context_busy := context_read;
  if context_read then
    new_engine.context_epoch := old_engine.builder[old_engine.context_owner].epoch;
    new_engine.context_return_owner := old_engine.context_owner;
    new_engine.context_data := old_engine.context[old_engine.context_onu];
  else
    undefine new_engine.context_data;
  end;

  -- Information and link reads in flight
  new_engine.info_first.valid := info_valid & link_free;
  new_engine.info_first.owner := info_owner;
  new_engine.info_first.cell := info_cell;
  if info_loading then
    new_engine.info_first.epoch := !old_engine.builder[info_owner].epoch;
  else
    new_engine.info_first.epoch := old_engine.builder[info_owner].epoch;
  end;
  if !new_engine.info_first.valid then
    undefine new_engine.info_first;
    new_engine.info_first.valid := false;
  end;
  new_engine.info_second := old_engine.info_first;

  new_engine.link_first.valid := engine_link_grant;
  if engine_link_grant then
    new_engine.link_first.owner := engine_link_owner;
    new_engine.link_first.epoch := engine_link_owner = LINK_FOLLOW ? old_engine.builder[0].epoch
                                                                   : old_engine.builder[1].epoch;
    new_engine.link_first.value := old_link[engine_link_cell];
  else
    undefine new_engine.link_first;
    new_engine.link_first.valid := false;
  end;
  new_engine.link_second := old_engine.link_first;

  -- Hold the head link for the fault run's late offer
  if !HEAD_LINK_ON_RETURN then
    new_engine.head_link_late_valid := old_sched.link_wait_valid & !old_sched.link_wait_dequeue
                                       & old_sched.link_data_valid;
    if new_engine.head_link_late_valid then
      new_engine.head_link_late_cell := old_sched.link_wait_cell;
      new_engine.head_link_late_value := old_sched.link_data;
    else
      undefine new_engine.head_link_late_cell;
      undefine new_engine.head_link_late_value;
    end;
  end;

  -- Deadlock bound

  -- Count cycles without a word while work is left and nothing outside holds the port
  if emit | !work_left() then
    check.idle_cycles := 0;
  elsif ready & select_free & link_free & check.idle_cycles <= IDLE_LIMIT then
    check.idle_cycles := check.idle_cycles + 1;
  end;

  sched := new_sched;
  engine := new_engine;
end;
end;

invariant "deadlock: no word for longer than the idle limit while work is left"
  check.idle_cycles <= IDLE_LIMIT;

invariant "ownership: two builders hold one frame"
  !(engine.builder[0].valid & engine.builder[1].valid
    & engine.builder[0].onu = engine.builder[1].onu & engine.builder[0].head = engine.builder[1].head);

invariant "ownership: two pending entries hold one position"
  forall i: 0..PENDING - 1 do
    forall j: 0..PENDING - 1 do
      (i < j & j < engine.pending_count) -> engine.pending[i].tag != engine.pending[j].tag
    end
  end;

-- Reach each forwarding path and wait
cover "stage resumes from a pending entry"
  engine.builder[1].valid & engine.builder[1].position_valid & !engine.builder[1].fresh
  & !engine.builder[1].stored & engine.builder[1].position.step > 0;

cover "stage resumes from the context memory"
  !COVER_CONTEXT_READ | (engine.builder[1].valid & engine.builder[1].stored);

cover "follow builder gathers a head frame"
  engine.builder[0].valid & engine.builder[0].fresh;

cover "both builders hold a fragment"
  engine.builder[0].valid & engine.builder[1].valid;

cover "five pending entries"
  engine.pending_count >= 5;

cover "express frame chosen with fragments waiting"
  engine.chosen_valid & engine.chosen.express & engine.candidate_count > 0;

cover "enqueue waits on a busy queue table"
  sched.enqueue_held & sched.update_state != UPDATE_IDLE;

cover "dequeue waits for its link"
  FRAME_COUNT = 1 | sched.current_waiting;

cover "next ONU prefetched while one is current"
  sched.current.valid & sched.next.valid;

cover "enqueue forwarded to a one-cell head"
  !SHORT_FRAMES | sched.spec_forwarded;
