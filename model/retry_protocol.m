-- Retry protocol between a target and its link

const
  SEQ_MOD: 8;
  HALF: 4;
  DUP_WINDOW: 2;
  REPLAY_WINDOW: 2;
  GHOST_MOD: 16;
  RETRY_LIMIT: 2;
  FRAME_SLOTS: 2;
  REQUEST_SLOTS: 2;
  EPOCHS: 2;

type
  seq_t: 0..SEQ_MOD-1;
  ghost_t: 0..GHOST_MOD-1;
  epoch_t: 0..EPOCHS-1;
  count_t: 0..RETRY_LIMIT;

  frame_t: record
    ghost: ghost_t;
    epoch: epoch_t;
  end;

  outcome_t: enum { GOOD, CRC_ERROR, FRAMING_ERROR, HEADER_ERROR };

  -- Idle: none outstanding. Wait: outstanding, register still busy with a
  -- withdrawn request. Present: in the register. Timing: taken, timer runs.
  request_t: enum { IDLE, WAIT, PRESENT, TIMING };

var
  -- target replay buffer, frames lo to hi-1 held, cur next to send
  target_lo: ghost_t;
  target_hi: ghost_t;
  target_cur: ghost_t;
  target_epoch: epoch_t;

  -- serial link, in order
  frames: array [0..FRAME_SLOTS-1] of frame_t;
  frame_count: 0..FRAME_SLOTS;

  -- back channel behind the PHY, in order
  requests: array [0..REQUEST_SLOTS-1] of seq_t;
  request_count: 0..REQUEST_SLOTS;

  -- tracker registers
  expected: seq_t;
  synchronized: boolean;
  request: request_t;
  retry_count: count_t;
  retry_valid: boolean;
  retry_seq: seq_t;

  -- ghost state for the checks
  have_last: boolean;
  last: frame_t;
  excused: boolean;
  progress: boolean;
  missed: 0..1;
  restarts: 0..EPOCHS-1;
  resets: 0..1;

-- Sequence arithmetic

function seq_of(g: ghost_t): seq_t;
begin
  return g % SEQ_MOD;
end;

function distance(a: ghost_t; b: ghost_t): ghost_t;
begin
  return (b + GHOST_MOD - a) % GHOST_MOD;
end;

function ahead_of(s: seq_t): seq_t;
begin
  return (s + SEQ_MOD - expected) % SEQ_MOD;
end;

function target_at_bound(): boolean;
begin
  return have_last & last.epoch = target_epoch
    & distance(last.ghost, target_hi) >= GHOST_MOD / 2;
end;

-- Shift every number so that the target's next new frame is ghost 0. The
-- protocol depends only on differences, and this cuts the states sixteenfold.
procedure normalize();
var k: ghost_t;
begin
  k := target_hi;
  target_lo := (target_lo + GHOST_MOD - k) % GHOST_MOD;
  target_cur := (target_cur + GHOST_MOD - k) % GHOST_MOD;
  target_hi := 0;
  for i: 0..FRAME_SLOTS-1 do
    if i < frame_count then
      frames[i].ghost := (frames[i].ghost + GHOST_MOD - k) % GHOST_MOD;
    end;
  end;
  for i: 0..REQUEST_SLOTS-1 do
    if i < request_count then
      requests[i] := (requests[i] + SEQ_MOD - k % SEQ_MOD) % SEQ_MOD;
    end;
  end;
  if have_last then
    last.ghost := (last.ghost + GHOST_MOD - k) % GHOST_MOD;
  end;
  if !isundefined(expected) then
    expected := (expected + SEQ_MOD - k % SEQ_MOD) % SEQ_MOD;
  end;
  if !isundefined(retry_seq) then
    retry_seq := (retry_seq + SEQ_MOD - k % SEQ_MOD) % SEQ_MOD;
  end;
end;

-- Channel helpers

