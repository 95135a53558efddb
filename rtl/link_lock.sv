// Lane lock and slip

module link_lock
  import suva_pkg::*;
#(
  localparam int OFFSET_BITS = $clog2(SLIP_OFFSETS),
  localparam int COUNT_BITS = $clog2(LOCK_WINDOW),
  localparam int BAD_BITS = $clog2(LOCK_BAD_HEADERS)
) (
  input  logic                                       core_clk,
  input  logic                                       reset_n,
  input  logic                                       scan_en,

  input  logic                                       beat_valid,
  input  logic [LANES-1:0]                           header_good,
  output logic [LANES-1:0][OFFSET_BITS-1:0]          lane_offset,
  output logic [LANES-1:0][OFFSET_BITS-1:0]          mask_offset,
  output logic [LANES-1:0][BLOCK_BITS-1:0]           current_mask,
  output logic [LANES-1:0]                           lane_slip,
  output logic [LANES-1:0]                           lane_locked,
  output logic                                       lock_lost_event,

  input  logic                                       gear_valid,
  input  logic                                       gear_valid_next,
  input  logic [PHASE_BITS-1:0]                      gear_phase,
  input  logic [BLOCKS_PER_CYCLE-1:0][BLOCK_BITS-1:0] gear_chunk,
  input  logic                                       reload,
  input  logic                                       reload_next,
  input  logic [LANES-1:0][BLOCK_BITS-1:0]           history_chunk,

  output logic                                       slip_valid,
  output logic                                       slip_valid_next,
  output logic [PHASE_BITS-1:0]                      slip_phase,
  output logic [BLOCKS_PER_CYCLE-1:0][1:0]           slip_header,
  output logic [BLOCKS_PER_CYCLE-1:0][PAYLOAD_BITS-1:0] slip_payload
);

  // Clock of the beat
  // Lock state moves only with a beat, and beats are at least two cycles apart, so the clock runs
  // in every cycle after one without a beat.
  logic beat_enable_q;
  logic beat_clock;

  always_ff @(posedge core_clk) begin
    beat_enable_q <= ~reset_n | ~beat_valid;
  end

  suva_clock_gate u_beat_gate (
    .clock       (core_clk),
    .enable      (beat_enable_q),
    .test_enable (scan_en),
    .gated_clock (beat_clock)
  );

  // Lock state of each lane
  logic [LANES-1:0] lose_lock;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [COUNT_BITS-1:0] header_count_q;
    logic [BAD_BITS-1:0]   bad_count_q;
    logic [OFFSET_BITS-1:0] next_offset;
    logic                  header_bad;

    assign next_offset = (lane_offset[i] == OFFSET_BITS'(SLIP_OFFSETS - 1)) ? '0 : lane_offset[i] + 1'b1;

    // Invert the header flag as one bit
    // Inverted inside the cast, it would widen first and count a good header as 14.
    assign header_bad = ~header_good[i];
    assign lose_lock[i] = beat_valid & lane_locked[i] & ~header_good[i] & (&bad_count_q);
    assign lane_slip[i] = lose_lock[i] | (beat_valid & ~lane_locked[i] & ~header_good[i]);

    always_ff @(posedge beat_clock) begin
      if (!reset_n) begin
        lane_locked[i] <= 1'b0;
        lane_offset[i] <= '0;
        header_count_q <= '0;
        bad_count_q <= '0;
      end else if (beat_valid) begin
        if (!lane_locked[i]) begin
          if (!header_good[i]) begin
            lane_offset[i] <= next_offset;
            header_count_q <= '0;
          end else if (&header_count_q) begin
            lane_locked[i] <= 1'b1;
            header_count_q <= '0;
            bad_count_q <= '0;
          end else begin
            header_count_q <= header_count_q + 1'b1;
          end
        end else if (lose_lock[i]) begin
          lane_locked[i] <= 1'b0;
          lane_offset[i] <= next_offset;
          header_count_q <= '0;
          bad_count_q <= '0;
        end else if (&header_count_q) begin
          header_count_q <= '0;
          bad_count_q <= '0;
        end else begin
          header_count_q <= header_count_q + 1'b1;
          bad_count_q <= bad_count_q + BAD_BITS'(header_bad);
        end
      end
    end
  end

  // Keep a copy of each offset for the masks and marker patterns
  // lane_offset drives the rotation of every chunk, so the copy spares it the other loads.
  for (genvar i = 0; i < LANES; i++) begin : g_copy
    always_ff @(posedge beat_clock) begin
      if (!reset_n) begin
        mask_offset[i] <= '0;
      end else if (lane_slip[i]) begin
        mask_offset[i] <= (mask_offset[i] == OFFSET_BITS'(SLIP_OFFSETS - 1)) ? '0 : mask_offset[i] + 1'b1;
      end
    end
  end

  // Report a loss of lock
  // The pulse also flushes the wide path, whose slip offsets have just moved.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      lock_lost_event <= 1'b0;
    end else begin
      lock_lost_event <= |lose_lock;
    end
  end

  // Clock of the offset masks
  logic mask_enable_q;
  logic mask_clock;

  always_ff @(posedge core_clk) begin
    mask_enable_q <= ~reset_n | (|lane_slip);
  end

  suva_clock_gate u_mask_gate (
    .clock       (core_clk),
    .enable      (mask_enable_q),
    .test_enable (scan_en),
    .gated_clock (mask_clock)
  );

  // Mark the block bits that come from the current chunk
  // The mask follows a slip one cycle late. In that cycle the wide path is flushed or holds no aligned
  // beat, because a lane slips only while unlocked or when it loses lock.
  for (genvar i = 0; i < LANES; i++) begin : g_mask
    for (genvar j = 0; j < BLOCK_BITS; j++) begin : g_bit
      always_ff @(posedge mask_clock) begin
        current_mask[i][j] <= mask_offset[i] <= OFFSET_BITS'(j);
      end
    end
  end

  // Clock of the slip stage
  logic slip_enable_q;
  logic slip_clock;

  always_ff @(posedge core_clk) begin
    slip_enable_q <= ~reset_n | gear_valid_next | reload_next;
  end

  suva_clock_gate u_slip_gate (
    .clock       (core_clk),
    .enable      (slip_enable_q),
    .test_enable (scan_en),
    .gated_clock (slip_clock)
  );

  // Previous chunk of each lane
  // A reload takes the history kept through idle, because the wide path missed the beat before.
  logic [LANES-1:0][BLOCK_BITS-1:0] previous_q;

  for (genvar i = 0; i < LANES; i++) begin : g_previous
    localparam int PHASE = i / BLOCKS_PER_CYCLE;
    localparam int BLOCK = i % BLOCKS_PER_CYCLE;

    always_ff @(posedge slip_clock) begin
      if (reload) begin
        previous_q[i] <= history_chunk[i];
      end else if (gear_valid && gear_phase == PHASE_BITS'(PHASE)) begin
        previous_q[i] <= gear_chunk[BLOCK];
      end
    end
  end

  // Slip the phase's blocks
  // Chunks arrive rotated by their offset, so a block is the current chunk's bits above the offset
  // and the previous chunk's bits below it.
  logic [BLOCKS_PER_CYCLE-1:0][BLOCK_BITS-1:0] block;
  logic                                       slip_valid_d;

  for (genvar b = 0; b < BLOCKS_PER_CYCLE; b++) begin : g_block
    logic [BLOCK_BITS-1:0] previous;
    logic [BLOCK_BITS-1:0] mask;

    always_comb begin
      previous = previous_q[b];
      mask = current_mask[b];
      for (int p = 1; p < PHASES; p++) begin
        if (gear_phase == PHASE_BITS'(p)) begin
          previous = previous_q[p*BLOCKS_PER_CYCLE+b];
          mask = current_mask[p*BLOCKS_PER_CYCLE+b];
        end
      end
    end

    assign block[b] = (gear_chunk[b] & mask) | (previous & ~mask);
  end

  assign slip_valid_d = gear_valid & ~lock_lost_event;

  // Register the slip at size 4, pass it through at size 2
  // At size 2 slip and descrambling share one cycle, so the last of four phases meets the retry budget.
  if (PHASES <= 2) begin : g_slip_register
    assign slip_valid_next = slip_valid_d;

    always_ff @(posedge core_clk) begin
      if (!reset_n) begin
        slip_valid <= 1'b0;
        slip_phase <= '0;
      end else begin
        slip_valid <= slip_valid_d;
        slip_phase <= gear_phase;
      end
    end

    always_ff @(posedge slip_clock) begin
      if (gear_valid) begin
        for (int b = 0; b < BLOCKS_PER_CYCLE; b++) begin
          slip_header[b] <= block[b][1:0];
          slip_payload[b] <= block[b][BLOCK_BITS-1:2];
        end
      end
    end
  end else begin : g_slip_through
    assign slip_valid_next = gear_valid_next;
    assign slip_valid = slip_valid_d;
    assign slip_phase = gear_phase;

    for (genvar b = 0; b < BLOCKS_PER_CYCLE; b++) begin : g_block
      assign slip_header[b] = block[b][1:0];
      assign slip_payload[b] = block[b][BLOCK_BITS-1:2];
    end
  end

endmodule
