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
  input  logic                              result_short,
  input  logic [3:0]                        result_short_source,
  input  logic [15:0]                       result_short_sequence,
  input  logic [11:0]                       result_short_length,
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
  localparam int DEPTH = 4;
  localparam int INDEX_BITS = 2;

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
  // The end of the frame open at the record's start is decided first, then a frame cut within the
  // record and faults, then the start of the next frame, whose verdict sees the first decisions in
  // the same cycle.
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
  outcome_t    outcome_short;
  outcome_t    outcome1;
  logic        crc_errors;
  logic [2:0]  framing_errors;
  logic [2:0]  header_errors;
  logic [2:0]  sequence_errors;
  logic [2:0]  duplicates;
  logic [2:0]  gaps;
  logic        accepted_frames;
  logic        record_x;
  logic        record_y;
  logic [2:0]  status_y;
  logic        accept_y;
  logic [3:0]  source_y;
  logic [15:0] sequence_y;
  logic [11:0] length_y;
  logic [4:0]  limit;

  assign limit = (limit_q == 4'd0) ? 5'd16 : 5'(limit_q);

  // Classify the later frames against E before and after the open frame is accepted
  // Both are worked out from registers, so that the first decision only selects between them.
  // The open frame keeps the class it got at its start, since only its own end moves E.
  sequence_class_t class1;
  sequence_class_t class1_direct;
  sequence_class_t class1_chained;
  sequence_class_t class_short;
  sequence_class_t class_short_direct;
  sequence_class_t class_short_chained;
  logic [15:0]     next0;
  logic [15:0]     next1;

  assign class1_direct = classify(result_sequence - expected_q);
  assign class1_chained = classify(result_sequence - open_sequence_q - 16'd1);
  assign class_short_direct = classify(result_short_sequence - expected_q);
  assign class_short_chained = classify(result_short_sequence - open_sequence_q - 16'd1);
  assign next0 = open_sequence_q + 16'd1;
  assign next1 = result_sequence + 16'd1;

  always_comb begin
    logic direct;
    logic owned;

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

    // Decide a frame that starts and fails in this record
    class_short = accept0 ? class_short_chained : class_short_direct;
    outcome_short = judge(class_short, synchronized_d, known_d, 1'b1, 1'b0, 1'b0);
    if (result_valid & result_short) begin
      framing_errors = framing_errors + 3'd1;
      sequence_errors = sequence_errors + 3'(outcome_short.out_of_sequence);
      duplicates = duplicates + 3'(outcome_short.duplicate);
      gaps = gaps + 3'(outcome_short.gap);
      if (outcome_short.gap) begin
        synchronized_d = 1'b0;
        withdraw = 1'b1;
        withdrawn_d = 1'b1;
        owned = 1'b0;
        load_d = load_d & direct;
      end
      if (outcome_short.request & ~owned) begin
        load_d = 1'b1;
        owned = 1'b1;
        withdrawn_d = withdrawn_d & ~direct;
      end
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

    // Pick the second table record of the cycle
    record_x = result_valid & result_end0;
    record_y = result_valid & (result_short | result_start & result_end1);
    if (result_short) begin
      status_y = outcome_short.status;
      accept_y = outcome_short.accept;
      source_y = result_short_source;
      sequence_y = result_short_sequence;
      length_y = result_short_length;
    end else begin
      status_y = outcome1.status;
      accept_y = accept1;
      source_y = result_source;
      sequence_y = result_sequence;
      length_y = result_length;
    end
  end

  // Gate the clock while no record, request, timer, count, sweep or read is in flight
  logic enable_q;
  logic gated_clock;
  logic busy;
  logic x1_q;
  logic y1_q;
  logic x2_q;
  logic y2_q;
  logic sweep_q;
  logic read_issued_q;
  logic [INDEX_BITS:0] count_q;

  assign busy = load_q | phy_retry_valid | taken_q | timing_q | sweep_q | read_issued_q
              | start_valid | answer_due_q | carry_q | x1_q | y1_q | x2_q | y2_q | (count_q != '0);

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
  // A record can decide several frames of one band, and every count goes to the registers in full.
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
  logic [2:0]  x1_status_q;
  logic        x1_accept_q;
  logic [3:0]  x1_source_q;
  logic [15:0] x1_sequence_q;
  logic [11:0] x1_length_q;
  logic [2:0]  y1_status_q;
  logic        y1_accept_q;
  logic [3:0]  y1_source_q;
  logic [15:0] y1_sequence_q;
  logic [11:0] y1_length_q;
  logic [2:0]  x2_status_q;
  logic        x2_accept_q;
  logic [3:0]  x2_source_q;
  logic [15:0] x2_sequence_q;
  logic [11:0] x2_length_q;
  logic [2:0]  y2_status_q;
  logic        y2_accept_q;
  logic [3:0]  y2_source_q;
  logic [15:0] y2_sequence_q;
  logic [11:0] y2_length_q;

  always_ff @(posedge gated_clock) begin
    if (~reset_n) begin
      x1_q <= 1'b0;
      y1_q <= 1'b0;
      x2_q <= 1'b0;
      y2_q <= 1'b0;
    end else begin
      x1_q <= record_x;
      y1_q <= record_y;
      x2_q <= x1_q;
      y2_q <= y1_q;
    end
  end

  always_ff @(posedge gated_clock) begin
    x1_status_q <= outcome0.status;
    x1_accept_q <= accept0;
    x1_source_q <= open_source_q;
    x1_sequence_q <= open_sequence_q;
    x1_length_q <= open_length_q;
    y1_status_q <= status_y;
    y1_accept_q <= accept_y;
    y1_source_q <= source_y;
    y1_sequence_q <= sequence_y;
    y1_length_q <= length_y;
    x2_status_q <= x1_status_q;
    x2_accept_q <= x1_accept_q;
    x2_source_q <= x1_source_q;
    x2_sequence_q <= x1_sequence_q;
    x2_length_q <= x1_length_q;
    y2_status_q <= y1_status_q;
    y2_accept_q <= y1_accept_q;
    y2_source_q <= y1_source_q;
    y2_sequence_q <= y1_sequence_q;
    y2_length_q <= y1_length_q;
  end

  // Resolve overflow drops and format the entries
  // The first record's frame started in an earlier record, so its answer is held in room_q.
  // The second record's frame started in the same record, and its answer arrives now.
  logic [63:0] entry_x;
  logic [63:0] entry_y;
  logic        drop_x;
  logic        drop_y;

  assign drop_x = x2_accept_q & ~room_q;
  assign drop_y = y2_accept_q & ~start_room;

  always_comb begin
    entry_x = '0;
    entry_x[63] = 1'b1;
    entry_x[62:60] = drop_x ? TABLE_STATUS_OVERFLOW : x2_status_q;
    entry_x[51:48] = x2_source_q;
    entry_x[47:32] = x2_sequence_q;
    entry_x[31:20] = x2_length_q;
    entry_x[16:0] = (x2_accept_q & ~drop_x) ? address_q : 17'd0;
    entry_y = '0;
    entry_y[63] = 1'b1;
    entry_y[62:60] = drop_y ? TABLE_STATUS_OVERFLOW : y2_status_q;
    entry_y[51:48] = y2_source_q;
    entry_y[47:32] = y2_sequence_q;
    entry_y[31:20] = y2_length_q;
    entry_y[16:0] = (y2_accept_q & ~drop_y) ? start_address : 17'd0;
  end

  always_ff @(posedge gated_clock) begin
    if (~reset_n) begin
      overflow_drop_event <= 1'b0;
    end else begin
      overflow_drop_event <= x2_q & drop_x | y2_q & drop_y;
    end
  end

  // Queue entries for the table's single port
  // Two records can arrive in one cycle and the table takes one, so a few wait here. A record
  // that finds the queue full is lost, which takes a frame that starts and fails within a phase
  // in several phases running.
  logic [DEPTH-1:0][63:0]     queue_q;
  logic [INDEX_BITS-1:0]     head_q;
  logic [INDEX_BITS-1:0]     tail_q;
  logic                       write_table;
  logic                       push_x;
  logic                       push_y;
  logic [INDEX_BITS:0]       count_d;

  assign write_table = ~sweep_q & (count_q != '0);
  assign push_x = x2_q & (count_q < 3'(DEPTH));
  assign push_y = y2_q & (count_q + 3'(push_x) < 3'(DEPTH));

  always_comb begin
    count_d = count_q + 3'(push_x) + 3'(push_y) - 3'(write_table);
  end

  always_ff @(posedge gated_clock) begin
    if (~reset_n) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
    end else begin
      head_q <= head_q + 2'(write_table);
      tail_q <= tail_q + 2'(push_x) + 2'(push_y);
      count_q <= count_d;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (push_x) begin
      queue_q[tail_q] <= entry_x;
    end
    if (push_y) begin
      queue_q[tail_q + 2'(push_x)] <= entry_y;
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
    table_data = sweep_q ? 64'd0 : queue_q[head_q];
    if (sweep_q) begin
      table_address = sweep_index_q;
    end else if (write_table) begin
      table_address = queue_q[head_q][39:32];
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
