// Retry tracker and table

module link_retry
  import suva_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              reset_n,
  input  logic                              scan_en,

  input  logic                              result_wake,
  input  logic                              result_valid,
  input  logic [64*BLOCKS_PER_CYCLE-1:0]    result_data,
  input  logic [5:0]                        result_count0,
  input  logic                              result_end0,
  input  logic                              result_failed0,
  input  logic                              result_start,
  input  logic [3:0]                        result_source,
  input  logic [15:0]                       result_sequence,
  input  logic [11:0]                       result_length,
  input  logic [2:0]                        result_first1,
  input  logic [5:0]                        result_count1,
  input  logic                              result_end1,
  input  logic                              result_match,
  input  logic [BLOCKS_PER_CYCLE-2:0]       result_shorts,
  input  logic [BLOCKS_PER_CYCLE-1:0]       result_header_faults,
  input  logic [BLOCKS_PER_CYCLE-1:0]       result_framing_faults,

  output logic                              event_wake,
  output logic                              start_valid,
  output logic [3:0]                        start_source,
  output logic [11:0]                       start_length,
  output logic                              start_take,
  input  logic                              start_room,
  input  logic [16:0]                       start_address,
  output logic [1:0]                        payload_valid,
  output logic [2*64*BLOCKS_PER_CYCLE-1:0]  payload_data,
  output logic [11:0]                       payload_count,
  output logic                              end_valid,
  output logic                              end_accept,

  output logic                              phy_retry_valid,
  input  logic                              phy_retry_ready,
  output logic [15:0]                       phy_retry_seq,

  input  logic [15:0]                       retry_timeout,
  input  logic [3:0]                        retry_limit,
  input  logic                              resynchronize,
  input  logic                              table_read_request,
  input  logic [7:0]                        table_index,
  output logic                              table_read_done,
  output logic [63:0]                       table_read_data,

  output logic                              synchronized,
  output logic                              request_outstanding,
  output logic                              sweep_done,
  output logic [15:0]                       expected_sequence,

  output logic                              accepted_event,
  output logic                              crc_error_event,
  output logic [2:0]                        header_error_count,
  output logic [2:0]                        framing_error_count,
  output logic [2:0]                        sequence_error_count,
  output logic [2:0]                        duplicate_count,
  output logic                              overflow_drop_event,
  output logic                              retry_request_event,
  output logic [2:0]                        sequence_gap_count
);

  localparam int BLOCKS = BLOCKS_PER_CYCLE;
  localparam int SHORTS = BLOCKS - 1;
  localparam int SLOTS = BLOCKS + 1;
  localparam int DEPTH = 48;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // Sequence classes of ahead = S - E
  typedef struct packed {
    logic expected;
    logic restart;
    logic duplicate;
  } sequence_class_t;

  function automatic sequence_class_t classify(input logic [15:0] ahead);
    sequence_class_t result;
    result.expected = ahead == 16'd0;
    result.restart = (ahead >= 16'(SEQUENCE_RESTART_FIRST)) & (ahead < 16'(SEQUENCE_DUPLICATE_FIRST));
    result.duplicate = ahead >= 16'(SEQUENCE_DUPLICATE_FIRST);
    return result;
  endfunction

  // Outcome of a frame whose start block passed its header check
  typedef struct packed {
    logic       accept;
    logic       gap;
    logic       request;
    logic       out_of_sequence;
    logic       duplicate;
    logic [2:0] status;
  } outcome_t;

  // Judge a frame by its sequence band first, then by its checks
  // The checks decide only for S = E and for an adoption. A frame that took no queue space at its
  // start block is discarded as out of sequence, since only a gap or a resynchronization during the
  // frame can make it acceptable.
  function automatic outcome_t judge(input sequence_class_t band, input logic synced, input logic known,
                                     input logic framing, input logic crc_ok, input logic take);
    outcome_t result;
    logic passed;
    passed = ~framing & crc_ok;
    result.accept = 1'b0;
    result.gap = 1'b0;
    result.request = 1'b0;
    result.out_of_sequence = 1'b0;
    result.duplicate = 1'b0;
    result.status = framing ? TABLE_STATUS_FRAMING : TABLE_STATUS_CRC;
    if (known & band.duplicate) begin
      result.duplicate = 1'b1;
      result.status = TABLE_STATUS_DUPLICATE;
    end else if (synced & band.restart) begin
      result.gap = 1'b1;
      result.accept = passed;
    end else if (synced & ~band.expected) begin
      result.request = 1'b1;
      result.out_of_sequence = 1'b1;
      result.status = TABLE_STATUS_SEQUENCE;
    end else begin
      result.accept = passed;
      result.request = synced & ~passed;
    end
    if (result.accept & ~take) begin
      result.accept = 1'b0;
      result.out_of_sequence = 1'b1;
      result.status = TABLE_STATUS_SEQUENCE;
    end else if (result.accept) begin
      result.status = TABLE_STATUS_ACCEPTED;
    end
    return result;
  endfunction

  // Table record without its buffer address
  typedef struct packed {
    logic [2:0]  status;
    logic [3:0]  source;
    logic [15:0] sequence_number;
    logic [11:0] length;
  } fields_t;

  typedef struct packed {
    fields_t     fields;
    logic [16:0] address;
  } record_t;

  // Catch a resynchronize pulse while the clock is stopped
  logic resync_q;

  always_ff @(posedge core_clk) begin
    if (~reset_n) begin
      resync_q <= 1'b0;
    end else begin
      resync_q <= resynchronize;
    end
  end

  // Timer settings
  logic [15:0] timeout_q;
  logic [3:0]  limit_q;

  // Tracker registers
  // E is kept while unsynchronized, and only a core reset clears known_q.
  logic        synchronized_q;
  logic        known_q;
  logic [15:0] expected_q;
  logic        load_q;
  logic [15:0] load_sequence_q;
  logic        withdrawn_q;
  logic        kept_q;
  logic        timing_q;
  logic [15:0] elapsed_q;
  logic [4:0]  attempts_q;

  // Frame open across records
  logic        open_take_q;
  sequence_class_t open_class_q;
  logic [3:0]  open_source_q;
  logic [15:0] open_sequence_q;
  logic [11:0] open_length_q;

  // Queue space granted by capture, one cycle after the start event
  logic        answer_due_q;
  logic        room_q;
  logic [16:0] address_q;

  // End of the frame that starts and ends in one record, passed to capture a cycle later
  logic        carry_q;
  logic        carry_accept_q;

  // Decide the record from registers
  // The end of the frame open at the record's start is decided first, then the frames cut within
  // the record in lane order and faults, then the start of the next frame, whose verdict sees the
  // earlier decisions in the same cycle.
  logic        synchronized_d;
  logic        known_d;
  logic [15:0] expected_d;
  logic        load_d;
  logic [15:0] load_sequence_d;
  logic        withdraw;
  logic        withdrawn_d;
  logic        timing_d;
  logic [15:0] elapsed_d;
  logic [4:0]  attempts_d;
  logic        taken_q;
  logic        take1;
  logic        accept0;
  logic        accept1;
  outcome_t    outcome0;
  outcome_t    [SHORTS-1:0] outcome_short;
  outcome_t    outcome1;
  logic        crc_errors;
  logic [2:0]  framing_errors;
  logic [2:0]  header_errors;
  logic [2:0]  sequence_errors;
  logic [2:0]  duplicates;
  logic [2:0]  gaps;
  logic        accepted_frames;
  logic [4:0]  limit;

  assign limit = (limit_q == 4'd0) ? 5'd16 : 5'(limit_q);

  // Classify the later frames against E before and after the open frame is accepted
  // Both are worked out from registers, so that the first decision only selects between them.
  // The open frame keeps the class it got at its start, since only its own end moves E.
  sequence_class_t class1;
  sequence_class_t class1_direct;
  sequence_class_t class1_chained;
  logic [15:0]     next0;
  logic [15:0]     next1;

  assign class1_direct = classify(result_sequence - expected_q);
  assign class1_chained = classify(result_sequence - open_sequence_q - 16'd1);
  assign next0 = open_sequence_q + 16'd1;
  assign next1 = result_sequence + 16'd1;

  // Read the fields of the frames cut within the record from their start blocks
  logic [SHORTS-1:0][3:0]         short_source;
  logic [SHORTS-1:0][15:0]        short_sequence;
  logic [SHORTS-1:0][11:0]        short_length;
  sequence_class_t [SHORTS-1:0]   class_short_direct;
  sequence_class_t [SHORTS-1:0]   class_short_chained;

  for (genvar i = 0; i < SHORTS; i++) begin : g_short
    assign short_source[i] = result_data[64*i+8 +: 4];
    assign short_sequence[i] = result_data[64*i+16 +: 16];
    assign short_length[i] = result_data[64*i+32 +: 12];
    assign class_short_direct[i] = classify(short_sequence[i] - expected_q);
    assign class_short_chained[i] = classify(short_sequence[i] - open_sequence_q - 16'd1);
  end

  // Sum up the cut frames for either E, all lanes at once
  typedef struct packed {
    logic [SHORTS-1:0] restart_before;
    logic              gap;
    logic              request;
    logic [2:0]        shorts;
    logic [2:0]        duplicates;
    logic [2:0]        out_of_sequence;
  } short_summary_t;

  function automatic short_summary_t summarize(input sequence_class_t [SHORTS-1:0] band,
                                               input logic [SHORTS-1:0] present, input logic known);
    short_summary_t result;
    logic           restart_seen;
    logic           duplicate;
    result = '0;
    restart_seen = 1'b0;
    for (int i = 0; i < SHORTS; i++) begin
      duplicate = known & band[i].duplicate;
      result.restart_before[i] = restart_seen;
      if (present[i]) begin
        result.shorts = result.shorts + 3'd1;
        result.duplicates = result.duplicates + 3'(duplicate);
        if (~restart_seen & ~duplicate & ~band[i].restart) begin
          result.request = 1'b1;
          result.out_of_sequence = result.out_of_sequence + {2'b00, ~band[i].expected};
        end
        restart_seen = restart_seen | band[i].restart;
      end
    end
    result.gap = restart_seen;
    return result;
  endfunction

  short_summary_t    short_direct;
  short_summary_t    short_chained;
  short_summary_t    short_chosen;
  logic              short_gap;
  logic [SHORTS-1:0] short_present;

  assign short_present = {SHORTS{result_valid}} & result_shorts;
  assign short_direct = summarize(class_short_direct, short_present, known_q);
  assign short_chained = summarize(class_short_chained, short_present, 1'b1);

  always_comb begin
    logic direct;
    logic owned;
    sequence_class_t class_short;

    synchronized_d = synchronized_q;
    known_d = known_q;
    expected_d = expected_q;
    load_d = 1'b0;
    withdraw = 1'b0;
    withdrawn_d = withdrawn_q;
    timing_d = timing_q;
    elapsed_d = elapsed_q + 16'd1;
    attempts_d = attempts_q;
    take1 = 1'b0;
    accept0 = 1'b0;
    accept1 = 1'b0;
    crc_errors = 1'b0;
    framing_errors = '0;
    header_errors = '0;
    sequence_errors = '0;
    duplicates = '0;
    gaps = '0;
    accepted_frames = 1'b0;

    // Time the request the PHY took in the previous cycle, unless it was withdrawn
    if (taken_q & kept_q) begin
      timing_d = 1'b1;
      elapsed_d = 16'd1;
      attempts_d = attempts_q + 5'd1;
    end

    // Find the owned request, and where a new one goes
    // A request made while the port and the request register are empty is presented even if it is
    // withdrawn later in the same cycle, as a request already presented would be. One made behind a
    // withdrawn request waits in the request register, and a withdrawal drops it unseen.
    direct = ~phy_retry_valid & ~load_q;
    owned = load_q & phy_retry_valid | (load_q | phy_retry_valid) & ~withdrawn_q | timing_d;

    // Make the tracker unsynchronized on software's request
    if (resync_q) begin
      synchronized_d = 1'b0;
      withdraw = 1'b1;
      withdrawn_d = 1'b1;
      owned = 1'b0;
    end

    // Decide the end of the open frame
    outcome0 = judge(open_class_q, synchronized_d, known_q, result_failed0, result_match, open_take_q);
    if (result_valid & result_end0) begin
      crc_errors = ~result_match & ~result_failed0;
      framing_errors = 3'(result_failed0);
      sequence_errors = 3'(outcome0.out_of_sequence);
      duplicates = 3'(outcome0.duplicate);
      gaps = 3'(outcome0.gap);
      accept0 = outcome0.accept;
      if (outcome0.gap) begin
        synchronized_d = 1'b0;
      end
      if (outcome0.accept) begin
        accepted_frames = 1'b1;
        synchronized_d = 1'b1;
        known_d = 1'b1;
        expected_d = next0;
      end
      if (outcome0.gap | outcome0.accept) begin
        withdraw = 1'b1;
        withdrawn_d = 1'b1;
        owned = 1'b0;
        load_d = load_d & direct;
      end
      if (outcome0.request & ~owned) begin
        load_d = 1'b1;
        owned = 1'b1;
        withdrawn_d = withdrawn_d & ~direct;
      end
    end

    // Decide the frames that start and fail in this record
    // None of them is accepted, so E stays as the open frame leaves it. The first one in the restart
    // band records the gap and unsynchronizes the tracker, and only those before it can request.
    short_chosen = accept0 ? short_chained : short_direct;
    short_gap = synchronized_d & short_chosen.gap;
    for (int i = 0; i < SHORTS; i++) begin
      class_short = accept0 ? class_short_chained[i] : class_short_direct[i];
      outcome_short[i] = judge(class_short, synchronized_d & ~short_chosen.restart_before[i], known_d,
                               1'b1, 1'b0, 1'b0);
    end
    framing_errors = framing_errors + short_chosen.shorts;
    duplicates = duplicates + short_chosen.duplicates;
    gaps = gaps + 3'(short_gap);
    if (synchronized_d) begin
      sequence_errors = sequence_errors + short_chosen.out_of_sequence;
    end
    if (synchronized_d & short_chosen.request & ~owned) begin
      load_d = 1'b1;
      owned = 1'b1;
      withdrawn_d = withdrawn_d & ~direct;
    end
    if (short_gap) begin
      synchronized_d = 1'b0;
      withdraw = 1'b1;
      withdrawn_d = 1'b1;
      owned = 1'b0;
      load_d = load_d & direct;
    end

    // Count faults outside frames and request the expected frame
    for (int i = 0; i < BLOCKS; i++) begin
      header_errors = header_errors + 3'(result_header_faults[i]);
      framing_errors = framing_errors + 3'(result_framing_faults[i]);
    end
    if (result_valid & ((|result_header_faults) | (|result_framing_faults))) begin
      if (synchronized_d & ~owned) begin
        load_d = 1'b1;
        owned = 1'b1;
        withdrawn_d = withdrawn_d & ~direct;
      end
    end

    // Judge the start of the next frame
    class1 = accept0 ? class1_chained : class1_direct;
    take1 = synchronized_d ? (class1.expected | class1.restart) : ~(known_d & class1.duplicate);

    // Decide a frame that starts and ends in this record
    outcome1 = judge(class1, synchronized_d, known_d, 1'b0, result_match, take1);
    if (result_valid & result_start & result_end1) begin
      crc_errors = crc_errors | ~result_match;
      sequence_errors = sequence_errors + 3'(outcome1.out_of_sequence);
      duplicates = duplicates + 3'(outcome1.duplicate);
      gaps = gaps + 3'(outcome1.gap);
      accept1 = outcome1.accept;
      if (outcome1.gap) begin
        synchronized_d = 1'b0;
      end
      if (outcome1.accept) begin
        accepted_frames = 1'b1;
        synchronized_d = 1'b1;
        known_d = 1'b1;
        expected_d = next1;
      end
      if (outcome1.gap | outcome1.accept) begin
        withdraw = 1'b1;
        withdrawn_d = 1'b1;
        owned = 1'b0;
        load_d = load_d & direct;
      end
      if (outcome1.request & ~owned) begin
        load_d = 1'b1;
        owned = 1'b1;
        withdrawn_d = withdrawn_d & ~direct;
      end
    end

    // Drop the timer of a withdrawn request
    if (withdraw) begin
      timing_d = 1'b0;
      attempts_d = '0;
    end

    // Repeat the request when its timer runs out, or give up after the limit
    // The timer counts from the cycle after the take, and a timeout of zero runs out at once.
    if (timing_d & (timing_q ? (elapsed_q >= timeout_q) : (timeout_q == 16'd0))) begin
      timing_d = 1'b0;
      if (attempts_d >= limit) begin
        gaps = 3'd1;
        synchronized_d = 1'b0;
        withdraw = 1'b1;
        withdrawn_d = 1'b1;
        attempts_d = '0;
      end else begin
        load_d = 1'b1;
        withdrawn_d = 1'b0;
      end
    end

    // Request E as it stood when the request was made
    // Only the open frame's acceptance moves E before a later request in the same cycle.
    load_sequence_d = accept0 ? next0 : expected_q;
  end

  // Gate the clock while no record, request, timer, count, sweep or read is in flight
  logic enable_q;
  logic gated_clock;
  logic busy;
  logic x1_q;
  logic y1_q;
  logic x2_q;
  logic y2_q;
  logic [SHORTS-1:0] short1_q;
  logic [SHORTS-1:0] short2_q;
  logic sweep_q;
  logic read_issued_q;
  logic [COUNT_BITS-1:0] count_q;

  assign busy = load_q | phy_retry_valid | taken_q | timing_q | sweep_q | read_issued_q
              | start_valid | answer_due_q | carry_q | x1_q | y1_q | x2_q | y2_q
              | (|short1_q) | (|short2_q) | (count_q != '0);

  always_ff @(posedge core_clk) begin
    enable_q <= ~reset_n | result_wake | result_valid | resynchronize | resync_q | table_read_request | busy;
  end

  suva_clock_gate u_clock_gate (
    .clock       (core_clk),
    .enable      (enable_q),
    .test_enable (scan_en),
    .gated_clock (gated_clock)
  );

  // Take the timer settings into registers
  // The settings come from the spine unregistered and reach far into the decision. A write takes
  // effect one cycle after it reaches the port, so a timer that runs out in that cycle still
  // sees the old value. The gated clock runs in the cycle before every cycle that reads them.
  always_ff @(posedge gated_clock) begin
    timeout_q <= retry_timeout;
    limit_q <= retry_limit;
  end

  // Hold the tracker state
  always_ff @(posedge gated_clock) begin
    if (~reset_n) begin
      synchronized_q <= 1'b0;
      known_q <= 1'b0;
      expected_q <= '0;
      timing_q <= 1'b0;
      attempts_q <= '0;
      kept_q <= 1'b0;
    end else begin
      synchronized_q <= synchronized_d;
      known_q <= known_d;
      expected_q <= expected_d;
      timing_q <= timing_d;
      attempts_q <= attempts_d;
      kept_q <= ~(withdrawn_q | withdraw);
    end
  end

  always_ff @(posedge gated_clock) begin
    elapsed_q <= elapsed_d;
  end

  // Hold a waiting request in the request register until the PHY takes the withdrawn one
  // The waiting request moves to the port on the edge on which the PHY takes the other, so that it
  // is presented in the next cycle. The withdrawn flag belongs to the port while it holds a request,
  // else to the request register, and a request that waited is owned when it reaches either.
  logic moved;

  assign moved = load_q & (~phy_retry_valid | phy_retry_ready);

  always_ff @(posedge gated_clock) begin
    if (~reset_n) begin
      load_q <= 1'b0;
      withdrawn_q <= 1'b0;
    end else begin
      load_q <= load_d | load_q & ~withdraw & phy_retry_valid & ~phy_retry_ready;
      withdrawn_q <= (phy_retry_valid & phy_retry_ready) ? load_q & withdraw : withdrawn_d;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (load_d) begin
      load_sequence_q <= load_sequence_d;
    end
  end

  // Present the request at the port
  // The ready input reaches only the port, the request register and its withdrawn flag, because it
  // arrives late from the PHY. The port flip-flops run on the free clock, so that the first edge of
  // a reset clears the port whatever state the clock gate powered up in.
  always_ff @(posedge core_clk) begin
    if (~reset_n) begin
      phy_retry_valid <= 1'b0;
      taken_q <= 1'b0;
    end else begin
      phy_retry_valid <= load_q | phy_retry_valid & ~phy_retry_ready;
      taken_q <= phy_retry_valid & phy_retry_ready;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (moved) begin
      phy_retry_seq <= load_sequence_q;
    end
  end

  // Keep the fields of the frame that stays open
  always_ff @(posedge gated_clock) begin
    if (result_valid & result_start & ~result_end1) begin
      open_take_q <= take1;
      open_class_q <= class1;
      open_source_q <= result_source;
      open_sequence_q <= result_sequence;
      open_length_q <= result_length;
    end
  end

  // Send frame events to capture
  logic [64*BLOCKS-1:0] shifted;

  always_comb begin
    shifted = result_data;
    for (int i = 1; i <= BLOCKS; i++) begin
      if (result_first1 == 3'(i)) begin
        shifted = result_data >> (64 * i);
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    if (~reset_n) begin
      start_valid <= 1'b0;
      payload_valid <= '0;
      end_valid <= 1'b0;
      carry_q <= 1'b0;
      answer_due_q <= 1'b0;
    end else begin
      start_valid <= result_valid & result_start;
      payload_valid[0] <= result_valid & (result_count0 != '0);
      payload_valid[1] <= result_valid & result_start & (result_count1 != '0);
      end_valid <= result_valid & result_end0 | carry_q;
      carry_q <= result_valid & result_start & result_end1;
      answer_due_q <= start_valid;
    end
  end

  always_ff @(posedge gated_clock) begin
    start_source <= result_source;
    start_length <= result_length;
    start_take <= take1;
    payload_data <= {shifted, result_data};
    payload_count <= {result_count1, result_count0};
    end_accept <= (result_valid & result_end0) ? accept0 : carry_accept_q;
    carry_accept_q <= accept1;
  end

  assign event_wake = result_valid | carry_q;

  // Hold capture's answer for the table record of the frame
  always_ff @(posedge gated_clock) begin
    if (answer_due_q) begin
      room_q <= start_room;
      address_q <= start_address;
    end
  end

  // Count events
  // A record can decide up to BLOCKS frames, and every count goes to the registers in full.
  always_ff @(posedge gated_clock) begin
    if (~reset_n) begin
      accepted_event <= 1'b0;
      crc_error_event <= 1'b0;
      header_error_count <= '0;
      framing_error_count <= '0;
      sequence_error_count <= '0;
      duplicate_count <= '0;
      sequence_gap_count <= '0;
      retry_request_event <= 1'b0;
    end else begin
      accepted_event <= accepted_frames;
      crc_error_event <= crc_errors;
      header_error_count <= result_valid ? header_errors : 3'd0;
      framing_error_count <= result_valid ? framing_errors : 3'd0;
      sequence_error_count <= sequence_errors;
      duplicate_count <= duplicates;
      sequence_gap_count <= gaps;
      retry_request_event <= taken_q;
    end
  end

  // Delay table records until capture has answered their start events
  // Slot x is the frame open at the record's start, the shorts are the frames cut within the
  // record, and slot y is a frame that starts and ends in it.
  fields_t                    x1_fields_q;
  logic                       x1_accept_q;
  fields_t                    x2_fields_q;
  logic                       x2_accept_q;
  fields_t                    y1_fields_q;
  logic                       y1_accept_q;
  fields_t                    y2_fields_q;
  logic                       y2_accept_q;
  fields_t [SHORTS-1:0]       short1_fields_q;
  fields_t [SHORTS-1:0]       short2_fields_q;

  always_ff @(posedge gated_clock) begin
    if (~reset_n) begin
      x1_q <= 1'b0;
      y1_q <= 1'b0;
      x2_q <= 1'b0;
      y2_q <= 1'b0;
      short1_q <= '0;
      short2_q <= '0;
    end else begin
      x1_q <= result_valid & result_end0;
      y1_q <= result_valid & result_start & result_end1;
      short1_q <= result_valid ? result_shorts : '0;
      x2_q <= x1_q;
      y2_q <= y1_q;
      short2_q <= short1_q;
    end
  end

  always_ff @(posedge gated_clock) begin
    x1_fields_q <= {outcome0.status, open_source_q, open_sequence_q, open_length_q};
    x1_accept_q <= accept0;
    y1_fields_q <= {outcome1.status, result_source, result_sequence, result_length};
    y1_accept_q <= accept1;
    for (int i = 0; i < SHORTS; i++) begin
      short1_fields_q[i] <= {outcome_short[i].status, short_source[i], short_sequence[i], short_length[i]};
    end
    x2_fields_q <= x1_fields_q;
    x2_accept_q <= x1_accept_q;
    y2_fields_q <= y1_fields_q;
    y2_accept_q <= y1_accept_q;
    short2_fields_q <= short1_fields_q;
  end

  // Resolve overflow drops and order the records as they were decided
  // The frame of slot x started in an earlier record, so its answer is held in room_q.
  // The frame of slot y started in the same record, and its answer arrives now.
  logic                    drop_x;
  logic                    drop_y;
  record_t [SLOTS-1:0]     slot_record;
  logic [SLOTS-1:0]        slot_valid;

  assign drop_x = x2_accept_q & ~room_q;
  assign drop_y = y2_accept_q & ~start_room;

  always_comb begin
    slot_valid[0] = x2_q;
    slot_record[0].fields = x2_fields_q;
    slot_record[0].address = (x2_accept_q & ~drop_x) ? address_q : 17'd0;
    if (drop_x) begin
      slot_record[0].fields.status = TABLE_STATUS_OVERFLOW;
    end
    for (int i = 0; i < SHORTS; i++) begin
      slot_valid[i + 1] = short2_q[i];
      slot_record[i + 1].fields = short2_fields_q[i];
      slot_record[i + 1].address = 17'd0;
    end
    slot_valid[SLOTS - 1] = y2_q;
    slot_record[SLOTS - 1].fields = y2_fields_q;
    slot_record[SLOTS - 1].address = (y2_accept_q & ~drop_y) ? start_address : 17'd0;
    if (drop_y) begin
      slot_record[SLOTS - 1].fields.status = TABLE_STATUS_OVERFLOW;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (~reset_n) begin
      overflow_drop_event <= 1'b0;
    end else begin
      overflow_drop_event <= x2_q & drop_x | y2_q & drop_y;
    end
  end

  // Queue records for the table's single port
  // The port writes one record a cycle and a phase decides at most BLOCKS frames, so records wait
  // here. Position p of the queue is row p / BLOCKS of bank p mod BLOCKS, and the records of one cycle
  // go to consecutive banks, so every bank takes at most one write a cycle. A record that would leave
  // more than DEPTH waiting after this cycle's write is lost.
  localparam int QUEUE_ROWS = DEPTH / BLOCKS;
  localparam int BANK_BITS = $clog2(BLOCKS);

  logic                              write_table;
  logic [SLOTS-1:0]                  push;
  logic [COUNT_BITS-1:0]             pushes;
  record_t [BLOCKS-1:0]              place_record;
  logic [BLOCKS-1:0]                 place_valid;

  assign write_table = ~sweep_q & (count_q != '0);

  // Rank the records of this cycle in decision order
  always_comb begin
    logic [COUNT_BITS-1:0] free;
    logic [2:0]            rank;
    free = COUNT_BITS'(DEPTH) - count_q + COUNT_BITS'(write_table);
    rank = '0;
    place_record = '0;
    place_valid = '0;
    for (int j = 0; j < SLOTS; j++) begin
      push[j] = slot_valid[j] & (COUNT_BITS'(rank) < free) & (rank < 3'(BLOCKS));
      for (int k = 0; k < BLOCKS; k++) begin
        if (push[j] & (rank == 3'(k))) begin
          place_valid[k] = 1'b1;
          place_record[k] = place_record[k] | slot_record[j];
        end
      end
      rank = rank + 3'(slot_valid[j]);
    end
    pushes = '0;
    for (int k = 0; k < BLOCKS; k++) begin
      pushes = pushes + COUNT_BITS'(place_valid[k]);
    end
  end

  // Hold the pointers as a bank number and a one-hot row
  logic [BANK_BITS-1:0]  head_bank_q;
  logic [QUEUE_ROWS-1:0] head_row_q;
  logic [BANK_BITS-1:0]  tail_bank_q;
  logic [QUEUE_ROWS-1:0] tail_row_q;
  logic [QUEUE_ROWS-1:0] tail_row_next;
  logic [QUEUE_ROWS-1:0] head_row_next;
  logic [BANK_BITS:0]    tail_sum;
  logic [BANK_BITS:0]    head_sum;

  assign tail_row_next = {tail_row_q[QUEUE_ROWS-2:0], tail_row_q[QUEUE_ROWS-1]};
  assign head_row_next = {head_row_q[QUEUE_ROWS-2:0], head_row_q[QUEUE_ROWS-1]};
  assign tail_sum = (BANK_BITS + 1)'(tail_bank_q) + (BANK_BITS + 1)'(pushes);
  assign head_sum = (BANK_BITS + 1)'(head_bank_q) + (BANK_BITS + 1)'(write_table);

  always_ff @(posedge gated_clock) begin
    if (~reset_n) begin
      head_bank_q <= '0;
      head_row_q <= QUEUE_ROWS'(1);
      tail_bank_q <= '0;
      tail_row_q <= QUEUE_ROWS'(1);
      count_q <= '0;
    end else begin
      head_bank_q <= BANK_BITS'(head_sum);
      head_row_q <= head_sum[BANK_BITS] ? head_row_next : head_row_q;
      tail_bank_q <= BANK_BITS'(tail_sum);
      tail_row_q <= tail_sum[BANK_BITS] ? tail_row_next : tail_row_q;
      count_q <= count_q + pushes - COUNT_BITS'(write_table);
    end
  end

  // Write each bank from its place in this cycle's order
  // Bank b takes place (b - tail) mod BLOCKS, in the tail's row if b is at or after the tail's bank
  // and else in the next row. Each row of a bank has its own clock gate, so the entries need no
  // hold multiplexers. The gate enables are decoded in this cycle rather than registered, because
  // they settle early enough to allow for the gate's earlier clock.
  record_t [BLOCKS-1:0][QUEUE_ROWS-1:0] bank_q;
  record_t [BLOCKS-1:0]                  head_entry;
  record_t                               head_record;

  for (genvar b = 0; b < BLOCKS; b++) begin : g_bank
    logic [BANK_BITS-1:0]  place;
    logic                  bank_write;
    logic [QUEUE_ROWS-1:0] write_row;
    record_t               bank_record;
    logic [QUEUE_ROWS-1:0] row_enable;
    logic [QUEUE_ROWS-1:0] row_clock;

    assign place = BANK_BITS'(b) - tail_bank_q;
    assign bank_write = place_valid[place];
    assign bank_record = place_record[place];
    assign write_row = (BANK_BITS'(b) < tail_bank_q) ? tail_row_next : tail_row_q;
    assign row_enable = {QUEUE_ROWS{~reset_n}} | {QUEUE_ROWS{enable_q & bank_write}} & write_row;

    for (genvar r = 0; r < QUEUE_ROWS; r++) begin : g_row
      suva_clock_gate u_row_gate (
        .clock       (core_clk),
        .enable      (row_enable[r]),
        .test_enable (scan_en),
        .gated_clock (row_clock[r])
      );

      always_ff @(posedge row_clock[r]) begin
        bank_q[b][r] <= bank_record;
      end
    end

    // Read the head row of the bank
    always_comb begin
      head_entry[b] = '0;
      for (int r = 0; r < QUEUE_ROWS; r++) begin
        head_entry[b] = head_entry[b] | ({$bits(record_t){head_row_q[r]}} & bank_q[b][r]);
      end
    end
  end

  always_comb begin
    head_record = head_entry[0];
    for (int b = 1; b < BLOCKS; b++) begin
      if (head_bank_q == BANK_BITS'(b)) begin
        head_record = head_entry[b];
      end
    end
  end

  // Sweep the table after reset
  logic [7:0] sweep_index_q;

  always_ff @(posedge gated_clock) begin
    if (~reset_n) begin
      sweep_q <= 1'b1;
      sweep_index_q <= '0;
      sweep_done <= 1'b0;
    end else if (sweep_q) begin
      sweep_index_q <= sweep_index_q + 8'd1;
      if (sweep_index_q == 8'(RETRY_TABLE_ENTRIES - 1)) begin
        sweep_q <= 1'b0;
        sweep_done <= 1'b1;
      end
    end
  end

  // Drive the table port: sweep, then queued records, then a register read in a free cycle
  logic        table_enable;
  logic        table_write;
  logic [7:0]  table_address;
  logic [63:0] table_data;
  logic        read_issue;

  assign read_issue = table_read_request & ~read_issued_q & ~sweep_q & (count_q == '0);

  always_comb begin
    table_enable = sweep_q | write_table | read_issue;
    table_write = sweep_q | write_table;
    table_data = '0;
    if (~sweep_q) begin
      table_data[63] = 1'b1;
      table_data[62:60] = head_record.fields.status;
      table_data[51:48] = head_record.fields.source;
      table_data[47:32] = head_record.fields.sequence_number;
      table_data[31:20] = head_record.fields.length;
      table_data[16:0] = head_record.address;
    end
    if (sweep_q) begin
      table_address = sweep_index_q;
    end else if (write_table) begin
      table_address = head_record.fields.sequence_number[7:0];
    end else begin
      table_address = table_index;
    end
  end

  suva_sram_256x64 u_table (
    .clock        (gated_clock),
    .enable       (table_enable),
    .write_enable (table_write),
    .address      (table_address),
    .write_data   (table_data),
    .read_data    (table_read_data)
  );

  always_ff @(posedge gated_clock) begin
    if (~reset_n) begin
      read_issued_q <= 1'b0;
    end else begin
      read_issued_q <= read_issue;
    end
  end

  assign table_read_done = read_issued_q;

  // Report the tracker state
  assign synchronized = synchronized_q;
  assign expected_sequence = expected_q;
  assign request_outstanding = load_q & phy_retry_valid | (load_q | phy_retry_valid) & ~withdrawn_q
                             | taken_q & kept_q | timing_q;

endmodule
