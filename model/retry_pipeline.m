-- Retry tracker pipeline, cycle by cycle

const
  SEQ_MOD: 12;
  HALF: 6;
  DUP_WINDOW: 2;
  CRC_STAGES: 4;
  BUSY_LIMIT: 2;
  READ_BOUND: 8;

type
  seq_t: 0..SEQ_MOD-1;
  stage_t: 1..CRC_STAGES;

  -- Chain: may move E to one past its number. Jump: may move E anywhere
  -- (adoption or restart). None: cannot change E.
  kind_t: enum { CHAIN, JUMP, NONE };

  frame_t: record
    seq: seq_t;
    take: boolean;
    kind: kind_t;
    stale: boolean;
  end;

  -- One stage of the CRC pipeline: the end of at most one frame, then at
  -- most one failed start block (header error or stray block).
  stage_entry_t: record
    has_frame: boolean;
    frame: frame_t;
    bad_start: boolean;
  end;

  -- Phase at delineation: nothing, a start block, a frame end, an end then a
  -- start, a whole frame of four blocks, a failed start, an end then a
  -- failed start
  phase_t: enum { EMPTY, HEAD, TAIL, TAIL_START, SHORT, BAD, TAIL_BAD };

  -- CRC and framing errors have the same effect on the tracker
  outcome_t: enum { GOOD, FAILED_END };

  -- Next number sent: the target's stream, a replay from E, a copy one
  -- behind E, a restart at the edge of the restart band next to the
  -- duplicates
  choice_t: enum { NEXT, REPLAY, BEHIND, RESTART_HIGH };

  -- A gap from the retry limit and a software resynchronization act alike
  event_t: enum { QUIET, GAP, READ };

  status_t: enum { ACCEPTED, FAILED, OUT_OF_SEQUENCE, DUPLICATE };

var
  -- CRC stages 9 to 12, stage 12 is decided this cycle
  pipe: array [stage_t] of stage_entry_t;

  -- frame whose start passed delineation and whose end has not
  open_valid: boolean;
  open_frame: frame_t;

  -- target's next number
  stream: seq_t;

  -- tracker registers, sequence numbers kept relative to E
  synchronized: boolean;
  floor: boolean;
  outstanding: boolean;

  -- table ports
  record_valid: boolean;
  record_status: status_t;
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

function chosen(c: choice_t): seq_t;
begin
  switch c
  case NEXT: return stream;
  case REPLAY: return 0;
  case BEHIND: return SEQ_MOD - 1;
  case RESTART_HIGH: return SEQ_MOD - DUP_WINDOW - 1;
  end;
end;

function rel(s: seq_t; k: seq_t): seq_t;
begin
  return (s + SEQ_MOD - k) % SEQ_MOD;
end;

-- Shift every stored number after E moves by k
procedure shift(k: seq_t);
begin
  for i: stage_t do
    if pipe[i].has_frame then
      pipe[i].frame.seq := rel(pipe[i].frame.seq, k);
    end;
  end;
  if open_valid then
    open_frame.seq := rel(open_frame.seq, k);
  end;
  stream := rel(stream, k);
end;

procedure make_stale();
begin
  for i: stage_t do
    if pipe[i].has_frame then
      pipe[i].frame.stale := true;
    end;
  end;
  if open_valid then
    open_frame.stale := true;
  end;
end;

procedure request();
begin
  if synchronized then
    outstanding := true;
  end;
end;

-- Decide the frame at stage 12 by the outcome table
procedure decide_frame(f: frame_t; outcome: outcome_t);
var d: seq_t;
var status: status_t;
begin
  d := f.seq;
  status := FAILED;

  if synchronized & in_restart(d) then
    synchronized := false;
    floor := true;
    outstanding := false;
  end;

  if !synchronized then
    if floor & in_dup(d) then
      status := DUPLICATE;
    elsif outcome = GOOD then
      status := ACCEPTED;
    end;
  elsif d = 0 then
    if outcome = GOOD then
      status := ACCEPTED;
    else
      request();
    end;
  elsif d < HALF then
    status := OUT_OF_SEQUENCE;
    request();
  else
    status := DUPLICATE;
  end;

  -- A frame that took no credit is never accepted. Only a gap or a
  -- resynchronization after its header may make the table accept it.
  if status = ACCEPTED & !f.take then
    assert f.stale "accepted frame took no credit at its header";
    status := OUT_OF_SEQUENCE;
  end;

  if status = ACCEPTED then
    synchronized := true;
    floor := true;
    outstanding := false;
    shift((d + 1) % SEQ_MOD);
  end;

  assert !record_valid "two table writes in one cycle";
  record_valid := true;
  record_status := status;
end;

-- Judge a start block at stage 8 from registers after this cycle's decision.
-- Reach is how far E can move once the pending frames are decided.
function reach_of(f: frame_t; reach: seq_t): seq_t;
begin
  if f.take & f.kind = CHAIN & f.seq < HALF & f.seq + 1 > reach then
    return f.seq + 1;
  end;
  return reach;
end;

