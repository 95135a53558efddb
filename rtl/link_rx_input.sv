// PHY input register and lane watchers

module link_rx_input
  import suva_pkg::*;
#(
  localparam int OFFSET_BITS = $clog2(SLIP_OFFSETS),
  localparam int SKEW_BITS = $clog2(MAX_SKEW_BEATS + 2),
  localparam int LOW_BITS = 10
) (
  input  logic                                core_clk,
  input  logic                                reset_n,
  input  logic                                scan_en,

  input  logic                                phy_rx_valid,
  input  logic [BEAT_BITS-1:0]                phy_rx_data,

  input  logic [LANES-1:0][OFFSET_BITS-1:0]   lane_offset,
  input  logic [LANES-1:0][OFFSET_BITS-1:0]   mask_offset,
  input  logic [LANES-1:0][BLOCK_BITS-1:0]    current_mask,
  input  logic [LANES-1:0]                    lane_slip,
  input  logic [LANES-1:0]                    lane_locked,
  input  logic [SKEW_BITS-1:0]                skew_beats,

  output logic                                beat_valid,
  output logic [LANES-1:0][BLOCK_BITS-1:0]    beat_rotated,
  output logic [LANES-1:0]                    header_good,
  output logic [LANES-1:0]                    marker_seen,
  output logic                                wake
);

  localparam int NEAR_TAP_BIT = 2 + PAYLOAD_BITS - SCRAMBLER_TAP_NEAR;
  localparam int FAR_TAP_BIT = 2 + PAYLOAD_BITS - SCRAMBLER_TAP_FAR;

  // Take the block that starts offset bits before the current chunk
  function automatic logic [BLOCK_BITS-1:0] slip_block(
    input logic [BLOCK_BITS-1:0]  current,
    input logic [BLOCK_BITS-1:0]  previous,
    input logic [OFFSET_BITS-1:0] offset
  );
    return BLOCK_BITS'({current, previous} << offset >> BLOCK_BITS);
  endfunction

  // Input register
  // Beats are at least two cycles apart, so the register is clocked in every cycle that follows one
  // without a beat and takes the PHY bus without a select on phy_rx_valid. Between beats it holds
  // whatever the PHY drives, which no stage uses without beat_valid.
  logic [LANES-1:0][BLOCK_BITS-1:0] beat_data;
  logic                             input_enable_q;
  logic                             input_clock;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= phy_rx_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    input_enable_q <= ~reset_n | ~phy_rx_valid;
  end

  suva_clock_gate u_input_gate (
    .clock       (core_clk),
    .enable      (input_enable_q),
    .test_enable (scan_en),
    .gated_clock (input_clock)
  );

  always_ff @(posedge input_clock) begin
    beat_data <= phy_rx_data;
  end

  // Rotate each chunk by its lane's offset
  // A rotated chunk keeps each bit where the lane's blocks place it, so the deskew FIFOs store rotated
  // chunks and every later stage forms a block by merging two of them under current_mask.
  for (genvar i = 0; i < LANES; i++) begin : g_rotate
    assign beat_rotated[i] = slip_block(beat_data[i], beat_data[i], lane_offset[i]);
  end

  // Clocks of the beat and of the cycle after it
  // Beats are at least two cycles apart, so the beat clock runs in every cycle that follows one
  // without a beat, and the after clock in every cycle that follows a beat.
  logic beat_enable_q;
  logic beat_clock;
  logic after_enable_q;
  logic after_clock;

  always_ff @(posedge core_clk) begin
    beat_enable_q <= ~reset_n | ~beat_valid;
    after_enable_q <= ~reset_n | beat_valid;
  end

  suva_clock_gate u_beat_gate (
    .clock       (core_clk),
    .enable      (beat_enable_q),
    .test_enable (scan_en),
    .gated_clock (beat_clock)
  );

  suva_clock_gate u_after_gate (
    .clock       (core_clk),
    .enable      (after_enable_q),
    .test_enable (scan_en),
    .gated_clock (after_clock)
  );

  // Clock of the marker patterns
  logic pattern_enable_q;
  logic pattern_clock;

  always_ff @(posedge core_clk) begin
    pattern_enable_q <= ~reset_n | (|lane_slip);
  end

  suva_clock_gate u_pattern_gate (
    .clock       (core_clk),
    .enable      (pattern_enable_q),
    .test_enable (scan_en),
    .gated_clock (pattern_clock)
  );

  // Watch each lane
  // The current chunk is compared with the marker where it stands, and in the same beat it is judged
  // as the earlier part of the next block, for the lane's offset and for the offset after a slip, so
  // that no shift lies before the marker check. Beats are at least two cycles apart, and the earlier
  // chunk's bits for the header, type byte and taps are taken in the cycle after a beat.
  logic [LANES-1:0] lane_event;

  for (genvar i = 0; i < LANES; i++) begin : g_watcher
    localparam logic [BLOCK_BITS-1:0] MARKER = {MARKER_PATTERN, 8'(i), MARKER_TAIL, HEADER_CONTROL};

    logic [BLOCK_BITS-1:0] marker_expected_q;
    logic [BLOCK_BITS-1:0] marker_care;
    logic [BLOCK_BITS-1:0] marker_hit;
    logic [BLOCK_BITS-1:0] marker_hit_slipped;
    logic                  offset_last_q;
    logic [LOW_BITS-1:0]   earlier_mask;
    logic [LOW_BITS-1:0]   earlier_low_q;
    logic [7:0]            earlier_near_q;
    logic [7:0]            earlier_far_q;
    logic                  earlier_match_q;
    logic [7:0]            idle_key_q;
    logic [LOW_BITS-1:0]   offset_is_q;
    logic [LOW_BITS-1:0]   block_low;
    logic                  current_match;
    logic                  earlier_match;
    logic                  earlier_match_slipped;
    logic                  control;
    logic                  marker;
    logic [7:0]            near_taps;
    logic [7:0]            far_taps;

    // Keep the marker as the current chunk holds it at this offset, and the small offsets one-hot
    always_ff @(posedge pattern_clock) begin
      marker_expected_q <= BLOCK_BITS'({MARKER, MARKER} >> mask_offset[i]);
      for (int s = 0; s < LOW_BITS; s++) begin
        offset_is_q[s] <= mask_offset[i] == OFFSET_BITS'(s);
      end
      offset_last_q <= mask_offset[i] == OFFSET_BITS'(SLIP_OFFSETS - 1);
    end

    for (genvar m = 0; m < BLOCK_BITS; m++) begin : g_care
      assign marker_care[m] = current_mask[i][BLOCK_BITS-1-m];
    end

    // Judge the chunk as the earlier part of the next block
    // The chunk bits above the current part start the next block, and the rotated pattern holds their
    // marker bits too. After a slip the pattern moves down one bit, and from the last offset a slip
    // leaves no earlier part.
    assign marker_hit = ~(beat_data[i] ^ marker_expected_q);
    assign marker_hit_slipped = ~(beat_data[i] ^ {marker_expected_q[0], marker_expected_q[BLOCK_BITS-1:1]});
    assign earlier_match = &(marker_care | marker_hit);
    assign earlier_match_slipped = offset_last_q | (&({1'b0, marker_care[BLOCK_BITS-1:1]} | marker_hit_slipped));

    always_ff @(posedge beat_clock) begin
      if (!reset_n) begin
        earlier_match_q <= 1'b1;
      end else if (beat_valid) begin
        earlier_match_q <= lane_slip[i] ? earlier_match_slipped : earlier_match;
      end
    end

    // Take the earlier chunk's bits of the next block
    for (genvar j = 0; j < LOW_BITS; j++) begin : g_earlier
      assign earlier_mask[j] = mask_offset[i] > OFFSET_BITS'(j);
    end

    always_ff @(posedge after_clock) begin
      if (!beat_valid) begin
        earlier_low_q <= beat_rotated[i][LOW_BITS-1:0] & earlier_mask;
        earlier_near_q <= beat_rotated[i][NEAR_TAP_BIT+7 -: 8];
        earlier_far_q <= beat_rotated[i][FAR_TAP_BIT+7 -: 8];
      end
    end

    // Form the header and type byte from the low chunk bits
    always_comb begin
      for (int j = 0; j < LOW_BITS; j++) begin
        block_low[j] = earlier_low_q[j];
        for (int s = 0; s <= j; s++) begin
          block_low[j] = block_low[j] | (offset_is_q[s] & beat_data[i][j-s]);
        end
      end
    end

    assign current_match = &(~marker_care | marker_hit);
    assign control = block_low[1:0] == HEADER_CONTROL;
    assign marker = earlier_match_q & current_match;

    assign header_good[i] = block_low[0] ^ block_low[1];
    assign marker_seen[i] = lane_locked[i] & marker;
    assign lane_event[i] = lane_locked[i] & (~control | (~marker & (block_low[LOW_BITS-1:2] != idle_key_q)));

    // Keep payload bits 32:25 and 13:6, the taps of byte 0 in the next block
    // Only the idle type with both taps added is kept, which is all that the next type compare needs.
    assign near_taps = (beat_rotated[i][NEAR_TAP_BIT+7 -: 8] & current_mask[i][NEAR_TAP_BIT+7 -: 8])
                     | (earlier_near_q & ~current_mask[i][NEAR_TAP_BIT+7 -: 8]);
    assign far_taps = (beat_rotated[i][FAR_TAP_BIT+7 -: 8] & current_mask[i][FAR_TAP_BIT+7 -: 8])
                    | (earlier_far_q & ~current_mask[i][FAR_TAP_BIT+7 -: 8]);

    always_ff @(posedge beat_clock) begin
      if (beat_valid && !marker) begin
        idle_key_q <= TYPE_IDLE ^ near_taps ^ far_taps;
      end
    end
  end

  // Keep the wide path awake
  // A block seen here reaches the aligned read within the largest lane delay, and one more beat
  // follows so that the frame unit sees the idle block that cuts a short frame. A beat with a marker
  // on any lane is not counted, because the block stream leaves marker beats out and the beat behind
  // one must still be read.
  logic                 beat_event;
  logic                 beat_marker;
  logic                 woken;
  logic [SKEW_BITS-1:0] wake_count_q;

  assign beat_event = beat_valid & (|lane_event);
  assign beat_marker = |marker_seen;
  assign woken = beat_event | (wake_count_q != '0);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      wake <= 1'b0;
    end else begin
      wake <= beat_valid & woken;
    end
  end

  always_ff @(posedge beat_clock) begin
    if (!reset_n) begin
      wake_count_q <= '0;
    end else if (beat_event) begin
      wake_count_q <= skew_beats + 1'b1;
    end else if (beat_valid && !beat_marker && wake_count_q != '0) begin
      wake_count_q <= wake_count_q - 1'b1;
    end
  end

endmodule
