-- Retry tracker pipeline, cycle by cycle

const
  SEQ_MOD: 8;
  HALF: 4;
  DUP_WINDOW: 2;
  TABLE_QUEUE: 4;
  BUSY_LIMIT: 2;
  READ_BOUND: 6;

type
  seq_t: 0..SEQ_MOD-1;
  queue_t: 0..TABLE_QUEUE;
  position_t: 0..2;
  source_t: 0..1;

  -- Record of one phase of four blocks: nothing decided, a start block, a
  -- frame end, an end then a start, a whole frame of four blocks, an end cut
  -- by a whole frame, a header error or stray block, an end then such a
  -- fault, a frame that starts and fails in the phase, and an end, a frame
  -- that starts and fails, then a start
  phase_t: enum { EMPTY, HEAD, TAIL, TAIL_HEAD, WHOLE, CUT_WHOLE, BAD, TAIL_BAD,
                  SHORT, TAIL_SHORT_HEAD };

  -- CRC and framing errors have the same effect on the tracker
  outcome_t: enum { GOOD, FAILED_END };

  -- Number of a start block: the target's stream, one frame lost, a replay
  -- from E, a copy one behind E, and both edges of the restart band
  choice_t: enum { NEXT, SKIP, REPLAY, BEHIND, RESTART_LOW, RESTART_HIGH };

  event_t: enum { QUIET, RESYNC, LIMIT, READ };

  status_t: enum { ACCEPTED, FAILED, OUT_OF_SEQUENCE, DUPLICATE };

  -- Frame whose start block has been judged and whose end has not. Stale
  -- marks a gap or resynchronize after its verdict.
  frame_t: record
    seq: seq_t;
    take: boolean;
    stale: boolean;
  end;

  -- Frame at capture, in frame order, its position relative to the bytes
  -- that its source has committed
  capture_frame_t: record
    source: source_t;
    room: boolean;
    position: position_t;
  end;

  -- Table record on its way to the queue. Room is capture's own answer for
  -- the frame, which the record's status must agree with.
  table_record_t: record
    valid: boolean;
    accept: boolean;
    room: boolean;
  end;

var
  -- A phase with two records was decided after the last phase without one
  paired: boolean;

  -- Target's next number, all numbers kept relative to E
  stream: seq_t;

  -- Tracker registers
  synchronized: boolean;
  known: boolean;
  outstanding: boolean;
  open_valid: boolean;
  open_frame: frame_t;

  -- Frame events to capture
  start_event: boolean;
  start_source: source_t;
  start_take: boolean;
  end_event: boolean;
  end_accept: boolean;
  carry: boolean;
  carry_accept: boolean;

  -- Capture
  capture_count: 0..2;
  capture_frames: array [0..1] of capture_frame_t;
  reserve: array [source_t] of position_t;
  start_room: boolean;
  answer_due: boolean;
  room_held: boolean;

  -- Table records of cycles 13 and 14, the queue and the port
  record_x1: table_record_t;
  record_y1: table_record_t;
  record_x2: table_record_t;
  record_y2: table_record_t;
  queue_count: queue_t;
  read_pending: boolean;
  read_wait: 0..READ_BOUND;

function in_dup(d: seq_t): boolean;
begin
  return d >= SEQ_MOD - DUP_WINDOW;
end;

function in_restart(d: seq_t): boolean;
begin
  return d >= HALF & d < SEQ_MOD - DUP_WINDOW;
end;

function has_end(p: phase_t): boolean;
begin
  return p = TAIL | p = TAIL_HEAD | p = CUT_WHOLE | p = TAIL_BAD | p = TAIL_SHORT_HEAD;
end;

function has_short(p: phase_t): boolean;
begin
  return p = SHORT | p = TAIL_SHORT_HEAD;
end;

function has_fault(p: phase_t): boolean;
begin
  return p = BAD | p = TAIL_BAD;
end;

function has_whole(p: phase_t): boolean;
begin
  return p = WHOLE | p = CUT_WHOLE;
end;

function has_start(p: phase_t): boolean;
begin
  return p = HEAD | p = TAIL_HEAD | p = TAIL_SHORT_HEAD | p = WHOLE | p = CUT_WHOLE;
end;

function records(p: phase_t): 0..2;
begin
  switch p
  case EMPTY, HEAD, BAD: return 0;
  case CUT_WHOLE, TAIL_SHORT_HEAD: return 2;
  else return 1;
  end;
end;

function chosen(c: choice_t): seq_t;
begin
  switch c
  case NEXT: return stream;
  case SKIP: return (stream + 1) % SEQ_MOD;
  case REPLAY: return 0;
  case BEHIND: return SEQ_MOD - 1;
  case RESTART_LOW: return HALF;
  case RESTART_HIGH: return SEQ_MOD - DUP_WINDOW - 1;
  end;
