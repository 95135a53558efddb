// Frame decode and retry

module link_decode
  import suva_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              reset_n,
  input  logic                              scan_en,

  input  logic                              block_valid,
  input  logic [PHASE_BITS-1:0]             block_phase,
  input  logic [2*BLOCKS_PER_CYCLE-1:0]     block_header,
  input  logic [64*BLOCKS_PER_CYCLE-1:0]    block_payload,
  input  logic                              link_aligned,
  input  logic                              frame_wake,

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

  input  logic [15:0]                       csr_retry_timeout,
  input  logic [3:0]                        csr_retry_limit,
  input  logic                              resynchronize,
  input  logic                              table_read_request,
  input  logic [7:0]                        table_index,
  output logic                              table_read_done,
  output logic [63:0]                       table_read_data,

  output logic                              tracker_synchronized,
  output logic                              request_outstanding,
  output logic                              sweep_done,
  output logic [15:0]                       expected_sequence,

  output logic                              frame_accepted_event,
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
  localparam int BYTES = 8 * BLOCKS;

  // Phases arrive in stream order, so the phase number is not needed here
  logic unused_phase;

  assign unused_phase = ^block_phase;

  // Frame delineation
  logic                   record_wake;
  logic                   record_valid;
  logic [64*BLOCKS-1:0]   record_data;
  logic [BYTES-1:0]       record_check0;
  logic [BYTES-1:0]       record_check1;
  logic [BYTES-1:0]       record_invert1;
  logic                   record_open0;
  logic [5:0]             record_count0;
  logic                   record_end0;
  logic                   record_failed0;
  logic                   record_start;
  logic [3:0]             record_source;
  logic [15:0]            record_sequence;
  logic [11:0]            record_length;
  logic [2:0]             record_first1;
  logic [5:0]             record_count1;
  logic                   record_end1;
  logic [4:0]             record_zeros;
  logic [BLOCKS-2:0]      record_shorts;
  logic [BLOCKS-1:0]      record_header_faults;
  logic [BLOCKS-1:0]      record_framing_faults;

  link_frame u_frame (
    .core_clk              (core_clk),
    .reset_n               (reset_n),
    .scan_en               (scan_en),
    .block_valid           (block_valid),
    .block_header          (block_header),
    .block_payload         (block_payload),
    .link_aligned          (link_aligned),
    .frame_wake            (frame_wake),
    .record_wake           (record_wake),
    .record_valid          (record_valid),
    .record_data           (record_data),
    .record_check0         (record_check0),
    .record_check1         (record_check1),
    .record_invert1        (record_invert1),
    .record_open0          (record_open0),
    .record_count0         (record_count0),
    .record_end0           (record_end0),
    .record_failed0        (record_failed0),
    .record_start          (record_start),
    .record_source         (record_source),
    .record_sequence       (record_sequence),
    .record_length         (record_length),
    .record_first1         (record_first1),
    .record_count1         (record_count1),
    .record_end1           (record_end1),
    .record_zeros          (record_zeros),
    .record_shorts         (record_shorts),
    .record_header_faults  (record_header_faults),
    .record_framing_faults (record_framing_faults)
  );

  // Trailer check
  logic                   result_wake;
  logic                   result_valid;
  logic [64*BLOCKS-1:0]   result_data;
  logic [5:0]             result_count0;
  logic                   result_end0;
  logic                   result_failed0;
  logic                   result_start;
  logic [3:0]             result_source;
  logic [15:0]            result_sequence;
  logic [11:0]            result_length;
  logic [2:0]             result_first1;
  logic [5:0]             result_count1;
  logic                   result_end1;
  logic                   result_match;
  logic [BLOCKS-2:0]      result_shorts;
  logic [BLOCKS-1:0]      result_header_faults;
  logic [BLOCKS-1:0]      result_framing_faults;

  link_crc u_crc (
    .core_clk              (core_clk),
    .reset_n               (reset_n),
    .scan_en               (scan_en),
    .record_wake           (record_wake),
    .record_valid          (record_valid),
    .record_data           (record_data),
    .record_check0         (record_check0),
    .record_check1         (record_check1),
    .record_invert1        (record_invert1),
    .record_open0          (record_open0),
    .record_count0         (record_count0),
    .record_end0           (record_end0),
    .record_failed0        (record_failed0),
    .record_start          (record_start),
    .record_source         (record_source),
    .record_sequence       (record_sequence),
    .record_length         (record_length),
    .record_first1         (record_first1),
    .record_count1         (record_count1),
    .record_end1           (record_end1),
    .record_zeros          (record_zeros),
    .record_shorts         (record_shorts),
    .record_header_faults  (record_header_faults),
    .record_framing_faults (record_framing_faults),
    .result_wake           (result_wake),
    .result_valid          (result_valid),
    .result_data           (result_data),
    .result_count0         (result_count0),
    .result_end0           (result_end0),
    .result_failed0        (result_failed0),
    .result_start          (result_start),
    .result_source         (result_source),
    .result_sequence       (result_sequence),
    .result_length         (result_length),
    .result_first1         (result_first1),
    .result_count1         (result_count1),
    .result_end1           (result_end1),
    .result_match          (result_match),
    .result_shorts         (result_shorts),
    .result_header_faults  (result_header_faults),
    .result_framing_faults (result_framing_faults)
  );

  // Retry tracker and table
  link_retry u_retry (
    .core_clk              (core_clk),
    .reset_n               (reset_n),
    .scan_en               (scan_en),
    .result_wake           (result_wake),
    .result_valid          (result_valid),
    .result_data           (result_data),
    .result_count0         (result_count0),
    .result_end0           (result_end0),
    .result_failed0        (result_failed0),
    .result_start          (result_start),
    .result_source         (result_source),
    .result_sequence       (result_sequence),
    .result_length         (result_length),
    .result_first1         (result_first1),
    .result_count1         (result_count1),
    .result_end1           (result_end1),
    .result_match          (result_match),
    .result_shorts         (result_shorts),
    .result_header_faults  (result_header_faults),
    .result_framing_faults (result_framing_faults),
    .event_wake            (event_wake),
    .start_valid           (start_valid),
    .start_source          (start_source),
    .start_length          (start_length),
    .start_take            (start_take),
    .start_room            (start_room),
    .start_address         (start_address),
    .payload_valid         (payload_valid),
    .payload_data          (payload_data),
    .payload_count         (payload_count),
    .end_valid             (end_valid),
    .end_accept            (end_accept),
    .phy_retry_valid       (phy_retry_valid),
    .phy_retry_ready       (phy_retry_ready),
    .phy_retry_seq         (phy_retry_seq),
    .retry_timeout         (csr_retry_timeout),
    .retry_limit           (csr_retry_limit),
    .resynchronize         (resynchronize),
    .table_read_request    (table_read_request),
    .table_index           (table_index),
    .table_read_done       (table_read_done),
    .table_read_data       (table_read_data),
    .synchronized          (tracker_synchronized),
    .request_outstanding   (request_outstanding),
    .sweep_done            (sweep_done),
    .expected_sequence     (expected_sequence),
    .accepted_event        (frame_accepted_event),
    .crc_error_event       (crc_error_event),
    .header_error_count    (header_error_count),
    .framing_error_count   (framing_error_count),
    .sequence_error_count  (sequence_error_count),
    .duplicate_count       (duplicate_count),
    .overflow_drop_event   (overflow_drop_event),
    .retry_request_event   (retry_request_event),
    .sequence_gap_count    (sequence_gap_count)
  );

endmodule