procedure push_frame(g: ghost_t);
begin
  assert frame_count < FRAME_SLOTS "frame channel overrun";
  frames[frame_count].ghost := g;
  frames[frame_count].epoch := target_epoch;
  frame_count := frame_count + 1;
end;

procedure pop_frame();
begin
  for i: 0..FRAME_SLOTS-2 do
    if i + 1 < frame_count then
      frames[i] := frames[i+1];
    end;
  end;
  undefine frames[frame_count-1];
  frame_count := frame_count - 1;
end;

procedure pop_request();
begin
  for i: 0..REQUEST_SLOTS-2 do
    if i + 1 < request_count then
      requests[i] := requests[i+1];
    end;
  end;
  undefine requests[request_count-1];
  request_count := request_count - 1;
end;

-- Tracker actions

procedure start_request();
begin
  if request = IDLE then
    retry_count := 1;
    if retry_valid then
      request := WAIT;
    else
      request := PRESENT;
      retry_valid := true;
      retry_seq := expected;
    end;
  end;
end;

procedure clear_request();
begin
  request := IDLE;
  retry_count := 0;
end;

procedure record_gap();
begin
  synchronized := false;
  clear_request();
  excused := true;
  progress := true;
end;

procedure accept(f: frame_t);
begin
  if have_last & f.epoch = last.epoch then
    assert distance(last.ghost, f.ghost) >= 1 & distance(last.ghost, f.ghost) < GHOST_MOD / 2
      "frame accepted twice";
    assert excused | f.ghost = (last.ghost + 1) % GHOST_MOD
      "frame accepted out of order or lost without a gap";
  end;
  if have_last then
    assert f.epoch >= last.epoch "old stream accepted after a restart";
  end;
  have_last := true;
  last := f;
  excused := false;
  progress := true;
  expected := (seq_of(f.ghost) + 1) % SEQ_MOD;
  clear_request();
end;

procedure judge(f: frame_t; outcome: outcome_t);
var ahead: seq_t;
begin
  if outcome = HEADER_ERROR then
    if synchronized then
      start_request();
    end;
    return;
  end;

  -- Classify by the sequence number first, because the header passed
  if !isundefined(expected) then
    ahead := ahead_of(seq_of(f.ghost));
  end;
  if synchronized & ahead >= HALF & ahead < SEQ_MOD - DUP_WINDOW then
    record_gap();
  end;

  -- Keep dropping duplicates of the last E while unsynchronized, because a
  -- replay can still be in flight after a gap or a resynchronization.
  if !isundefined(expected) & ahead >= SEQ_MOD - DUP_WINDOW then
    return;
  end;

  if !synchronized then
    if outcome = GOOD then
      synchronized := true;
      accept(f);
    end;
  elsif ahead = 0 then
    if outcome = GOOD then
      accept(f);
    else
      start_request();
    end;
  elsif ahead < HALF then
    start_request();
  else
    error "frame outside every band";
  end;
end;

-- Target rules

rule "target sends next frame"
  target_cur != target_hi & frame_count < FRAME_SLOTS
==>
begin
  progress := false;
  push_frame(target_cur);
  target_cur := (target_cur + 1) % GHOST_MOD;
end;

-- Stop the target half the ghost range past the last accepted frame, so
-- that ghost numbers compare. The full-size tracker records a gap long before.
rule "target sends new frame"
  target_cur = target_hi & distance(target_lo, target_hi) < REPLAY_WINDOW
    & frame_count < FRAME_SLOTS & !target_at_bound()
==>
begin
  progress := false;
  push_frame(target_hi);
  target_hi := (target_hi + 1) % GHOST_MOD;
  target_cur := target_hi;
  normalize();
end;

-- Forget the last accepted frame once a gap has been recorded, so that the
-- target can go on. Only the next adoption then goes unchecked for age.
rule "target passes the bound after a gap"
  target_at_bound() & !synchronized
==>
begin
  progress := false;
  have_last := false;
  undefine last;
end;

rule "target releases oldest frame"
  target_lo != target_cur