end;

function rel(s: seq_t; k: seq_t): seq_t;
begin
  return (s + SEQ_MOD - k) % SEQ_MOD;
end;

procedure request();
begin
  if synchronized then
    outstanding := true;
  end;
end;

-- Decide a frame by the outcome table, E moving to one past an accepted frame
procedure decide(d: seq_t; passed: boolean; take: boolean; stale: boolean;
                 var withdrawn: boolean; var accepted: boolean);
var accept: boolean;
var status: status_t;
begin
  accept := false;
  status := FAILED;

  if known & in_dup(d) then
    status := DUPLICATE;
  elsif synchronized & in_restart(d) then
    synchronized := false;
    outstanding := false;
    withdrawn := true;
    accept := passed;
  elsif synchronized & d != 0 then
    status := OUT_OF_SEQUENCE;
    request();
  else
    accept := passed;
    if !passed then
      request();
    end;
  end;

  -- Discard a frame that took no space, which only a gap or resynchronize
  -- during the frame can make acceptable
  if accept & !take then
    assert stale "frame without space acceptable without a gap";
    accept := false;
    status := OUT_OF_SEQUENCE;
  elsif accept then
    status := ACCEPTED;
  end;
  assert !accept | take "accepted frame took no space at its start block";
  assert !take | status = ACCEPTED | status = FAILED
    "frame that took space refused by its sequence band";

  if accept then
    synchronized := true;
    known := true;
    outstanding := false;
    withdrawn := true;
    stream := rel(stream, (d + 1) % SEQ_MOD);
  end;
  accepted := accept;
end;

-- Judge a start block from the registers as this cycle's decisions leave them
function verdict(s: seq_t): boolean;
begin
  if synchronized then
    return s = 0 | in_restart(s);
  end;
  return !(known & in_dup(s));
end;

-- Check a table record against capture's answer and queue it
procedure enqueue(r: table_record_t; answer: boolean; var count: 0..TABLE_QUEUE+1);
begin
  if r.valid then
    assert !r.accept | answer = r.room "table record disagrees with capture on room";
    assert count < TABLE_QUEUE "table record lost";
    count := count + 1;
  end;
end;

