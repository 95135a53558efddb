// PHY input register and lane watchers

module link_rx_input
  import suva_pkg::*;
#(
  localparam int OFFSET_BITS = $clog2(SLIP_OFFSETS),
  localparam int SKEW_BITS = $clog2(MAX_SKEW_BEATS + 2)
) (
  input  logic                                core_clk,
  input  logic                                reset_n,

  input  logic                                phy_rx_valid,
  input  logic [BEAT_BITS-1:0]                phy_rx_data,

  input  logic [LANES-1:0][OFFSET_BITS-1:0]   lane_offset,
  input  logic [LANES-1:0]                    lane_locked,
  input  logic [SKEW_BITS-1:0]                skew_beats,

  output logic                                beat_valid,
  output logic [LANES-1:0][BLOCK_BITS-1:0]    beat_data,
  output logic [LANES-1:0]                    header_good,
  output logic [LANES-1:0]                    marker_seen,
  output logic                                wake
);

  // Take the block that starts offset bits before the current chunk
  function automatic logic [BLOCK_BITS-1:0] slip_block(
    input logic [BLOCK_BITS-1:0]  current,
    input logic [BLOCK_BITS-1:0]  previous,
    input logic [OFFSET_BITS-1:0] offset
  );
    return BLOCK_BITS'({current, previous} << offset >> BLOCK_BITS);
  endfunction

  // Input register
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= phy_rx_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (phy_rx_valid) begin
      beat_data <= phy_rx_data;
    end
  end

  // Watch each lane
  // The watcher descrambles only the type byte, from the 16 earlier payload bits that its bits depend on.
  logic [LANES-1:0] lane_event;

  for (genvar i = 0; i < LANES; i++) begin : g_watcher
    localparam logic [BLOCK_BITS-1:0] MARKER = {MARKER_PATTERN, 8'(i), MARKER_TAIL, HEADER_CONTROL};

    logic [BLOCK_BITS-1:0] previous_chunk_q;
    logic [7:0]            near_taps_q;
    logic [7:0]            far_taps_q;
    logic [BLOCK_BITS-1:0] block;
    logic                  control;
    logic                  marker;
    logic [7:0]            block_type;

    assign block = slip_block(beat_data[i], previous_chunk_q, lane_offset[i]);
    assign control = block[1:0] == HEADER_CONTROL;
    assign marker = block == MARKER;
    assign block_type = block[9:2] ^ near_taps_q ^ far_taps_q;

    assign header_good[i] = block[0] ^ block[1];
    assign marker_seen[i] = lane_locked[i] & marker;
    assign lane_event[i] = lane_locked[i] & (~control | (~marker & (block_type != TYPE_IDLE)));

    always_ff @(posedge core_clk) begin
      if (beat_valid) begin
        previous_chunk_q <= beat_data[i];
      end
    end

    // Keep payload bits 32:25 and 13:6, the taps of byte 0 in the next block
    always_ff @(posedge core_clk) begin
      if (beat_valid && !marker) begin
        near_taps_q <= block[2+PAYLOAD_BITS-SCRAMBLER_TAP_NEAR+7 -: 8];
        far_taps_q <= block[2+PAYLOAD_BITS-SCRAMBLER_TAP_FAR+7 -: 8];
      end
    end
  end

  // Keep the wide path awake
  // A block seen here reaches the aligned read within the largest lane delay, and one more beat
  // follows so that the frame unit sees the idle block that cuts a short frame.
  logic                 beat_event;
  logic                 woken;
  logic [SKEW_BITS-1:0] wake_count_q;

  assign beat_event = beat_valid & (|lane_event);
  assign woken = beat_event | (wake_count_q != '0);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      wake <= 1'b0;
      wake_count_q <= '0;
    end else begin
      wake <= beat_valid & woken;
      if (beat_event) begin
        wake_count_q <= skew_beats + 1'b1;
      end else if (beat_valid && wake_count_q != '0) begin
        wake_count_q <= wake_count_q - 1'b1;
      end
    end
  end

endmodule
