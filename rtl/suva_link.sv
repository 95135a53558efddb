// SUVA-TDF link partition

module suva_link
  import suva_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  // Scan
  input  logic                 scan_en,
  input  logic                 scan_mode,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out,

  // PHY receive and retry
  input  logic                 phy_rx_valid,
  input  logic [BEAT_BITS-1:0] phy_rx_data,
  output logic                 phy_retry_valid,
  input  logic                 phy_retry_ready,
  output logic [15:0]          phy_retry_seq,

  // Crossbar
  input  logic [1:0]           xbar_slot,
  output logic                 xbar_wr_valid,
  output logic [9:0]           xbar_wr_row,
  output logic [3:0]           xbar_wr_source,
  output logic [255:0]         xbar_wr_data,
  output logic                 xbar_commit_valid,
  output logic [1:0]           xbar_commit_kind,
  output logic [3:0]           xbar_commit_source,
  output logic [16:0]          xbar_commit_tail,
  output logic [31:0]          xbar_commit_marks,
  input  logic                 xbar_credit_valid,
  input  logic [1:0]           xbar_credit_kind,
  input  logic [3:0]           xbar_credit_source,
  input  logic [10:0]          xbar_credit_rows,
  input  logic [9:0]           xbar_credit_base,

  // Bank commands
  input  logic                 bank_wr_valid,
  input  logic [9:0]           bank_wr_row,
  input  logic [255:0]         bank_wr_data,
  input  logic                 bank_rd_valid,
  input  logic [9:0]           bank_rd_row,
  output logic [255:0]         bank_rd_data,

  // Registers
  input  logic                 csr_valid,
  input  logic                 csr_write,
  input  logic [7:0]           csr_address,
  input  logic [31:0]          csr_wdata,
  input  logic [3:0]           csr_strobe,
  output logic                 csr_done,
  output logic                 csr_error,
  output logic [31:0]          csr_rdata,
  input  logic [15:0]          csr_retry_timeout,
  input  logic [3:0]           csr_retry_limit,
  input  logic [15:0]          csr_flush_time,
  output logic [2:0]           csr_event
);

  logic                                     reset_n;
  logic                                     retry_enable;
  logic                                     retry_valid;

  // Descrambled block stream
  logic                                     block_valid;
  logic [PHASE_BITS-1:0]                    block_phase;
  logic [2*BLOCKS_PER_CYCLE-1:0]            block_header;
  logic [PAYLOAD_BITS*BLOCKS_PER_CYCLE-1:0] block_payload;
  logic                                     link_aligned;
  logic                                     frame_wake;

  // Frame events to capture
  logic                                     event_wake;
  logic                                     start_valid;
  logic [3:0]                               start_source;
  logic [11:0]                              start_length;
  logic                                     start_take;
  logic                                     start_room;
  logic [16:0]                              start_address;
  logic [1:0]                               payload_valid;
  logic [511:0]                             payload_data;
  logic [11:0]                              payload_count;
  logic                                     end_valid;
  logic                                     end_accept;

  // Status and counters
  logic [LANES-1:0]                         lane_locked;
  logic                                     aligned;
  logic                                     lock_lost_event;
  logic                                     align_error_event;
  logic                                     overflow_drop_event;
  logic                                     tracker_synchronized;
  logic                                     request_outstanding;
  logic                                     sweep_done;
  logic [15:0]                              expected_sequence;
  logic                                     resynchronize;
  logic                                     frame_accepted_event;
  logic                                     crc_error_event;
  logic [2:0]                               header_error_count;
  logic [2:0]                               framing_error_count;
  logic [2:0]                               sequence_error_count;
  logic [2:0]                               duplicate_count;
  logic                                     retry_request_event;
  logic [2:0]                               sequence_gap_count;
  logic [10:0][2:0]                         counter_increments;

  // Retry table read port
  logic                                     table_read_request;
  logic [7:0]                               table_index;
  logic                                     table_read_done;
  logic [63:0]                              table_read_data;

  // Register the reset at the boundary, the last stage of the spine's reset pipeline
  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  // Hold the retry request low from the first edge of a reset with a copy of the reset placed at the PHY edge
  always_ff @(posedge core_clk) begin
    retry_enable <= core_rst_n;
  end

  assign phy_retry_valid = retry_valid && retry_enable;

  // Input, lock, deskew, gearbox and descrambler
  link_front u_front (
    .core_clk          (core_clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .phy_rx_valid      (phy_rx_valid),
    .phy_rx_data       (phy_rx_data),
    .block_valid       (block_valid),
    .block_phase       (block_phase),
    .block_header      (block_header),
    .block_payload     (block_payload),
    .link_aligned      (link_aligned),
    .frame_wake        (frame_wake),
    .lane_locked       (lane_locked),
    .lock_lost_event   (lock_lost_event),
    .align_error_event (align_error_event),
    .aligned           (aligned)
  );

  // Frame, CRC and retry tracker
  link_decode u_decode (
    .core_clk             (core_clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .block_valid          (block_valid),
    .block_phase          (block_phase),
    .block_header         (block_header),
    .block_payload        (block_payload),
    .link_aligned         (link_aligned),
    .frame_wake           (frame_wake),
    .event_wake           (event_wake),
    .start_valid          (start_valid),
    .start_source         (start_source),
    .start_length         (start_length),
    .start_take           (start_take),
    .start_room           (start_room),
    .start_address        (start_address),
    .payload_valid        (payload_valid),
    .payload_data         (payload_data),
    .payload_count        (payload_count),
    .end_valid            (end_valid),
    .end_accept           (end_accept),
    .phy_retry_valid      (retry_valid),
    .phy_retry_ready      (phy_retry_ready),
    .phy_retry_seq        (phy_retry_seq),
    .csr_retry_timeout    (csr_retry_timeout),
    .csr_retry_limit      (csr_retry_limit),
    .resynchronize        (resynchronize),
    .table_read_request   (table_read_request),
    .table_index          (table_index),
    .table_read_done      (table_read_done),
    .table_read_data      (table_read_data),
    .tracker_synchronized (tracker_synchronized),
    .request_outstanding  (request_outstanding),
    .sweep_done           (sweep_done),
    .expected_sequence    (expected_sequence),
    .frame_accepted_event (frame_accepted_event),
    .crc_error_event      (crc_error_event),
    .header_error_count   (header_error_count),
    .framing_error_count  (framing_error_count),
    .sequence_error_count (sequence_error_count),
    .duplicate_count      (duplicate_count),
    .overflow_drop_event  (overflow_drop_event),
    .retry_request_event  (retry_request_event),
    .sequence_gap_count   (sequence_gap_count)
  );

  // Capture and staging toward the crossbar
  link_capture u_capture (
    .clock              (core_clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .event_wake         (event_wake),
    .start_valid        (start_valid),
    .start_source       (start_source),
    .start_length       (start_length),
    .start_take         (start_take),
    .start_room         (start_room),
    .start_address      (start_address),
    .payload_valid      (payload_valid),
    .payload_data       (payload_data),
    .payload_count      (payload_count),
    .end_valid          (end_valid),
    .end_accept         (end_accept),
    .csr_flush_time     (csr_flush_time),
    .overflow_event     (),
    .xbar_slot          (xbar_slot),
    .xbar_wr_valid      (xbar_wr_valid),
    .xbar_wr_row        (xbar_wr_row),
    .xbar_wr_source     (xbar_wr_source),
    .xbar_wr_data       (xbar_wr_data),
    .xbar_commit_valid  (xbar_commit_valid),
    .xbar_commit_kind   (xbar_commit_kind),
    .xbar_commit_source (xbar_commit_source),
    .xbar_commit_tail   (xbar_commit_tail),
    .xbar_commit_marks  (xbar_commit_marks),
    .xbar_credit_valid  (xbar_credit_valid),
    .xbar_credit_kind   (xbar_credit_kind),
    .xbar_credit_source (xbar_credit_source),
    .xbar_credit_rows   (xbar_credit_rows),
    .xbar_credit_base   (xbar_credit_base)
  );

  // Quarter of the capture buffer
  link_bank u_bank (
    .clock         (core_clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .bank_wr_valid (bank_wr_valid),
    .bank_wr_row   (bank_wr_row),
    .bank_wr_data  (bank_wr_data),
    .bank_rd_valid (bank_rd_valid),
    .bank_rd_row   (bank_rd_row),
    .bank_rd_data  (bank_rd_data)
  );

  // Order the counter increments as the registers
  assign counter_increments[0] = {2'b00, frame_accepted_event};
  assign counter_increments[1] = {2'b00, crc_error_event};
  assign counter_increments[2] = header_error_count;
  assign counter_increments[3] = framing_error_count;
  assign counter_increments[4] = sequence_error_count;
  assign counter_increments[5] = duplicate_count;
  assign counter_increments[6] = {2'b00, overflow_drop_event};
  assign counter_increments[7] = {2'b00, retry_request_event};
  assign counter_increments[8] = sequence_gap_count;
  assign counter_increments[9] = {2'b00, lock_lost_event};
  assign counter_increments[10] = {2'b00, align_error_event};

  // Link registers
  link_csr u_csr (
    .core_clk             (core_clk),
    .core_rst_n           (reset_n),
    .scan_en              (scan_en),
    .csr_valid            (csr_valid),
    .csr_write            (csr_write),
    .csr_address          (csr_address),
    .csr_wdata            (csr_wdata),
    .csr_strobe           (csr_strobe),
    .csr_done             (csr_done),
    .csr_error            (csr_error),
    .csr_rdata            (csr_rdata),
    .csr_event            (csr_event),
    .lane_locked          (lane_locked),
    .link_aligned         (aligned),
    .tracker_synchronized (tracker_synchronized),
    .request_outstanding  (request_outstanding),
    .sweep_done           (sweep_done),
    .expected_sequence    (expected_sequence),
    .resynchronize        (resynchronize),
    .counter_increments   (counter_increments),
    .table_read_request   (table_read_request),
    .table_index          (table_index),
    .table_read_done      (table_read_done),
    .table_read_data      (table_read_data)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = 8'h00;

endmodule
