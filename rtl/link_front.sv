// Link front end

module link_front
  import suva_pkg::*;
(
  input  logic                                     core_clk,
  input  logic                                     reset_n,
  input  logic                                     scan_en,

  input  logic                                     phy_rx_valid,
  input  logic [BEAT_BITS-1:0]                     phy_rx_data,

  output logic                                     block_valid,
  output logic [PHASE_BITS-1:0]                    block_phase,
  output logic [2*BLOCKS_PER_CYCLE-1:0]            block_header,
  output logic [PAYLOAD_BITS*BLOCKS_PER_CYCLE-1:0] block_payload,
  output logic                                     link_aligned,
  output logic                                     frame_wake,

  output logic [LANES-1:0]                         lane_locked,
  output logic                                     lock_lost_event,
  output logic                                     align_error_event,
  output logic                                     aligned
);

  localparam int OFFSET_BITS = $clog2(SLIP_OFFSETS);
  localparam int SKEW_BITS = $clog2(MAX_SKEW_BEATS + 2);
  localparam int STATE_BITS = SCRAMBLER_TAP_FAR;

  // Input register and watchers
  logic                                beat_valid;
  logic [LANES-1:0][BLOCK_BITS-1:0]    beat_rotated;
  logic [LANES-1:0]                    header_good;
  logic [LANES-1:0]                    marker_seen;
  logic                                wake;
  logic [LANES-1:0][OFFSET_BITS-1:0]   lane_offset;
  logic [LANES-1:0][OFFSET_BITS-1:0]   mask_offset;
  logic [LANES-1:0][BLOCK_BITS-1:0]    current_mask;
  logic [LANES-1:0]                    lane_slip;
  logic [SKEW_BITS-1:0]                skew_beats;

  link_rx_input u_rx_input (
    .core_clk     (core_clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .phy_rx_valid (phy_rx_valid),
    .phy_rx_data  (phy_rx_data),
    .lane_offset  (lane_offset),
    .mask_offset  (mask_offset),
    .current_mask (current_mask),
    .lane_slip    (lane_slip),
    .lane_locked  (lane_locked),
    .skew_beats   (skew_beats),
    .beat_valid   (beat_valid),
    .beat_rotated (beat_rotated),
    .header_good  (header_good),
    .marker_seen  (marker_seen),
    .wake         (wake)
  );

  // Deskew FIFOs
  logic                                read_valid;
  logic                                read_valid_next;
  logic [LANES-1:0][BLOCK_BITS-1:0]    read_data;
  logic                                reload;
  logic                                reload_next;
  logic [LANES-1:0][BLOCK_BITS-1:0]    history_chunk;
  logic [LANES-1:0][STATE_BITS-1:0]    scrambler_state;

  link_deskew u_deskew (
    .core_clk          (core_clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .beat_valid        (beat_valid),
    .beat_rotated      (beat_rotated),
    .marker_seen       (marker_seen),
    .lane_locked       (lane_locked),
    .current_mask      (current_mask),
    .wake              (wake),
    .flush             (lock_lost_event),
    .skew_beats        (skew_beats),
    .aligned           (aligned),
    .align_error_event (align_error_event),
    .read_valid        (read_valid),
    .read_valid_next   (read_valid_next),
    .read_data         (read_data),
    .reload            (reload),
    .reload_next       (reload_next),
    .history_chunk     (history_chunk),
    .scrambler_state   (scrambler_state)
  );

  // Gearbox
  logic                                        gear_valid;
  logic                                        gear_valid_next;
  logic [PHASE_BITS-1:0]                       gear_phase;
  logic [BLOCKS_PER_CYCLE-1:0][BLOCK_BITS-1:0] gear_chunk;

  link_gearbox u_gearbox (
    .core_clk        (core_clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .read_valid      (read_valid),
    .read_valid_next (read_valid_next),
    .read_data       (read_data),
    .flush           (lock_lost_event),
    .gear_valid      (gear_valid),
    .gear_valid_next (gear_valid_next),
    .gear_phase      (gear_phase),
    .gear_chunk      (gear_chunk)
  );

  // Lock and slip
  logic                                          slip_valid;
  logic                                          slip_valid_next;
  logic [PHASE_BITS-1:0]                         slip_phase;
  logic [BLOCKS_PER_CYCLE-1:0][1:0]              slip_header;
  logic [BLOCKS_PER_CYCLE-1:0][PAYLOAD_BITS-1:0] slip_payload;

  link_lock u_lock (
    .core_clk        (core_clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .header_good     (header_good),
    .lane_offset     (lane_offset),
    .mask_offset     (mask_offset),
    .current_mask    (current_mask),
    .lane_slip       (lane_slip),
    .lane_locked     (lane_locked),
    .lock_lost_event (lock_lost_event),
    .gear_valid      (gear_valid),
    .gear_valid_next (gear_valid_next),
    .gear_phase      (gear_phase),
    .gear_chunk      (gear_chunk),
    .reload          (reload),
    .reload_next     (reload_next),
    .history_chunk   (history_chunk),
    .slip_valid      (slip_valid),
    .slip_valid_next (slip_valid_next),
    .slip_phase      (slip_phase),
    .slip_header     (slip_header),
    .slip_payload    (slip_payload)
  );

  // Descrambler and block stream
  link_descrambler u_descrambler (
    .core_clk        (core_clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .slip_valid      (slip_valid),
    .slip_valid_next (slip_valid_next),
    .slip_phase      (slip_phase),
    .slip_header     (slip_header),
    .slip_payload    (slip_payload),
    .reload          (reload),
    .reload_next     (reload_next),
    .scrambler_state (scrambler_state),
    .flush           (lock_lost_event),
    .aligned         (aligned),
    .block_valid     (block_valid),
    .block_phase     (block_phase),
    .block_header    (block_header),
    .block_payload   (block_payload),
    .link_aligned    (link_aligned),
    .frame_wake      (frame_wake)
  );

endmodule