-- One core clock cycle, from the table port back to the tracker's decision.
-- Delineation and the CRC stages pass a phase's record on unread, so the
-- record is drawn when it reaches the tracker in cycle 12.
ruleset phase: phase_t; c: choice_t; source: source_t; outcome: outcome_t; event: event_t;
        fits: boolean do
  rule "cycle"
    -- choices only where this cycle uses them
    (c = NEXT | has_short(phase) | has_start(phase))
    & (source = 0 | has_start(phase))
    & (outcome = GOOD | (has_end(phase) & phase != CUT_WHOLE) | has_whole(phase))
    & (fits | (start_event & start_take))

    -- records that follow the open frame
    & (has_end(phase) -> open_valid)
    & ((phase != EMPTY & !has_end(phase)) -> !open_valid)

    -- stream limits for the table queue and a waiting read
    & (records(phase) = 2 -> !paired)
    & ((read_pending & read_wait >= BUSY_LIMIT) -> records(phase) = 0)

    -- events
    & (event = RESYNC -> synchronized)
    & (event = LIMIT -> outstanding)
    & (event = READ -> !read_pending)
    & (read_pending -> (c = NEXT & outcome = GOOD & event = QUIET & fits))
  ==>
  var s: seq_t;
  var take: boolean;
  var accepted: boolean;
  var withdrawn: boolean;
  var writing: boolean;
  var count: 0..TABLE_QUEUE+1;
  var head: capture_frame_t;
  begin
    -- Write the oldest queued record, else serve a waiting read
    writing := queue_count > 0;
    if event = READ then
      read_pending := true;
      read_wait := 0;
    end;
    if read_pending then
      if writing then
        assert read_wait < READ_BOUND "table read starved";
        read_wait := read_wait + 1;
      else
        read_pending := false;
        undefine read_wait;
      end;
    end;

    -- Queue the records with capture's answer, held for a frame that started
    -- in an earlier record and fresh for one that started in the same record
    count := queue_count;
    enqueue(record_x2, room_held, count);
    enqueue(record_y2, start_room, count);
    if writing then
      count := count - 1;
    end;
    queue_count := count;
    if answer_due then
      room_held := start_room;
    end;

    -- Move last cycle's records on, to take capture's answers
    record_x2 := record_x1;
    record_y2 := record_y1;

    -- End the older frame at capture first, so that a new frame of its
    -- source gets the positions that a rollback restores
    if end_event then
      assert capture_count > 0 "end event without a frame at capture";
      head := capture_frames[0];
      if record_x2.valid then
        record_x2.room := head.room;
      end;
      capture_frames[0] := capture_frames[1];
      undefine capture_frames[1];
      capture_count := capture_count - 1;
      if head.room & end_accept then
        assert head.position = 0 "committed frame does not follow its source's committed bytes";
        reserve[head.source] := reserve[head.source] - 1;
        if capture_count = 1 then
          if capture_frames[0].room & capture_frames[0].source = head.source then
            capture_frames[0].position := capture_frames[0].position - 1;
          end;
        end;
      elsif head.room then
        reserve[head.source] := head.position;
        if capture_count = 1 then
          assert !capture_frames[0].room | capture_frames[0].source != head.source
            "rollback leaves a later frame of its source holding space";
        end;
      end;
    end;

    -- Give a new frame its space
    answer_due := start_event;
    if start_event then
      start_room := start_take & fits;
      capture_frames[capture_count].source := start_source;
      capture_frames[capture_count].room := start_room;
      if start_room then
        capture_frames[capture_count].position := reserve[start_source];
        reserve[start_source] := reserve[start_source] + 1;
      end;
      capture_count := capture_count + 1;
      if record_y2.valid & record_y2.accept then
        record_y2.room := start_room;
      end;
    else
      start_room := false;
    end;

    -- Apply a resynchronize ahead of the record's decisions
    withdrawn := false;
    if event = RESYNC then
      synchronized := false;
      outstanding := false;
      withdrawn := true;
      if open_valid then
        open_frame.stale := true;
      end;
    end;

    -- Clear this cycle's events and records
    start_event := false;
    undefine start_source;
    undefine start_take;
    end_event := false;
    undefine end_accept;
    record_x1.valid := false;
    undefine record_x1.accept;
    undefine record_x1.room;
    record_y1.valid := false;
    undefine record_y1.accept;
    undefine record_y1.room;

    -- Pass on the end of a whole frame decided last cycle
    if carry then
      end_event := true;
      end_accept := carry_accept;
      carry := false;
      undefine carry_accept;
    end;

    -- Decide the frame open at the phase start
    if has_end(phase) then
      decide(open_frame.seq, phase != CUT_WHOLE & outcome = GOOD, open_frame.take, open_frame.stale,
             withdrawn, accepted);
      end_event := true;
      end_accept := accepted;
      record_x1.valid := true;
      record_x1.accept := accepted;
      open_valid := false;
      undefine open_frame;
    end;

    -- Decide a frame that starts and fails within the phase
    if has_short(phase) then
      s := chosen(c);
      stream := (s + 1) % SEQ_MOD;
      decide(s, false, false, false, withdrawn, accepted);
      record_y1.valid := true;
      record_y1.accept := false;
    end;

    -- Request E for a header error or a stray block
    if has_fault(phase) then
      request();
    end;

    -- Judge the start block after every decision before it
    if has_start(phase) then
      if has_short(phase) then
        s := stream;
      else
        s := chosen(c);
      end;
      stream := (s + 1) % SEQ_MOD;
      take := verdict(s);
      start_event := true;
      start_source := source;
      start_take := take;
      if has_whole(phase) then
        decide(s, outcome = GOOD, take, false, withdrawn, accepted);
        record_y1.valid := true;
        record_y1.accept := accepted;
        carry := true;
        carry_accept := accepted;
      else
        open_valid := true;
        open_frame.seq := s;
        open_frame.take := take;
        open_frame.stale := false;
      end;
    end;

    -- Give up after the retry limit, unless this cycle withdrew the request
    if event = LIMIT & outstanding & !withdrawn then
      synchronized := false;
      outstanding := false;
      if open_valid then
        open_frame.stale := true;
      end;
    end;

    -- Note a phase with two records
    if records(phase) = 2 then
      paired := true;
    elsif records(phase) = 0 then
      paired := false;
    end;
  end;
end;

startstate
begin
  paired := false;
  stream := 0;
  synchronized := false;
  known := false;
  outstanding := false;
  open_valid := false;
  undefine open_frame;
  start_event := false;
  undefine start_source;
  undefine start_take;
  end_event := false;
  undefine end_accept;
  carry := false;
  undefine carry_accept;
  capture_count := 0;
  undefine capture_frames;
  for i: source_t do
    reserve[i] := 0;
  end;
  start_room := false;
  answer_due := false;
  room_held := false;
  undefine record_x1;
  undefine record_y1;
  undefine record_x2;
  undefine record_y2;
  record_x1.valid := false;
  record_y1.valid := false;
  record_x2.valid := false;
  record_y2.valid := false;
  queue_count := 0;
  read_pending := false;
  undefine read_wait;
end;

invariant "only a synchronized tracker has a request outstanding"
  outstanding -> synchronized;

invariant "a frame at capture holds space below its source's reserved position"
  forall i: 0..1 do
    (i < capture_count & capture_frames[i].room)
      -> capture_frames[i].position < reserve[capture_frames[i].source]
  end;
