// Lane deskew

module link_deskew
  import suva_pkg::*;
#(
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
  input  logic [LANES-1:0][BLOCK_BITS-1:0]    beat_rotated,
  input  logic [LANES-1:0]                    marker_seen,
  input  logic [LANES-1:0]                    lane_locked,
  input  logic [LANES-1:0][BLOCK_BITS-1:0]    current_mask,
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
  localparam int STATE_LOW = BLOCK_BITS - STATE_BITS;
  localparam int STORE_GROUPS = 8;
  localparam int GROUP_BITS = $clog2(STORE_GROUPS);
  localparam int GROUP_ENTRIES = FIFO_DEPTH / STORE_GROUPS;

  // Clocks of the beat and of the cycle after it
  // Beats are at least two cycles apart, so the beat clock runs in every cycle that follows one
  // without a beat, and the after clock in every cycle that follows a beat. On alignment both also
  // run one cycle longer, for the read pointers' move and the second read.
  logic beat_enable_q;
  logic beat_clock;
  logic after_enable_q;
  logic after_clock;
  logic acquire;
  logic realign_q;

  always_ff @(posedge core_clk) begin
    beat_enable_q <= ~reset_n | ~beat_valid | acquire;
    after_enable_q <= ~reset_n | beat_valid | realign_q;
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

  // Write pointer shared by all lanes
  // A one-hot copy selects the entry of the flop arrays, so that the pointer does not drive their
  // decoders.
  logic [ADDRESS_BITS-1:0] write_address_q;
  logic [FIFO_DEPTH-1:0]   write_select_q;

  always_ff @(posedge beat_clock) begin
    if (!reset_n) begin
      write_address_q <= '0;
      write_select_q <= FIFO_DEPTH'(1);
    end else if (beat_valid) begin
      write_address_q <= write_address_q + 1'b1;
      write_select_q <= {write_select_q[FIFO_DEPTH-2:0], write_select_q[FIFO_DEPTH-1]};
    end
  end

  // Age of each lane's last marker
  logic [LANES-1:0][AGE_BITS-1:0] age_q;
  logic [LANES-1:0][AGE_BITS-1:0] age_step;
  logic [LANES-1:0][AGE_BITS-1:0] age_next;
  logic [LANES-1:0][AGE_BITS-1:0] delay_q;
  logic [LANES-1:0][AGE_BITS-1:0] delay_d;
  logic [LANES-1:0]               recent;
  logic [LANES-1:0]               due;
  logic [LANES-1:0]               read_marker;

  for (genvar i = 0; i < LANES; i++) begin : g_age
    assign age_step[i] = &age_q[i] ? age_q[i] : age_q[i] + 1'b1;
  end

  // Prepare each beat's terms in the cycle after the beat before
  // Beats are at least two cycles apart and the state moves only with a beat, so the cycle after a
  // beat sees the state that the next beat updates. Only this beat's markers are left for the beat itself.
  logic [LANES-1:0][AGE_BITS-1:0] age_step_q;
  logic [LANES-1:0]               step_recent_q;
  logic [LANES-1:0]               step_due_q;
  logic [LANES-1:0]               delay_zero_q;

  always_ff @(posedge after_clock) begin
    for (int i = 0; i < LANES; i++) begin
      age_step_q[i] <= age_step[i];
      step_recent_q[i] <= age_step[i] <= AGE_LIMIT;
      step_due_q[i] <= age_step[i] == delay_q[i];
      delay_zero_q[i] <= delay_q[i] == '0;
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_marker
    assign age_next[i] = marker_seen[i] ? '0 : age_step_q[i];
    assign recent[i] = marker_seen[i] | step_recent_q[i];
    assign due[i] = marker_seen[i] ? delay_zero_q[i] : step_due_q[i];
  end

  // Align on markers
  // The lane whose marker comes last reads with no delay, and each other lane is delayed by its marker's age.
  // The lock and alignment state is also taken in the cycle before the beat.
  logic search_q;
  logic check_q;
  logic scattered;
  logic misaligned;
  logic aligned_d;

  always_ff @(posedge after_clock) begin
    search_q <= ~aligned & (&lane_locked);
    check_q <= aligned & (&lane_locked);
  end

  assign scattered = (|due) & ~(&due);
  assign misaligned = aligned & scattered;
  assign acquire = (search_q | (check_q & scattered)) & (|marker_seen) & (&recent);
  assign aligned_d = acquire | (check_q & ~scattered);

  for (genvar i = 0; i < LANES; i++) begin : g_delay
    assign delay_d[i] = acquire ? age_next[i] : delay_q[i];
    assign read_marker[i] = acquire | due[i];
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      align_error_event <= 1'b0;
    end else begin
      align_error_event <= beat_valid & misaligned;
    end
  end

  always_ff @(posedge beat_clock) begin
    if (!reset_n) begin
      age_q <= '1;
      delay_q <= '0;
      aligned <= 1'b0;
    end else if (beat_valid) begin
      age_q <= age_next;
      delay_q <= delay_d;
      aligned <= aligned_d;
    end
  end

  // Keep the largest delay for the wake window
  // Every pair of lanes is compared at once, and lanes that tie hold the same delay.
  logic [LANES-1:0]    largest;
  logic [AGE_BITS-1:0] largest_delay;

  always_comb begin
    largest = '1;
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        if (delay_q[j] > delay_q[i]) begin
          largest[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    largest_delay = '0;
    for (int i = 0; i < LANES; i++) begin
      if (largest[i]) begin
        largest_delay = largest_delay | delay_q[i];
      end
    end
  end

  always_ff @(posedge after_clock) begin
    if (!reset_n) begin
      skew_beats <= '0;
    end else begin
      skew_beats <= SKEW_BITS'(largest_delay);
    end
  end

  // Read each lane right after the write, behind by its delay
  // On alignment a lane moves to its last marker, whose address is kept, in the cycle after the beat,
  // and reads the marker then. The beat's own read still steps on the old delay, so a lane that moved
  // later reads the chunk before its marker, which it would otherwise skip. The read address starts
  // one below the write address.
  logic                                  address_valid_q;
  logic                                  take_valid_q;
  logic                                  second_read_q;
  logic [LANES-1:0][ADDRESS_BITS-1:0]    marker_address_q;
  logic [LANES-1:0][ADDRESS_BITS-1:0]    read_address_q;
  logic [LANES-1:0]                      address_marker_q;
  logic [LANES-1:0]                      marker_ahead;
  logic [LANES-1:0]                      marker_ahead_q;

  always_ff @(posedge beat_clock) begin
    for (int i = 0; i < LANES; i++) begin
      if (beat_valid && marker_seen[i]) begin
        marker_address_q[i] <= write_address_q;
      end
    end
  end

  // Find the lanes whose marker is still ahead of their read
  for (genvar i = 0; i < LANES; i++) begin : g_ahead
    assign marker_ahead[i] = marker_seen[i] ? ~delay_zero_q[i] : (age_step_q[i] < delay_q[i]);
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      address_valid_q <= 1'b0;
      take_valid_q <= 1'b0;
      realign_q <= 1'b0;
      second_read_q <= 1'b0;
    end else begin
      address_valid_q <= beat_valid;
      take_valid_q <= beat_valid;
      realign_q <= beat_valid & acquire;
      second_read_q <= realign_q;
    end
  end

  always_ff @(posedge beat_clock) begin
    if (!reset_n) begin
      read_address_q <= '1;
      address_marker_q <= '0;
      marker_ahead_q <= '0;
    end else if (beat_valid) begin
      for (int i = 0; i < LANES; i++) begin
        read_address_q[i] <= read_address_q[i] + 1'b1;
      end
      address_marker_q <= read_marker;
      marker_ahead_q <= marker_ahead;
    end else if (realign_q) begin
      read_address_q <= marker_address_q;
    end
  end

  // Decide whether the wide path takes the beat
  // Marker beats are dropped here, and a beat after one that was not taken reloads the lane history.
  // take_valid_q is a copy of address_valid_q that keeps the decision apart from the read enables.
  logic take_beat;
  logic last_processed_q;
  logic fifo_process_q;
  logic fifo_reload_q;
  logic [LANES-1:0] fifo_marker_q;
  logic read_enable_q;

  assign take_beat = take_valid_q & wake & aligned & ~(|address_marker_q) & ~flush;
  assign reload_next = take_beat & ~last_processed_q;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      last_processed_q <= 1'b0;
      fifo_process_q <= 1'b0;
      fifo_reload_q <= 1'b0;
      fifo_marker_q <= '0;
    end else begin
      fifo_process_q <= take_beat;
      fifo_reload_q <= reload_next;
      fifo_marker_q <= address_marker_q;
      if (take_valid_q) begin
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

  // Clock of the lane history
  // The history registers load with each read, even while the link idles, so that the wide path
  // restarts without a lost cycle.
  logic history_enable_q;
  logic history_clock;

  always_ff @(posedge core_clk) begin
    history_enable_q <= ~reset_n | take_valid_q | second_read_q;
  end

  suva_clock_gate u_history_gate (
    .clock       (core_clk),
    .enable      (history_enable_q),
    .test_enable (scan_en),
    .gated_clock (history_clock)
  );

  // Clocks of the header flops, one for each group of entries
  // A group's clock runs in the cycles that follow one without a beat while the write pointer is in
  // the group.
  logic [STORE_GROUPS-1:0] store_enable_q;
  logic [STORE_GROUPS-1:0] store_clock;

  for (genvar g = 0; g < STORE_GROUPS; g++) begin : g_store_gate
    always_ff @(posedge core_clk) begin
      store_enable_q[g] <= ~reset_n | (~beat_valid & (write_address_q[ADDRESS_BITS-1 -: GROUP_BITS] == GROUP_BITS'(g)));
    end

    suva_clock_gate u_store_gate (
      .clock       (core_clk),
      .enable      (store_enable_q[g]),
      .test_enable (scan_en),
      .gated_clock (store_clock[g])
    );
  end

  // FIFO of each lane
  // The SRAM holds 64 bits of each rotated chunk and a flop array beside it the other two, both on the
  // same pointers. A lane's offset moves only when it slips, and it then needs 64 beats to lock again,
  // more than the largest delay, so every chunk read while the link is aligned was rotated by the
  // offset in use.
  logic [LANES-1:0][BLOCK_BITS-1:0] chunk;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [PAYLOAD_BITS-1:0]    fifo_payload;
    logic [FIFO_DEPTH-1:0][1:0] low_store;
    logic [1:0]                 fifo_low_q;
    logic [STATE_BITS-1:0]      state;

    suva_sram_64x64_2p u_fifo (
      .write_clock   (core_clk),
      .write_enable  (beat_valid),
      .write_address (write_address_q),
      .write_data    (beat_rotated[i][BLOCK_BITS-1:2]),
      .read_clock    (core_clk),
      .read_enable   (address_valid_q | second_read_q),
      .read_address  (read_address_q[i]),
      .read_data     (fifo_payload)
    );

    for (genvar g = 0; g < STORE_GROUPS; g++) begin : g_store
      logic [GROUP_ENTRIES-1:0][1:0] entry_q;

      always_ff @(posedge store_clock[g]) begin
        for (int e = 0; e < GROUP_ENTRIES; e++) begin
          if (beat_valid && write_select_q[g*GROUP_ENTRIES+e]) begin
            entry_q[e] <= beat_rotated[i][1:0];
          end
        end
      end

      assign low_store[g*GROUP_ENTRIES +: GROUP_ENTRIES] = entry_q;
    end

    always_ff @(posedge after_clock) begin
      if (address_valid_q || second_read_q) begin
        fifo_low_q <= low_store[read_address_q[i]];
      end
    end

    assign chunk[i] = {fifo_payload, fifo_low_q};

    // Keep the lane history through idle
    // On alignment a lane that moved later takes its state from the chunk before its marker.
    assign state = (chunk[i][BLOCK_BITS-1:STATE_LOW] & current_mask[i][BLOCK_BITS-1:STATE_LOW])
                 | (history_chunk[i][BLOCK_BITS-1:STATE_LOW] & ~current_mask[i][BLOCK_BITS-1:STATE_LOW]);

    always_ff @(posedge history_clock) begin
      history_chunk[i] <= chunk[i];
    end

    always_ff @(posedge history_clock) begin
      if (!fifo_marker_q[i] || (second_read_q && marker_ahead_q[i])) begin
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
