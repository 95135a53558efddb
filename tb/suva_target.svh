// Link target model

// Stimulus random numbers
class suva_random;
  bit [63:0] state;

  function new(bit [63:0] seed);
    state = seed ^ 64'h9E37_79B9_7F4A_7C15;
    if (state == 0)
      state = 64'h1;
  endfunction

  function bit [31:0] next();
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[31:0] ^ state[63:32];
  endfunction

  function int range(int low, int high);
    bit [31:0] span;
    span = high - low + 1;
    return low + int'(next() % span);
  endfunction

  function bit chance(int per_1024);
    return (next() % 1024) < per_1024;
  endfunction
endclass

// Header and trailer checks
class suva_check;
  static function bit [7:0] crc8(bit [7:0] data[5]);
    bit [7:0] c;
    c = 0;
    for (int i = 0; i < 5; i++) begin
      c = c ^ data[i];
      for (int k = 0; k < 8; k++)
        c = (c >> 1) ^ (c[0] ? 8'hE0 : 8'h00);
    end
    return c;
  endfunction

  static function bit [31:0] crc32(input byte unsigned data[], input int count);
    bit [31:0] c;
    c = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      c = c ^ {24'h0, data[i]};
      for (int k = 0; k < 8; k++)
        c = (c >> 1) ^ (c[0] ? 32'hEDB8_8320 : 32'h0);
    end
    return ~c;
  endfunction
endclass

// One frame as the target holds it
class suva_frame;
  int source;
  bit [15:0] seq;
  int length;
  byte unsigned payload[];
  bit [31:0] crc;
  int blocks;

  function new(int source, int length);
    this.source = source;
    this.length = length;
    this.seq = 0;
    payload = new[length];
    crc = 0;
    blocks = 1 + (length + 4 + 7) / 8;
  endfunction

  function void seal();
    crc = suva_check::crc32(payload, length);
  endfunction
endclass

// Faults applied to one transmission
typedef enum int {
  FAULT_NONE,
  FAULT_CRC,
  FAULT_HEADER_CHECK,
  FAULT_SHORT_LENGTH,
  FAULT_LONG_LENGTH,
  FAULT_ZERO_FIELD,
  FAULT_BAD_TYPE,
  FAULT_START_SYNC_INVALID,
  FAULT_START_AS_DATA,
  FAULT_IDLE_INSIDE,
  FAULT_SYNC_INSIDE,
  FAULT_CUT_BY_START
} suva_fault;

// Tracker outcomes
typedef enum int {
  OUTCOME_DISCARD,
  OUTCOME_ACCEPT,
  OUTCOME_REQUEST,
  OUTCOME_DUPLICATE
} suva_outcome;

// Spec-level retry tracker
class suva_tracker;
  bit synced;
  bit known;
  bit [15:0] expected;
  bit outstanding;
  bit optional;
  int epoch;
  int status;
  bit [15:0] last_cleared;
  longint last_clear_cycle;
  int accepted;
  int crc_min;
  int crc_max;
  int header_errors;
  int framing_min;
  int framing_max;
  int sequence_errors;
  int duplicates;
  int overflows;
  int gaps;

  function new();
    synced = 0;
    known = 0;
    expected = 0;
    outstanding = 0;
    optional = 0;
    epoch = 0;
    status = 0;
    last_cleared = 0;
    last_clear_cycle = -1000;
    accepted = 0;
    crc_min = 0;
    crc_max = 0;
    header_errors = 0;
    framing_min = 0;
    framing_max = 0;
    sequence_errors = 0;
    duplicates = 0;
    overflows = 0;
    gaps = 0;
  endfunction

  // E is kept, so a replay still in flight is dropped as duplicates
  function void unsynchronize();
    synced = 0;
    outstanding = 0;
    optional = 0;
  endfunction

  // Gap from the retry limit or a resynchronize, which frames in flight do not see at their start
  function void lose_sync(bit gap);
    if (gap)
      gaps++;
    epoch++;
    unsynchronize();
  endfunction

  function suva_outcome ask();
    if (outstanding)
      return OUTCOME_DISCARD;
    outstanding = 1;
    optional = 0;
    return OUTCOME_REQUEST;
  endfunction

  // Decide a frame that passed its header check; check 0 good, 1 CRC, 2 framing. The band comes first, and
  // a frame whose start came before a gap or resynchronize took no credit for an adoption.
  function suva_outcome frame(bit [15:0] seq, int check, longint cycle, int start_epoch);
    bit [15:0] ahead;
    ahead = seq - expected;
    if (known && ahead >= 16'd65280) begin
      duplicates++;
      count_failure(check, 0);
      status = 4;
      return OUTCOME_DUPLICATE;
    end
    if (synced && ahead >= 16'd32768) begin
      if (outstanding) begin
        last_cleared = expected;
        last_clear_cycle = cycle;
      end
      gaps++;
      unsynchronize();
    end
    if (!synced) begin
      status = check;
      if (check != 0) begin
        count_failure(check, 1);
        return OUTCOME_DISCARD;
      end
      if (start_epoch != epoch) begin
        sequence_errors++;
        status = 3;
        return OUTCOME_DISCARD;
      end
      synced = 1;
      known = 1;
      expected = seq + 16'd1;
      accepted++;
      return OUTCOME_ACCEPT;
    end
    if (ahead == 0) begin
      status = check;
      if (check == 0) begin
        if (outstanding || optional) begin
          last_cleared = expected;
          last_clear_cycle = cycle;
        end
        expected = expected + 16'd1;
        outstanding = 0;
        optional = 0;
        accepted++;
        return OUTCOME_ACCEPT;
      end
      count_failure(check, 1);
      return ask();
    end
    sequence_errors++;
    count_failure(check, 0);
    status = 3;
    return ask();
  endfunction

  // Errors of frames outside E may or may not be counted
  function void count_failure(int check, bit sure);
    if (check == 1) begin
      crc_max++;
      if (sure)
        crc_min++;
    end else if (check == 2) begin
      framing_max++;
      if (sure)
        framing_min++;
    end
  endfunction

  function suva_outcome header_failure();
    header_errors++;
    if (!synced)
      return OUTCOME_DISCARD;
    return ask();
  endfunction

  function suva_outcome framing_failure();
    framing_min++;
    framing_max++;
    if (!synced)
      return OUTCOME_DISCARD;
    return ask();
  endfunction

  // A stray block may or may not raise a request
  function void stray();
    framing_max++;
    if (synced && !outstanding)
      optional = 1;
  endfunction
endclass

// Block tags
typedef enum int {
  TAG_NONE,
  TAG_START,
  TAG_END,
  TAG_HEADER_FAIL,
  TAG_FRAMING_FAIL,
  TAG_STRAY,
  TAG_STRAY_START
} suva_tag;

typedef struct {
  bit [65:0] block;
  suva_tag tag;
  int check;
  int slack;
  bit clean;
  int frame_index;
} suva_block;

// Retry request expected from the link
typedef struct {
  bit [15:0] seq;
  longint gen_beat;
  int slack;
  bit clean;
  bit done;
} suva_request;

// Target of one link
class suva_target;
  int link;
  suva_random rng;
  suva_tracker tracker;
  suva_scoreboard board;

  // lanes
  int slip[8];
  int skew[8];
  int max_skew;
  int marker_period;
  int marker_phase;
  bit [57:0] scrambler[8];
  bit [65:0] previous_block[8];
  bit [65:0] delay_line[8][64];
  int bad_sync_beats[8];
  bit garbage_lanes;
  longint beat_number;
  longint beat_cycle[1024];

  // frames
  suva_frame new_frames[$];
  suva_frame extra_frames[$];
  int extra_faults[$];
  int extra_gaps[$];
  int extra_phase[$];
  int start_epoch[int];
  longint blocks_generated;
  suva_frame window[int];
  suva_frame in_flight[int];
  int flight_next;
  bit [15:0] next_new;
  bit [15:0] window_low;
  int window_size;
  bit replaying;
  bit [15:0] replay_next;
  bit paused;
  bit skip_next;
  int fault_next;
  int fault_arg;
  int fault_on_seq[int];
  int crc_rate;
  int stray_next;
  int control_stray_next;
  int control_stray_lane;
  bit [7:0] control_stray_type;
  suva_block pending[$];
  longint frames_sent;
  longint decided;
  bit blind;
  bit inject_now;
  bit failed_frames[int];
  int fail_slack;
  bit [63:0] table_model[256];
  bit table_known[256];
  longint frame_blocks_sent;
  longint idle_blocks_sent;
  longint beats_sent;

  // retry port
  int ignore_requests;
  bit hold_ready;
  int retry_timeout;
  int retry_limit;
  suva_request requests[$];
  bit previous_valid;
  bit previous_ready;
  bit [15:0] previous_seq;
  bit [15:0] last_present_seq;
  longint last_present_cycle;
  longint present_start;
  longint take_cycles[$];
  bit [15:0] take_seqs[$];
  longint present_cycles[$];
  bit [15:0] present_seqs[$];
  bit [15:0] last_take_seq;
  longint last_take_cycle;
  int takes_for_seq;
  int takes;
  longint repeat_due;
  bit withdraw_allowed;
  int latency_samples[$];
  int latency_worst;
  bit strict_requests;
  bit verbose;

  function new(int link, bit [63:0] seed, suva_scoreboard board);
    this.link = link;
    this.board = board;
    rng = new(seed + 64'(link) * 64'h1000_0001);
    tracker = new();
    for (int i = 0; i < 8; i++) begin
      slip[i] = 0;
      skew[i] = 0;
      scrambler[i] = {rng.next(), rng.next()};
      previous_block[i] = 0;
      bad_sync_beats[i] = 0;
      for (int k = 0; k < 64; k++)
        delay_line[i][k] = 0;
    end
    for (int k = 0; k < 1024; k++)
      beat_cycle[k] = -1;
    max_skew = 0;
    marker_period = 65;
    marker_phase = 0;
    garbage_lanes = 0;
    beat_number = 0;
    flight_next = 0;
    blocks_generated = 0;
    next_new = 0;
    window_low = 0;
    window_size = 256;
    replaying = 0;
    replay_next = 0;
    paused = 0;
    skip_next = 0;
    fault_next = FAULT_NONE;
    fault_arg = 0;
    crc_rate = 0;
    stray_next = 0;
    control_stray_next = 0;
    control_stray_lane = 0;
    control_stray_type = 8'h00;
    frames_sent = 0;
    decided = 0;
    blind = 0;
    inject_now = 0;
    fail_slack = 300;
    for (int k = 0; k < 256; k++) begin
      table_model[k] = 0;
      table_known[k] = 0;
    end
    frame_blocks_sent = 0;
    idle_blocks_sent = 0;
    beats_sent = 0;
    ignore_requests = 0;
    hold_ready = 0;
    retry_timeout = 2048;
    retry_limit = 8;
    previous_valid = 0;
    previous_ready = 0;
    previous_seq = 0;
    last_present_seq = 0;
    last_present_cycle = -100000;
    present_start = -100000;
    last_take_seq = 0;
    last_take_cycle = -100000;
    takes_for_seq = 0;
    takes = 0;
    repeat_due = -1;
    withdraw_allowed = 0;
    latency_worst = 0;
    strict_requests = 1;
    verbose = 0;
  endfunction

  // Lane settings
  function void set_skew(int lane, int beats);
    skew[lane] = beats;
    max_skew = 0;
    for (int i = 0; i < 8; i++)
      if (skew[i] > max_skew)
        max_skew = skew[i];
  endfunction

  // Start numbering at seq, forgetting every frame held
  function void restart(bit [15:0] seq);
    next_new = seq;
    window_low = seq;
    window.delete();
    replaying = 0;
  endfunction

  // Frames the target can no longer replay
  function void forget_through(bit [15:0] seq);
    bit [15:0] s;
    s = window_low;
    while (s != seq + 16'd1 && s != next_new) begin
      if (window.exists(int'(s)))
        window.delete(int'(s));
      s = s + 16'd1;
    end
    window_low = s;
    if (replaying && 16'(replay_next - window_low) >= 16'(next_new - window_low))
      replaying = 0;
  endfunction

  // Queue a frame with its own number; phase -1 for any block position
  function void send_numbered(bit [15:0] seq, int source, int length, int fault = FAULT_NONE, int gap = 0,
                              int phase = -1);
    suva_frame f;
    f = make_frame(source, length, 0);
    f.seq = seq;
    extra_frames.push_back(f);
    extra_faults.push_back(fault);
    extra_gaps.push_back(gap);
    extra_phase.push_back(phase);
  endfunction

  function void resend_from(bit [15:0] seq);
    replaying = 1;
    replay_next = seq;
  endfunction

  function suva_frame make_frame(int source, int length, int pattern);
    suva_frame f;
    f = new(source, length);
    for (int i = 0; i < length; i += 4) begin
      bit [31:0] r;
      r = rng.next();
      for (int k = 0; k < 4 && i + k < length; k++)
        f.payload[i + k] = r[8 * k +: 8];
    end
    if (pattern != 0)
      lookalike(f);
    f.seal();
    return f;
  endfunction

  // Data blocks whose first byte is a control type, one kind per block
  function void lookalike(suva_frame f);
    for (int b = 0; b * 8 + 8 <= f.length; b++) begin
      bit [7:0] fake[8];
      bit [7:0] fields[5];
      case (b % 6)
        0: begin
          fake = '{8'h78, 8'h05, 8'h34, 8'h12, 8'h40, 8'h00, 8'h00, 8'h00};
          for (int k = 0; k < 5; k++)
            fields[k] = fake[k + 1];
          fake[6] = suva_check::crc8(fields);
        end
        1: fake = '{8'h1E, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
        2: fake = '{8'h4B, 8'(b % 8), 8'hF0, 8'h3C, 8'h5A, 8'h96, 8'hC3, 8'hA5};
        3: fake = '{8'h79, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h66, 8'h77};
        4: fake = '{8'h78, 8'h00, 8'h00, 8'h00, 8'h11, 8'h00, 8'h00, 8'h00};
        default: fake = '{8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
      endcase
      for (int k = 0; k < 8; k++)
        f.payload[b * 8 + k] = fake[k];
    end
  endfunction

  function void push_block(bit [65:0] block, suva_tag tag, int check, int slack, bit clean, int frame_index);
    suva_block item;
    item.block = block;
    item.tag = tag;
    item.check = check;
    item.slack = slack;
    item.clean = clean;
    item.frame_index = frame_index;
    pending.push_back(item);
  endfunction

  function bit [65:0] idle_block();
    bit [63:0] p;
    p = {rng.next(), rng.next()};
    p[7:0] = 8'h1E;
    return {p, 2'b01};
  endfunction

  // Queue the blocks of one transmission
  function void transmit(suva_frame f, int fault, int arg);
    bit [7:0] b[8];
    bit [7:0] fields[5];
    bit [63:0] start;
    bit [1:0] start_header;
    int data_blocks;
    int bytes;
    int stop;
    int index;
    byte unsigned data[];
    bit clean;

    // start block
    b[0] = 8'h78;
    b[1] = 8'(f.source);
    b[2] = f.seq[7:0];
    b[3] = f.seq[15:8];
    b[4] = 8'(f.length);
    b[5] = 8'(f.length >> 8);
    b[7] = 8'h00;
    if (fault == FAULT_SHORT_LENGTH) begin
      b[4] = 8'd16;
      b[5] = 8'd0;
    end
    if (fault == FAULT_LONG_LENGTH) begin
      b[4] = 8'h01;
      b[5] = 8'h08;
    end
    if (fault == FAULT_ZERO_FIELD) begin
      if (arg % 2 == 0)
        b[1] = b[1] | 8'h40;
      else
        b[7] = 8'h01;
    end
    for (int k = 0; k < 5; k++)
      fields[k] = b[k + 1];
    b[6] = suva_check::crc8(fields);
    if (fault == FAULT_HEADER_CHECK)
      b[6] = b[6] ^ (8'h01 << (arg % 8));
    if (fault == FAULT_BAD_TYPE) begin
      case (arg % 4)
        0: b[0] = 8'h79;
        1: b[0] = 8'h4B;
        2: b[0] = 8'h00;
        default: b[0] = 8'hF8;
      endcase
    end
    for (int k = 0; k < 8; k++)
      start[8 * k +: 8] = b[k];
    start_header = 2'b01;
    if (fault == FAULT_START_SYNC_INVALID)
      start_header = (arg % 2 == 0) ? 2'b00 : 2'b11;
    if (fault == FAULT_START_AS_DATA)
      start_header = 2'b10;

    // data bytes with trailer and pad
    data_blocks = (f.length + 4 + 7) / 8;
    bytes = data_blocks * 8;
    data = new[bytes];
    for (int i = 0; i < bytes; i++)
      data[i] = 0;
    for (int i = 0; i < f.length; i++)
      data[i] = f.payload[i];
    for (int k = 0; k < 4; k++)
      data[f.length + k] = f.crc[8 * k +: 8];
    if (fault == FAULT_CRC)
      data[arg % (f.length + 4)] = data[arg % (f.length + 4)] ^ (8'h01 << (arg % 8));

    index = -1;
    if (fault == FAULT_NONE || fault == FAULT_CRC || fault == FAULT_IDLE_INSIDE || fault == FAULT_SYNC_INSIDE ||
        fault == FAULT_CUT_BY_START) begin
      index = flight_next;
      flight_next++;
      in_flight[index] = f;
    end
    clean = (max_skew == 0) && !tracker.outstanding && !tracker.optional;

    case (fault)
      FAULT_HEADER_CHECK, FAULT_SHORT_LENGTH, FAULT_LONG_LENGTH, FAULT_ZERO_FIELD:
        push_block({start, start_header}, TAG_HEADER_FAIL, 0, 0, 0, index);
      FAULT_BAD_TYPE:
        push_block({start, start_header}, TAG_FRAMING_FAIL, 0, 0, 0, index);
      FAULT_START_SYNC_INVALID:
        push_block({start, start_header}, TAG_STRAY_START, 0, 0, 0, index);
      FAULT_START_AS_DATA:
        push_block({start, start_header}, TAG_STRAY, 0, 0, 0, index);
      default:
        push_block({start, start_header}, TAG_START, 0, 0, 0, index);
    endcase

    stop = data_blocks;
    if (fault == FAULT_IDLE_INSIDE || fault == FAULT_CUT_BY_START)
      stop = 1 + arg % (data_blocks - 1);
    for (int j = 0; j < stop; j++) begin
      bit [63:0] word;
      bit [1:0] header;
      suva_tag tag;
      int check;
      for (int k = 0; k < 8; k++)
        word[8 * k +: 8] = data[8 * j + k];
      header = 2'b10;
      tag = TAG_NONE;
      check = 0;
      if (fault == FAULT_SYNC_INSIDE && j == arg % data_blocks)
        header = (arg % 2 == 0) ? 2'b00 : 2'b11;
      if (fault == FAULT_HEADER_CHECK || fault == FAULT_SHORT_LENGTH || fault == FAULT_LONG_LENGTH ||
          fault == FAULT_ZERO_FIELD || fault == FAULT_BAD_TYPE || fault == FAULT_START_SYNC_INVALID ||
          fault == FAULT_START_AS_DATA)
        tag = TAG_STRAY;
      else if (j == stop - 1 && fault != FAULT_IDLE_INSIDE) begin
        tag = TAG_END;
        check = (fault == FAULT_CRC) ? 1 : (fault == FAULT_NONE ? 0 : 2);
      end
      push_block({word, header}, tag, check, (fault == FAULT_CUT_BY_START) ? 4 : 0,
                 clean && (fault == FAULT_NONE || fault == FAULT_CRC), index);
    end
    if (fault == FAULT_IDLE_INSIDE)
      push_block(idle_block(), TAG_END, 2, 0, 0, index);
    frames_sent++;
  endfunction

  // Choose what to send when the block queue is empty
  function void refill();
    suva_frame f;
    int fault;
    int arg;
    // Lone control block of a given type on one lane, between frames
    if (control_stray_next > 0) begin
      bit [63:0] p;
      if (blocks_generated % 8 != control_stray_lane) begin
        push_block(idle_block(), TAG_NONE, 0, 0, 0, -1);
        return;
      end
      control_stray_next--;
      p = {rng.next(), rng.next()};
      p[7:0] = control_stray_type;
      push_block({p, 2'b01}, TAG_STRAY, 0, 0, 0, -1);
      return;
    end
    if (stray_next > 0) begin
      stray_next--;
      push_block({rng.next(), rng.next(), 2'b10}, TAG_STRAY, 0, 0, 0, -1);
      return;
    end
    if (paused) begin
      push_block(idle_block(), TAG_NONE, 0, 0, 0, -1);
      return;
    end

    // frames of a given number outside the target's own stream, at a block position when asked
    if (extra_frames.size() > 0) begin
      if (extra_gaps[0] > 0) begin
        extra_gaps[0]--;
        push_block(idle_block(), TAG_NONE, 0, 0, 0, -1);
        return;
      end
      if (extra_phase[0] >= 0 && blocks_generated % 4 != extra_phase[0]) begin
        push_block(idle_block(), TAG_NONE, 0, 0, 0, -1);
        return;
      end
      void'(extra_gaps.pop_front());
      void'(extra_phase.pop_front());
      f = extra_frames.pop_front();
      fault = extra_faults.pop_front();
      transmit(f, fault, (fault == FAULT_HEADER_CHECK) ? 2 : 5);
      return;
    end
    if (replaying && !window.exists(int'(replay_next)))
      replaying = 0;
    if (replaying) begin
      f = window[int'(replay_next)];
      replay_next = replay_next + 16'd1;
      if (replay_next == next_new)
        replaying = 0;
    end else if (new_frames.size() > 0) begin
      f = new_frames.pop_front();
      if (skip_next) begin
        skip_next = 0;
        f.seq = next_new;
        hold(f);
        if (new_frames.size() == 0) begin
          push_block(idle_block(), TAG_NONE, 0, 0, 0, -1);
          return;
        end
        f = new_frames.pop_front();
      end
      f.seq = next_new;
      hold(f);
    end else begin
      push_block(idle_block(), TAG_NONE, 0, 0, 0, -1);
      return;
    end

    // faults of this transmission
    fault = FAULT_NONE;
    arg = 0;
    if (fault_on_seq.exists(int'(f.seq))) begin
      fault = fault_on_seq[int'(f.seq)];
      fault_on_seq.delete(int'(f.seq));
      arg = fault_arg;
    end else if (fault_next != FAULT_NONE) begin
      fault = fault_next;
      fault_next = FAULT_NONE;
      arg = fault_arg;
    end else if (crc_rate > 0 && tracker.synced && !tracker.outstanding && !tracker.optional &&
                 f.seq == tracker.expected && rng.chance(crc_rate)) begin
      fault = FAULT_CRC;
      arg = int'(rng.next() % 4096);
    end
    transmit(f, fault, arg);
  endfunction

  function void hold(suva_frame f);
    window[int'(f.seq)] = f;
    next_new = next_new + 16'd1;
    while (16'(next_new - window_low) > 16'(window_size)) begin
      if (window.exists(int'(window_low)))
        window.delete(int'(window_low));
      window_low = window_low + 16'd1;
    end
  endfunction

  // Next block of the link's stream, with its tag handled
  function bit [65:0] next_block(longint cycle);
    suva_block item;
    if (pending.size() == 0)
      refill();
    item = pending.pop_front();
    blocks_generated++;
    handle_tag(item, cycle);
    if (item.tag == TAG_NONE && item.frame_index < 0)
      idle_blocks_sent++;
    else
      frame_blocks_sent++;
    return item.block;
  endfunction

  function void handle_tag(suva_block item, longint cycle);
    suva_frame f;
    suva_outcome outcome;
    int q;
    if (item.frame_index >= 0)
      f = in_flight[item.frame_index];
    if (inject_now && item.frame_index >= 0)
      failed_frames[item.frame_index] = 1;
    if (item.frame_index >= 0 && failed_frames.exists(item.frame_index) && item.tag == TAG_END) begin
      item.check = 2;
      item.clean = 0;
      item.slack = fail_slack;
      failed_frames.delete(item.frame_index);
    end
    if (blind) begin
      if (item.tag == TAG_END) begin
        in_flight.delete(item.frame_index);
        start_epoch.delete(item.frame_index);
      end
      return;
    end
    if (item.tag == TAG_END || item.tag == TAG_HEADER_FAIL || item.tag == TAG_FRAMING_FAIL)
      decided++;
    case (item.tag)
      TAG_START: begin
        q = 16 * link + f.source;
        board.note_start(q, f.length, item.frame_index, link);
        start_epoch[item.frame_index] = tracker.epoch;
      end
      TAG_END: begin
        outcome = tracker.frame(f.seq, item.check, cycle,
                                start_epoch.exists(item.frame_index) ? start_epoch[item.frame_index] : tracker.epoch);
        act(outcome, f, item, cycle);
        in_flight.delete(item.frame_index);
        start_epoch.delete(item.frame_index);
      end
      TAG_HEADER_FAIL: begin
        outcome = tracker.header_failure();
        act(outcome, f, item, cycle);
        in_flight.delete(item.frame_index);
      end
      TAG_FRAMING_FAIL: begin
        outcome = tracker.framing_failure();
        act(outcome, f, item, cycle);
        in_flight.delete(item.frame_index);
      end
      TAG_STRAY, TAG_STRAY_START:
        tracker.stray();
      default: ;
    endcase
    board.frame_event(link, cycle);
  endfunction

  function void act(suva_outcome outcome, suva_frame f, suva_block item, longint cycle);
    int q;
    int status;
    int address;
    bit unknown;
    suva_request r;
    status = tracker.status;
    address = 0;
    unknown = 0;
    case (outcome)
      OUTCOME_ACCEPT: begin
        repeat_due = -1;
        q = 16 * link + f.source;
        address = board.address(q);
        status = 0;
        if (board.loose[q]) begin
          board.take_loose(q, item.frame_index, f.payload, f.length, link, cycle);
          unknown = 1;
        end else if (board.take_frame(q, item.frame_index, f.payload, f.length, f.blocks, link, cycle) == 0) begin
          tracker.overflows++;
          status = 5;
          address = 0;
        end
      end
      OUTCOME_REQUEST: begin
        r.seq = tracker.expected;
        r.gen_beat = beat_number;
        r.slack = hold_ready ? 1000000 : item.slack;
        r.clean = item.clean && !hold_ready;
        r.done = 0;
        if (previous_valid && previous_seq == r.seq)
          r.done = 1;
        if (last_present_seq == r.seq && cycle - last_present_cycle < 400)
          r.done = 1;
        requests.push_back(r);
      end
      default: begin
        if (item.tag == TAG_END || item.tag == TAG_HEADER_FAIL || item.tag == TAG_FRAMING_FAIL)
          board.drop_frame(item.frame_index);
      end
    endcase

    if (verbose)
      $display("[%0d] link %0d %s seq %04h source %0d length %0d check %0d -> %s", cycle, link, item.tag.name(),
               (f == null) ? 16'h0 : f.seq, (f == null) ? -1 : f.source, (f == null) ? -1 : f.length, item.check,
               outcome.name());

    // table record of a frame that passed its header check
    if (item.tag == TAG_END) begin
      table_model[f.seq[7:0]] = {1'b1, 3'(status), 8'h00, 4'(f.source), f.seq, 12'(f.length), 3'b000, 17'(address)};
      table_known[f.seq[7:0]] = !unknown;
    end
  endfunction

  // Bytes of one source not yet decided, which its queue must still hold
  function int reserved(int source);
    int n;
    bit [15:0] s;
    n = 0;
    foreach (new_frames[i])
      if (new_frames[i].source == source)
        n += new_frames[i].length;
    foreach (in_flight[i])
      if (in_flight[i].source == source)
        n += in_flight[i].length;
    if (tracker.synced) begin
      s = tracker.expected;
      for (int k = 0; k < 128 && s != next_new; k++) begin
        if (window.exists(int'(s)) && window[int'(s)].source == source)
          n += window[int'(s)].length;
        s = s + 16'd1;
      end
    end
    return n;
  endfunction

  // One beat of the PHY bus
  function bit [527:0] beat(longint cycle);
    bit [527:0] bus;
    bit marker;
    marker = (beat_number % marker_period) == marker_phase;
    for (int lane = 0; lane < 8; lane++) begin
      bit [65:0] block;
      bit [131:0] pair;
      inject_now = bad_sync_beats[lane] > 0;
      if (marker)
        block = {48'hA5C3_965A_3CF0, 8'(lane), 8'h4B, 2'b01};
      else begin
        bit [65:0] plain;
        plain = next_block(cycle);
        block = {scramble(lane, plain[65:2]), plain[1:0]};
      end
      if (inject_now) begin
        bad_sync_beats[lane]--;
        block[1:0] = block[0] ? 2'b11 : 2'b00;
      end
      inject_now = 0;
      if (garbage_lanes)
        block = 66'({rng.next(), rng.next(), rng.next()});
      pair = {block, previous_block[lane]};
      previous_block[lane] = block;
      delay_line[lane][beat_number % 64] = 66'(pair >> slip[lane]);
      bus[66 * lane +: 66] = delay_line[lane][(beat_number + 64 - skew[lane]) % 64];
    end
    beat_cycle[beat_number % 1024] = cycle;
    beat_number++;
    beats_sent++;
    return bus;
  endfunction

  function bit [63:0] scramble(int lane, bit [63:0] data);
    bit [121:0] x;
    bit [63:0] s;
    s = 0;
    for (int k = 0; k < 2; k++) begin
      x = {s, scrambler[lane]};
      s = data ^ x[63:0] ^ x[82:19];
    end
    scrambler[lane] = s[63:6];
    return s;
  endfunction

  // The bound holds without skew; with skew the deskew buffer may hold beats longer
  function int skew_slack();
    return (max_skew == 0) ? 0 : 2 * max_skew + 16;
  endfunction

  // Cycle at which every lane has delivered the block of a generated beat
  function longint end_cycle(longint gen_beat);
    longint port;
    port = gen_beat + 1 + max_skew;
    if (port >= beat_number || port < beat_number - 1000)
      return -1;
    return beat_cycle[port % 1024];
  endfunction

  // Watch the retry port for one cycle; returns a complaint or ""
  function string watch(longint cycle, bit valid, bit ready, bit [15:0] seq, bit in_reset);
    string problem;
    bit first;
    problem = "";
    if (in_reset) begin
      previous_valid = 0;
      previous_ready = 0;
      return "";
    end

    // held until taken
    if (previous_valid && !previous_ready) begin
      if (!valid)
        problem = $sformatf("link %0d dropped retry request %04h before it was taken", link, previous_seq);
      else if (seq != previous_seq)
        problem = $sformatf("link %0d changed retry request %04h to %04h before it was taken", link, previous_seq, seq);
    end
    first = valid && !(previous_valid && !previous_ready);

    // first cycle of a request
    if (first) begin
      last_present_seq = seq;
      last_present_cycle = cycle;
      present_start = cycle;
      present_cycles.push_back(cycle);
      present_seqs.push_back(seq);
      foreach (requests[i]) begin
        if (!requests[i].done && requests[i].seq == seq) begin
          longint at;
          requests[i].done = 1;
          at = end_cycle(requests[i].gen_beat);
          if (at >= 0 && cycle >= at && requests[i].clean && requests[i].slack == 0) begin
            latency_samples.push_back(int'(cycle - at));
            if (cycle - at > latency_worst)
              latency_worst = int'(cycle - at);
          end
          break;
        end
      end
    end

    // taken
    if (valid && ready) begin
      bit allowed;
      allowed = (tracker.synced && seq == tracker.expected && (tracker.outstanding || tracker.optional)) ||
                (seq == tracker.last_cleared && (cycle - tracker.last_clear_cycle < 64 ||
                                                 present_start < tracker.last_clear_cycle + 64)) || withdraw_allowed;
      if (!allowed && strict_requests && problem == "")
        problem = $sformatf("link %0d unexpected retry request %04h (expected %04h, synchronized %0d, outstanding %0d)",
                            link, seq, tracker.expected, tracker.synced, tracker.outstanding);
      if (seq == last_take_seq && cycle - last_take_cycle < retry_timeout && problem == "" && !withdraw_allowed)
        problem = $sformatf("link %0d repeated retry request %04h after %0d cycles, below RETRY_TIMEOUT %0d",
                            link, seq, cycle - last_take_cycle, retry_timeout);
      if (tracker.optional && seq == tracker.expected) begin
        tracker.optional = 0;
        tracker.outstanding = 1;
      end
      take_cycles.push_back(cycle);
      take_seqs.push_back(seq);
      takes_for_seq = (seq == last_take_seq) ? takes_for_seq + 1 : 1;
      last_take_seq = seq;
      last_take_cycle = cycle;
      takes++;
      repeat_due = -1;
      if (withdraw_allowed) begin
        withdraw_allowed = 0;
      end else if (ignore_requests > 0) begin
        ignore_requests--;
        if (takes_for_seq < retry_limit)
          repeat_due = cycle + retry_timeout + 40;
      end else
        react(seq);
    end

    // requests not made in time
    while (requests.size() > 0 && requests[0].done)
      void'(requests.pop_front());
    foreach (requests[i]) begin
      longint at;
      at = end_cycle(requests[i].gen_beat);
      if (!requests[i].done && at >= 0 && cycle > at + 15 + requests[i].slack + skew_slack() && problem == "") begin
        problem = $sformatf("link %0d made no retry request for %04h within %0d cycles of the failed frame's last beat",
                            link, requests[i].seq, 15 + requests[i].slack);
        requests[i].done = 1;
      end
    end
    if (repeat_due >= 0 && cycle > repeat_due && tracker.outstanding && problem == "") begin
      problem = $sformatf("link %0d did not repeat retry request %04h within RETRY_TIMEOUT %0d after it was lost",
                          link, last_take_seq, retry_timeout);
      repeat_due = -1;
    end

    previous_valid = valid;
    previous_ready = ready;
    previous_seq = seq;
    return problem;
  endfunction

  // Go back to the requested frame
  function void react(bit [15:0] seq);
    if (seq == next_new)
      return;
    if (replaying && 16'(seq - replay_next) < 16'(next_new - replay_next))
      return;
    if (16'(seq - window_low) < 16'(next_new - window_low) && window.exists(int'(seq))) begin
      replaying = 1;
      replay_next = seq;
    end
  endfunction

  // Nothing left to send or decide
  function bit quiet();
    return pending.size() == 0 && !replaying && new_frames.size() == 0 && extra_frames.size() == 0;
  endfunction

  function int open_requests();
    int n;
    n = 0;
    foreach (requests[i])
      if (!requests[i].done)
        n++;
    return n;
  endfunction
endclass