procedure judge_start(s: seq_t; ending: boolean; var f: frame_t);
var jump: boolean;
var reach: seq_t;
begin
  jump := !synchronized;
  reach := 0;
  for i: 1..CRC_STAGES-1 do
    if pipe[i].has_frame then
      if pipe[i].frame.kind = JUMP then
        jump := true;
      end;
      reach := reach_of(pipe[i].frame, reach);
    end;
  end;
  if ending then
    if open_frame.kind = JUMP then
      jump := true;
    end;
    reach := reach_of(open_frame, reach);
  end;

  f.seq := s;
  f.stale := false;
  if jump then
    f.take := true;
    f.kind := JUMP;
  elsif in_restart(s) | in_restart(rel(s, reach)) then
    f.take := true;
    f.kind := JUMP;
  elsif s <= reach then
    f.take := true;
    f.kind := CHAIN;
  else
    f.take := false;
    f.kind := NONE;
  end;
end;

-- One core clock cycle. The table port never changes a decision, so while
-- a read waits only the phase pattern varies.
ruleset phase: phase_t; c: choice_t; outcome: outcome_t; event: event_t do
  rule "cycle"
    ((phase = HEAD | phase = SHORT | phase = BAD) -> !open_valid)
    & ((phase = TAIL | phase = TAIL_START | phase = TAIL_BAD) -> open_valid)
    & ((phase = HEAD | phase = SHORT | phase = TAIL_START) | c = NEXT)
    & (pipe[CRC_STAGES].has_frame | outcome = GOOD)
    & (event = GAP -> synchronized)
    & (event = READ -> !read_pending)
    & (read_pending -> (c = NEXT & outcome = GOOD & event = QUIET))
    & ((phase = TAIL | phase = TAIL_START | phase = TAIL_BAD | phase = SHORT)
       -> !read_pending | read_wait < BUSY_LIMIT)
  ==>
  var entering: stage_entry_t;
  var started: frame_t;
  var wrote: boolean;
  var s: seq_t;
  begin
    -- Write the record decided last cycle, else serve a waiting read
    wrote := record_valid;
    record_valid := false;
    undefine record_status;
    if event = READ then
      read_pending := true;
      read_wait := 0;
    end;
    if read_pending then
      if wrote then
        assert read_wait < READ_BOUND "table read starved";
        read_wait := read_wait + 1;
      else
        read_pending := false;
        undefine read_wait;
      end;
    end;

    -- Decide stage 12, frame end first, then a failed start behind it
    if pipe[CRC_STAGES].has_frame then
      decide_frame(pipe[CRC_STAGES].frame, outcome);
    end;
    if pipe[CRC_STAGES].bad_start then
      request();
    end;

    -- Apply the retry limit or software resynchronization
    if event = GAP & synchronized then
      synchronized := false;
      floor := true;
      outstanding := false;
      make_stale();
    end;

    -- Delineate this cycle's phase
    s := chosen(c);
    if phase = HEAD | phase = SHORT | phase = TAIL_START then
      stream := (s + 1) % SEQ_MOD;
    end;
    entering.has_frame := false;
    entering.bad_start := false;
    undefine entering.frame;
    switch phase
    case EMPTY:
    case HEAD:
      judge_start(s, false, started);
      open_valid := true;
      open_frame := started;
    case TAIL:
      entering.has_frame := true;
      entering.frame := open_frame;
      open_valid := false;
      undefine open_frame;
    case TAIL_START:
      entering.has_frame := true;
      entering.frame := open_frame;
      judge_start(s, true, started);
      open_frame := started;
    case SHORT:
      judge_start(s, false, started);
      entering.has_frame := true;
      entering.frame := started;
    case BAD:
      entering.bad_start := true;
    case TAIL_BAD:
      entering.has_frame := true;
      entering.frame := open_frame;
      entering.bad_start := true;
      open_valid := false;
      undefine open_frame;
    end;

    -- Advance the CRC stages
    for i := CRC_STAGES to 2 by -1 do
      pipe[i].has_frame := pipe[i-1].has_frame;
      pipe[i].bad_start := pipe[i-1].bad_start;
      if pipe[i-1].has_frame then
        pipe[i].frame := pipe[i-1].frame;
      else
        undefine pipe[i].frame;
      end;
    end;
    pipe[1].has_frame := entering.has_frame;
    pipe[1].bad_start := entering.bad_start;
    if entering.has_frame then
      pipe[1].frame := entering.frame;
    else
      undefine pipe[1].frame;
    end;
  end;
end;

startstate
begin
  for i: stage_t do
    pipe[i].has_frame := false;
    pipe[i].bad_start := false;
    undefine pipe[i].frame;
  end;
  open_valid := false;
  undefine open_frame;
  stream := 0;
  synchronized := false;
  floor := false;
  outstanding := false;
  record_valid := false;
  undefine record_status;
  read_pending := false;
  undefine read_wait;
end;

invariant "only a synchronized tracker has a request outstanding"
  outstanding -> synchronized;

invariant "a frame that took credit is decided"
  forall i: stage_t do
    pipe[i].has_frame -> !isundefined(pipe[i].frame.take)
  end;