==>
begin
  progress := false;
  target_lo := (target_lo + 1) % GHOST_MOD;
end;

rule "target takes request"
  request_count > 0
==>
var g: ghost_t;
begin
  progress := false;
  g := target_lo;
  for i: 0..REPLAY_WINDOW do
    if distance(target_lo, g) <= distance(target_lo, target_hi) & seq_of(g) = requests[0] then
      target_cur := g;
    end;
    g := (g + 1) % GHOST_MOD;
  end;
  pop_request();
end;

-- Restart the target at any sequence number
ruleset start: seq_t do
  rule "target restarts"
    restarts < EPOCHS - 1
  ==>
  begin
    progress := false;
    restarts := restarts + 1;
    target_epoch := target_epoch + 1;
    target_lo := start;
    target_hi := start;
    target_cur := start;
    normalize();
  end;
end;

-- Link rules

-- Lose at most one header in a row, so that the restart band of two numbers
-- stands for the full-size band of 32512.
ruleset outcome: outcome_t do
  rule "tracker judges frame"
    frame_count > 0 & (outcome != HEADER_ERROR | missed = 0)
  ==>
  var f: frame_t;
  begin
    progress := false;
    f := frames[0];
    pop_frame();
    if outcome = HEADER_ERROR then
      missed := 1;
    else
      missed := 0;
    end;
    judge(f, outcome);
  end;
end;

rule "link loses frame"
  frame_count > 0 & missed = 0
==>
begin
  progress := false;
  missed := 1;
  pop_frame();
end;

rule "PHY takes request"
  retry_valid & request_count < REQUEST_SLOTS
==>
begin
  progress := false;
  requests[request_count] := retry_seq;
  request_count := request_count + 1;
  retry_valid := false;
  undefine retry_seq;
  if request = PRESENT then
    request := TIMING;
  elsif request = WAIT then
    request := PRESENT;
    retry_valid := true;
    retry_seq := expected;
  end;
end;

rule "back channel loses request"
  request_count > 0
==>
begin
  progress := false;
  pop_request();
end;

rule "retry timer expires"
  request = TIMING
==>
begin
  progress := false;
  if retry_count < RETRY_LIMIT then
    retry_count := retry_count + 1;
    request := PRESENT;
    retry_valid := true;
    retry_seq := expected;
  else
    record_gap();
  end;
end;

rule "software resynchronizes"
  synchronized
==>
begin
  progress := false;
  synchronized := false;
  clear_request();
  excused := true;
end;

rule "core reset of the link"
  resets = 0
==>
begin
  progress := false;
  resets := 1;
  synchronized := false;
  clear_request();
  retry_valid := false;
  undefine retry_seq;
  undefine expected;

  -- Start a new history, because the reset empties every queue
  have_last := false;
  undefine last;
  excused := false;
end;

startstate
begin
  target_lo := 0;
  target_hi := 0;
  target_cur := 0;
  target_epoch := 0;
  undefine frames;
  frame_count := 0;
  undefine requests;
  request_count := 0;
  undefine expected;
  synchronized := false;
  request := IDLE;
  retry_count := 0;
  retry_valid := false;
  undefine retry_seq;
  have_last := false;
  undefine last;
  excused := false;
  progress := false;
  missed := 0;
  restarts := 0;
  resets := 0;
end;

-- Checks

invariant "numbers normalized"
  target_hi = 0;

invariant "request in the register is for E"
  request = PRESENT -> (retry_valid & retry_seq = expected);

invariant "request waits only behind a withdrawn one"
  request = WAIT -> retry_valid;

invariant "timer runs only after the PHY took the request"
  request = TIMING -> !retry_valid;

invariant "only a synchronized tracker owns a request"
  request != IDLE -> (synchronized & retry_count >= 1);

invariant "retry count within the limit"
  (request = IDLE) = (retry_count = 0);

liveness "tracker accepts a frame or records a gap"
  progress;
