// Frame delineation

module link_frame
  import suva_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              reset_n,
  input  logic                              scan_en,

  input  logic                              block_valid,
  input  logic [2*BLOCKS_PER_CYCLE-1:0]     block_header,
  input  logic [64*BLOCKS_PER_CYCLE-1:0]    block_payload,
  input  logic                              link_aligned,
  input  logic                              frame_wake,

  output logic                              record_wake,
  output logic                              record_valid,
  output logic [64*BLOCKS_PER_CYCLE-1:0]    record_data,
  output logic [8*BLOCKS_PER_CYCLE-1:0]     record_check0,
  output logic [8*BLOCKS_PER_CYCLE-1:0]     record_check1,
  output logic [8*BLOCKS_PER_CYCLE-1:0]     record_invert1,
  output logic                              record_open0,
  output logic [5:0]                        record_count0,
  output logic                              record_end0,
  output logic                              record_failed0,
  output logic                              record_start,
  output logic [3:0]                        record_source,
  output logic [15:0]                       record_sequence,
  output logic [11:0]                       record_length,
  output logic [2:0]                        record_first1,
  output logic [5:0]                        record_count1,
  output logic                              record_end1,
  output logic [4:0]                        record_zeros,
  output logic [BLOCKS_PER_CYCLE-2:0]       record_shorts,
  output logic [BLOCKS_PER_CYCLE-1:0]       record_header_faults,
  output logic [BLOCKS_PER_CYCLE-1:0]       record_framing_faults
);

  localparam int BLOCKS = BLOCKS_PER_CYCLE;
  localparam int BYTES = 8 * BLOCKS;

  // Build the header check matrix
  // Row i holds the bits of payload bytes 1 to 5 that fold into check bit i.
  function automatic logic [7:0][39:0] header_matrix();
    logic [7:0][39:0] state;
    logic [39:0] feedback;
    state = '0;
    for (int b = 0; b < 5; b++) begin
      for (int k = 0; k < 8; k++) begin
        state[k][8*b+k] = ~state[k][8*b+k];
      end
      for (int s = 0; s < 8; s++) begin
        feedback = state[0];
        for (int j = 0; j < 7; j++) begin
          state[j] = state[j+1];
        end
        state[7] = '0;
        for (int j = 0; j < 8; j++) begin
          if (HEADER_CRC_POLY[j]) begin
            state[j] = state[j] ^ feedback;
          end
        end
      end
    end
    return state;
  endfunction

  localparam logic [7:0][39:0] HEADER_MATRIX = header_matrix();

  // Frame state
  logic        open_q;
  logic [11:0] left_q;
  logic        open_d;
  logic [11:0] left_d;

  // Classify blocks
  logic [BLOCKS-1:0]       is_data;
  logic [BLOCKS-1:0]       is_control;
  logic [BLOCKS-1:0]       is_start;
  logic [BLOCKS-1:0]       is_unknown;
  logic [BLOCKS-1:0]       header_pass;
  logic [BLOCKS-1:0][11:0] length;

  for (genvar i = 0; i < BLOCKS; i++) begin : g_block
    logic [63:0] payload;
    logic [7:0]  syndrome;
    logic [15:0] length_field;

    assign payload = block_payload[64*i +: 64];
    assign is_data[i] = block_header[2*i +: 2] == HEADER_DATA;
    assign is_control[i] = block_header[2*i +: 2] == HEADER_CONTROL;
    assign is_start[i] = is_control[i] & (payload[7:0] == TYPE_START);
    assign is_unknown[i] = is_control[i] & (payload[7:0] != TYPE_START) & (payload[7:0] != TYPE_IDLE);

    // Fold the received check byte into each check bit, so that a pass is a zero syndrome
    for (genvar c = 0; c < 8; c++) begin : g_check
      assign syndrome[c] = ^(payload[47:8] & HEADER_MATRIX[c]) ^ payload[48+c];
    end

    assign length_field = payload[47:32];
    assign length[i] = length_field[11:0];
    assign header_pass[i] = (syndrome == 8'd0)
                          & (payload[15:12] == 4'd0)
                          & (payload[63:56] == 8'd0)
                          & (length_field >= 16'(MIN_PAYLOAD_LENGTH))
                          & (length_field <= 16'(MAX_PAYLOAD_LENGTH));
  end

  // Work out each block as the start of a frame that outlasts the phase
  // Fields are taken from the last control block of the phase before its header check is known,
  // so that the check only decides whether the frame opens. Only the frame end and its zero count
  // wait for the check, because a start block that fails it leaves the zero count to the frame that
  // ends in the phase.
  logic [BLOCKS-1:0]             end1_at;
  logic [BLOCKS-1:0][11:0]       left1_at;
  logic [BLOCKS-1:0][4:0]        zeros1_at;
  logic [BLOCKS-1:0][5:0]        count1_at;
  logic [BLOCKS-1:0][BYTES-1:0]  check1_at;
  logic [BLOCKS-1:0][BYTES-1:0]  invert1_at;

  for (genvar i = 0; i < BLOCKS; i++) begin : g_candidate
    localparam int OFFSET = 8 * (i + 1);
    localparam int ROOM = BYTES - OFFSET;
    logic [12:0] frame_bytes;

    assign frame_bytes = 13'(length[i]) + 13'(TRAILER_BYTES);
    assign end1_at[i] = frame_bytes <= 13'(ROOM);
    assign left1_at[i] = 12'(frame_bytes - 13'(ROOM));
    assign zeros1_at[i] = 5'(13'(ROOM) - frame_bytes);
    assign count1_at[i] = (length[i] > 12'(ROOM)) ? 6'(ROOM) : 6'(length[i]);

    for (genvar b = 0; b < BYTES; b++) begin : g_byte
      if (b >= OFFSET) begin : g_after
        assign check1_at[i][b] = 13'(b - OFFSET) < frame_bytes;
        assign invert1_at[i][b] = (b - OFFSET) < TRAILER_BYTES;
      end else begin : g_before
        assign check1_at[i][b] = 1'b0;
        assign invert1_at[i][b] = 1'b0;
      end
    end
  end

  // Delineate one phase
  // A frame ends at its last data block, or fails at the first control block or invalid
  // header inside it. The frame that outlasts the phase starts at its last control block.
  // Frames that start and fail within the phase are marked at their start blocks, and the
  // tracker reads their fields from the record's data. The last block of a phase never
  // starts such a frame.
  logic                    phase;
  logic [BLOCKS-1:0]       not_data;
  logic [BLOCKS-1:0]       first_break;
  logic [BLOCKS-1:0]       last_break;
  logic [BLOCKS-1:0]       good_start;
  logic [BLOCKS-1:0]       candidate;
  logic [BLOCKS-1:0]       inside0;
  logic [BLOCKS-1:0]       covered;
  logic [BLOCKS-1:0]       short_start;
  logic [BLOCKS-1:0]       header_faults;
  logic [BLOCKS-1:0]       framing_faults;
  logic                    continue0;
  logic                    end0;
  logic                    failed0;
  logic                    start;
  logic [11:0]             start_length;
  logic [3:0]              start_source;
  logic [15:0]             start_sequence;
  logic [2:0]              first1;
  logic [11:0]             left1;
  logic                    end1;
  logic [5:0]              count0;
  logic [5:0]              count1;
  logic [4:0]              zeros;
  logic [BYTES-1:0]        check0;
  logic [BYTES-1:0]        check1;
  logic [BYTES-1:0]        invert1;
  logic                    record_d;

  assign phase = block_valid & link_aligned;
  assign not_data = ~is_data;

  always_comb begin
    logic seen;
    logic covering;
    logic [12:0] payload_left;

    // Find the first and last blocks that are not data
    seen = 1'b0;
    for (int i = 0; i < BLOCKS; i++) begin
      first_break[i] = not_data[i] & ~seen;
      seen = seen | not_data[i];
    end
    seen = 1'b0;
    for (int i = BLOCKS - 1; i >= 0; i--) begin
      last_break[i] = not_data[i] & ~seen;
      seen = seen | not_data[i];
    end
    for (int i = 0; i < BLOCKS; i++) begin
      good_start[i] = phase & is_start[i] & header_pass[i];
      candidate[i] = phase & is_start[i] & last_break[i];
    end

    // Span of the frame open at the phase start
    seen = 1'b0;
    for (int i = 0; i < BLOCKS; i++) begin
      seen = seen | not_data[i];
      inside0[i] = phase & open_q & (left_q > 12'(8 * i)) & ~seen;
    end
    continue0 = phase & open_q & (left_q > 12'(BYTES)) & ~|not_data;
    end0 = open_q & ~link_aligned
         | phase & open_q & ~continue0;
    failed0 = ~link_aligned;
    for (int i = 0; i < BLOCKS; i++) begin
      failed0 = failed0 | first_break[i] & open_q & (left_q > 12'(8 * i));
    end

    // Select the last control block as the start of a frame that outlasts the phase
    start = |(candidate & header_pass);
    start_length = '0;
    start_source = '0;
    start_sequence = '0;
    first1 = '0;
    end1 = 1'b0;
    left1 = '0;
    count1 = '0;
    check1 = '0;
    invert1 = '0;
    zeros = '0;
    for (int i = 0; i < BLOCKS; i++) begin
      start_length = start_length | ({12{candidate[i]}} & length[i]);
      start_source = start_source | ({4{candidate[i]}} & block_payload[64*i+8 +: 4]);
      start_sequence = start_sequence | ({16{candidate[i]}} & block_payload[64*i+16 +: 16]);
      first1 = first1 | ({3{candidate[i]}} & 3'(i + 1));
      end1 = end1 | (candidate[i] & header_pass[i] & end1_at[i]);
      left1 = left1 | ({12{candidate[i]}} & left1_at[i]);
      count1 = count1 | ({6{candidate[i]}} & count1_at[i]);
      check1 = check1 | ({BYTES{candidate[i]}} & check1_at[i]);
      invert1 = invert1 | ({BYTES{candidate[i]}} & invert1_at[i]);
      zeros = zeros | ({5{candidate[i] & header_pass[i] & end1_at[i]}} & zeros1_at[i]);
    end
    if (~end1) begin
      zeros = 5'(12'(BYTES) - left_q);
    end

    // Mark the frames that start and fail within the phase
    for (int i = 0; i < BLOCKS; i++) begin
      short_start[i] = good_start[i] & ~last_break[i];
    end

    // Mark faults outside frames
    // A data block is covered when the last control block before it started a frame.
    covering = 1'b0;
    seen = 1'b0;
    for (int i = 0; i < BLOCKS; i++) begin
      covered[i] = seen & covering;
      if (not_data[i]) begin
        covering = good_start[i];
      end
      seen = seen | not_data[i];
      header_faults[i] = phase & is_start[i] & ~header_pass[i];
      framing_faults[i] = phase & is_data[i] & ~inside0[i] & ~covered[i]
                        | phase & is_unknown[i];
    end

    // Count payload bytes and mark bytes under the trailer check
    payload_left = 13'(left_q) - 13'(TRAILER_BYTES);
    if (~phase | ~open_q | payload_left[12]) begin
      count0 = '0;
    end else if (payload_left > 13'(BYTES)) begin
      count0 = 6'(BYTES);
    end else begin
      count0 = 6'(payload_left);
    end
    for (int b = 0; b < BYTES; b++) begin
      check0[b] = phase & open_q & (left_q > 12'(b));
    end

    // Advance the frame state
    if (~link_aligned) begin
      open_d = 1'b0;
      left_d = left_q;
    end else if (start & ~end1) begin
      open_d = 1'b1;
      left_d = left1;
    end else if (continue0) begin
      open_d = 1'b1;
      left_d = left_q - 12'(BYTES);
    end else begin
      open_d = open_q & ~phase;
      left_d = left_q;
    end

    record_d = end0 | start | (|short_start) | (phase & open_q) | (|header_faults) | (|framing_faults);
  end

  // Gate the clock while no frame is open or due
  logic enable_q;
  logic gated_clock;

  // Wake the CRC stages from a cheap superset of a record, without waiting for the header check
  assign record_wake = open_q | phase & (|is_start | |is_data | |is_unknown);

  always_ff @(posedge core_clk) begin
    enable_q <= ~reset_n | frame_wake | record_wake;
  end

  suva_clock_gate u_clock_gate (
    .clock       (core_clk),
    .enable      (enable_q),
    .test_enable (scan_en),
    .gated_clock (gated_clock)
  );

  // Hold the frame state
  always_ff @(posedge gated_clock) begin
    if (~reset_n) begin
      open_q <= 1'b0;
      left_q <= '0;
    end else begin
      open_q <= open_d;
      left_q <= left_d;
    end
  end

  // Register the phase record
  always_ff @(posedge gated_clock) begin
    if (~reset_n) begin
      record_valid <= 1'b0;
      record_open0 <= 1'b0;
      record_end0 <= 1'b0;
      record_start <= 1'b0;
      record_end1 <= 1'b0;
      record_shorts <= '0;
      record_header_faults <= '0;
      record_framing_faults <= '0;
    end else begin
      record_valid <= record_d;
      record_open0 <= phase & open_q;
      record_end0 <= end0;
      record_start <= start;
      record_end1 <= end1 & start;
      record_shorts <= short_start[BLOCKS-2:0];
      record_header_faults <= header_faults;
      record_framing_faults <= framing_faults;
    end
  end

  always_ff @(posedge gated_clock) begin
    record_data <= block_payload;
    record_check0 <= check0;
    record_check1 <= check1;
    record_invert1 <= invert1;
    record_count0 <= count0;
    record_failed0 <= failed0;
    record_first1 <= first1;
    record_count1 <= count1;
    record_zeros <= zeros;
    record_length <= start_length;
    record_source <= start_source;
    record_sequence <= start_sequence;
  end

endmodule
