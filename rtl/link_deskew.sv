// Lane deskew

module link_deskew
  import suva_pkg::*;
#(
  localparam int OFFSET_BITS = $clog2(SLIP_OFFSETS),
  localparam int FIFO_DEPTH = 64,
  localparam int ADDRESS_BITS = $clog2(FIFO_DEPTH),
  localparam int AGE_BITS = $clog2(MARKER_MIN_SPACING),
  localparam int SKEW_BITS = $clog2(MAX_SKEW_BEATS + 2),
  localparam int STATE_BITS = SCRAMBLER_TAP_FAR
) (
  input  logic                                core_clk,
  input  logic                                reset_n,
  input  logic                                scan_en,

  input  logic                                beat_valid,
  input  logic [LANES-1:0][BLOCK_BITS-1:0]    beat_data,
  input  logic [LANES-1:0]                    marker_seen,
  input  logic [LANES-1:0]                    lane_locked,
  input  logic [LANES-1:0][OFFSET_BITS-1:0]   lane_offset,
  input  logic                                wake,
  input  logic                                flush,

  output logic [SKEW_BITS-1:0]                skew_beats,
  output logic                                aligned,
  output logic                                align_error_event,

  output logic                                read_valid,
  output logic                                read_valid_next,
  output logic [LANES-1:0][BLOCK_BITS-1:0]    read_data,
  output logic                                reload,
  output logic                                reload_next,
  output logic [LANES-1:0][BLOCK_BITS-1:0]    history_chunk,
  output logic [LANES-1:0][STATE_BITS-1:0]    scrambler_state
);

  localparam logic [AGE_BITS-1:0] AGE_LIMIT = AGE_BITS'(MAX_SKEW_BEATS);

  // Take the block that starts offset bits before the current chunk
  function automatic logic [BLOCK_BITS-1:0] slip_block(
    input logic [BLOCK_BITS-1:0]  current,
    input logic [BLOCK_BITS-1:0]  previous,
    input logic [OFFSET_BITS-1:0] offset
  );
    return BLOCK_BITS'({current, previous} << offset >> BLOCK_BITS);
  endfunction

  // Write pointer shared by all lanes
  logic [ADDRESS_BITS-1:0] write_address_q;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      write_address_q <= '0;
    end else if (beat_valid) begin
      write_address_q <= write_address_q + 1'b1;
    end
  end

  // Age of each lane's last marker
  logic [LANES-1:0][AGE_BITS-1:0] age_q;
  logic [LANES-1:0][AGE_BITS-1:0] age_next;
  logic [LANES-1:0][AGE_BITS-1:0] delay_q;
  logic [LANES-1:0][AGE_BITS-1:0] delay_d;
  logic [LANES-1:0]               recent;
  logic [LANES-1:0]               due;
  logic [LANES-1:0]               read_marker;

  for (genvar i = 0; i < LANES; i++) begin : g_age
    assign age_next[i] = marker_seen[i] ? '0 : (&age_q[i] ? age_q[i] : age_q[i] + 1'b1);
    assign recent[i] = age_next[i] <= AGE_LIMIT;
    assign due[i] = age_next[i] == delay_q[i];
  end

  // Align on markers
  // The lane whose marker comes last reads with no delay, and each other lane is delayed by its marker's age.
  logic all_locked;
  logic misaligned;
  logic acquire;
  logic aligned_d;

  assign all_locked = &lane_locked;
  assign misaligned = aligned & (|due) & ~(&due);
  assign acquire = (~aligned | misaligned) & all_locked & (|marker_seen) & (&recent);
  assign aligned_d = acquire | (aligned & all_locked & ~misaligned);

  for (genvar i = 0; i < LANES; i++) begin : g_delay
    assign delay_d[i] = acquire ? age_next[i] : delay_q[i];
    assign read_marker[i] = age_next[i] == delay_d[i];
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      age_q <= '1;
      delay_q <= '0;
      aligned <= 1'b0;
      align_error_event <= 1'b0;
    end else begin
      align_error_event <= beat_valid & misaligned;
      if (beat_valid) begin
        age_q <= age_next;
        delay_q <= delay_d;
        aligned <= aligned_d;
      end
    end
  end

  // Keep the largest delay for the wake window
  logic [AGE_BITS-1:0] largest_delay;

  always_comb begin
    largest_delay = delay_q[0];
    for (int i = 1; i < LANES; i++) begin
      if (delay_q[i] > largest_delay) begin
        largest_delay = delay_q[i];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      skew_beats <= '0;
    end else begin
      skew_beats <= SKEW_BITS'(largest_delay);
    end
  end

  // Read each lane right after the write, behind by its delay
  logic                                  address_valid_q;
  logic [LANES-1:0][ADDRESS_BITS-1:0]    read_address_q;
  logic [LANES-1:0]                      address_marker_q;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      address_valid_q <= 1'b0;
      read_address_q <= '0;
      address_marker_q <= '0;
    end else begin
      address_valid_q <= beat_valid;
      if (beat_valid) begin
        for (int i = 0; i < LANES; i++) begin
          read_address_q[i] <= write_address_q - ADDRESS_BITS'(delay_d[i]);
        end
        address_marker_q <= read_marker;
      end
    end
  end

  // Decide whether the wide path takes the beat
  // Marker beats are dropped here, and a beat after one that was not taken reloads the lane history.
  logic take_beat;
  logic last_processed_q;
  logic fifo_valid_q;
  logic fifo_process_q;
  logic fifo_reload_q;
  logic [LANES-1:0] fifo_marker_q;
  logic read_enable_q;

  assign take_beat = address_valid_q & wake & aligned & ~(|address_marker_q) & ~flush;
  assign reload_next = take_beat & ~last_processed_q;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      last_processed_q <= 1'b0;
      fifo_valid_q <= 1'b0;
      fifo_process_q <= 1'b0;
      fifo_reload_q <= 1'b0;
      fifo_marker_q <= '0;
    end else begin
      fifo_valid_q <= address_valid_q;
      fifo_process_q <= take_beat;
      fifo_reload_q <= reload_next;
      fifo_marker_q <= address_marker_q;
      if (address_valid_q) begin
        last_processed_q <= take_beat;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    read_enable_q <= ~reset_n | take_beat;
  end

  // Clock of the read data register
  logic read_clock;

  suva_clock_gate u_read_gate (
    .clock       (core_clk),
    .enable      (read_enable_q),
    .test_enable (scan_en),
    .gated_clock (read_clock)
  );

  // FIFO of each lane
  // The SRAM holds payload bits and a flop array beside it the sync header, both on the same pointers.
  logic [LANES-1:0][BLOCK_BITS-1:0] chunk;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [PAYLOAD_BITS-1:0] fifo_payload;
    logic [1:0]              header_store_q [FIFO_DEPTH];
    logic [1:0]              fifo_header_q;
    logic [STATE_BITS-1:0]   state;

    suva_sram_64x64_2p u_fifo (
      .write_clock   (core_clk),
      .write_enable  (beat_valid),
      .write_address (write_address_q),
      .write_data    (beat_data[i][BLOCK_BITS-1:2]),
      .read_clock    (core_clk),
      .read_enable   (address_valid_q),
      .read_address  (read_address_q[i]),
      .read_data     (fifo_payload)
    );

    always_ff @(posedge core_clk) begin
      if (beat_valid) begin
        header_store_q[write_address_q] <= beat_data[i][1:0];
      end
    end

    always_ff @(posedge core_clk) begin
      if (address_valid_q) begin
        fifo_header_q <= header_store_q[read_address_q[i]];
      end
    end

    assign chunk[i] = {fifo_payload, fifo_header_q};

    // Keep the lane history through idle
    assign state = STATE_BITS'(slip_block(chunk[i], history_chunk[i], lane_offset[i]) >> (BLOCK_BITS - STATE_BITS));

    always_ff @(posedge core_clk) begin
      if (fifo_valid_q) begin
        history_chunk[i] <= chunk[i];
      end
    end

    always_ff @(posedge core_clk) begin
      if (fifo_valid_q && !fifo_marker_q[i]) begin
        scrambler_state[i] <= state;
      end
    end

    // Register the read for the wide path
    always_ff @(posedge read_clock) begin
      read_data[i] <= chunk[i];
    end
  end

  // Hand the read to the gearbox
  assign read_valid_next = fifo_process_q & ~flush;
  assign reload = fifo_reload_q;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_valid_next;
    end
  end

endmodule
