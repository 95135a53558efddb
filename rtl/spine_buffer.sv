// Capture buffer spine

module spine_buffer (
  input  logic          clock,
  input  logic          reset_n,
  input  logic          scan_en,
  output logic [7:0]    xbar_slot,
  input  logic [3:0]    xbar_wr_valid,
  input  logic [39:0]   xbar_wr_row,
  input  logic [15:0]   xbar_wr_source,
  input  logic [1023:0] xbar_wr_data,
  input  logic [3:0]    xbar_commit_valid,
  input  logic [7:0]    xbar_commit_kind,
  input  logic [15:0]   xbar_commit_source,
  input  logic [67:0]   xbar_commit_tail,
  input  logic [127:0]  xbar_commit_marks,
  output logic [3:0]    xbar_credit_valid,
  output logic [7:0]    xbar_credit_kind,
  output logic [15:0]   xbar_credit_source,
  output logic [43:0]   xbar_credit_rows,
  output logic [39:0]   xbar_credit_base,
  output logic [3:0]    bank_wr_valid,
  output logic [39:0]   bank_wr_row,
  output logic [1023:0] bank_wr_data,
  output logic [3:0]    bank_rd_valid,
  output logic [39:0]   bank_rd_row,
  input  logic [1023:0] bank_rd_data,
  output logic          drain_valid,
  input  logic          drain_ready,
  output logic [1023:0] drain_data,
  output logic [5:0]    drain_queue,
  output logic [7:0]    drain_bytes,
  input  logic          cfg_valid,
  input  logic          cfg_write,
  input  logic [5:0]    cfg_queue,
  input  logic [1:0]    cfg_register,
  input  logic [31:0]   cfg_wdata,
  input  logic [3:0]    cfg_strobe,
  output logic          cfg_done,
  output logic          cfg_error,
  output logic [31:0]   cfg_rdata,
  input  logic          flush_valid,
  input  logic [5:0]    flush_queue
);

  logic [7:0]   bank_wr_partition;
  logic [127:0] retired_count;
  logic         write_backlog;
  logic         event_backlog;
  logic         read_backlog;
  logic         issue_pending;
  logic [3:0]   issue_strobe;
  logic         issue_read;
  logic [5:0]   issue_queue;
  logic [9:0]   issue_row;
  logic         issue_closed;
  logic [63:0]  issue_select;
  logic [9:0]   issue_next_row;
  logic [63:0]  candidate_select;
  logic [63:0]  queue_eligible;
  logic         queue_waiting;
  logic [9:0]   lookup_row;
  logic [9:0]   lookup_base;
  logic [9:0]   lookup_last_row;
  logic         lookup_closed_valid;
  logic [9:0]   lookup_closed_row;
  logic [6:0]   lookup_closed_bytes;
  logic         bank_wake;
  logic [5:0]   query_queue;
  logic         query_in_drain;

  // The spine places words by row, so the word's source is not needed here
  logic         unused_source;
  assign unused_source = ^xbar_wr_source;

  spine_xbar u_xbar (
    .clock             (clock),
    .reset_n           (reset_n),
    .xbar_slot         (xbar_slot),
    .xbar_wr_valid     (xbar_wr_valid),
    .xbar_wr_row       (xbar_wr_row),
    .xbar_wr_data      (xbar_wr_data),
    .bank_wr_valid     (bank_wr_valid),
    .bank_wr_row       (bank_wr_row),
    .bank_wr_data      (bank_wr_data),
    .bank_wr_partition (bank_wr_partition)
  );

  assign bank_wake = issue_pending || (xbar_wr_valid != 4'd0);

  spine_banks u_banks (
    .clock             (clock),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .wake              (bank_wake),
    .issue_valid       (issue_read),
    .issue_row         (issue_row),
    .bank_rd_valid     (bank_rd_valid),
    .bank_rd_row       (bank_rd_row),
    .bank_wr_valid     (bank_wr_valid),
    .bank_wr_row       (bank_wr_row),
    .bank_wr_partition (bank_wr_partition),
    .retired_count     (retired_count),
    .write_backlog     (write_backlog)
  );

  spine_queues u_queues (
    .clock               (clock),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .xbar_commit_valid   (xbar_commit_valid),
    .xbar_commit_kind    (xbar_commit_kind),
    .xbar_commit_source  (xbar_commit_source),
    .xbar_commit_tail    (xbar_commit_tail),
    .xbar_commit_marks   (xbar_commit_marks),
    .xbar_credit_valid   (xbar_credit_valid),
    .xbar_credit_kind    (xbar_credit_kind),
    .xbar_credit_source  (xbar_credit_source),
    .xbar_credit_rows    (xbar_credit_rows),
    .xbar_credit_base    (xbar_credit_base),
    .retired_count       (retired_count),
    .issue_pending       (issue_pending),
    .issue_strobe        (issue_strobe),
    .issue_queue         (issue_queue),
    .issue_select        (issue_select),
    .issue_next_row      (issue_next_row),
    .issue_closed        (issue_closed),
    .candidate_select    (candidate_select),
    .queue_eligible      (queue_eligible),
    .queue_waiting       (queue_waiting),
    .lookup_row          (lookup_row),
    .lookup_base         (lookup_base),
    .lookup_last_row     (lookup_last_row),
    .lookup_closed_valid (lookup_closed_valid),
    .lookup_closed_row   (lookup_closed_row),
    .lookup_closed_bytes (lookup_closed_bytes),
    .event_backlog       (event_backlog),
    .query_queue         (query_queue),
    .query_in_drain      (query_in_drain),
    .cfg_valid           (cfg_valid),
    .cfg_write           (cfg_write),
    .cfg_queue           (cfg_queue),
    .cfg_register        (cfg_register),
    .cfg_wdata           (cfg_wdata),
    .cfg_strobe          (cfg_strobe),
    .cfg_done            (cfg_done),
    .cfg_error           (cfg_error),
    .cfg_rdata           (cfg_rdata),
    .flush_valid         (flush_valid),
    .flush_queue         (flush_queue)
  );

  // Hold drain reads while bank writes or commit events back up
  assign read_backlog = write_backlog || event_backlog;

  spine_drain u_drain (
    .clock               (clock),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .queue_eligible      (queue_eligible),
    .queue_waiting       (queue_waiting),
    .candidate_select    (candidate_select),
    .lookup_row          (lookup_row),
    .lookup_base         (lookup_base),
    .lookup_last_row     (lookup_last_row),
    .lookup_closed_valid (lookup_closed_valid),
    .lookup_closed_row   (lookup_closed_row),
    .lookup_closed_bytes (lookup_closed_bytes),
    .read_backlog        (read_backlog),
    .issue_pending       (issue_pending),
    .issue_strobe        (issue_strobe),
    .issue_read          (issue_read),
    .issue_queue         (issue_queue),
    .issue_select        (issue_select),
    .issue_row           (issue_row),
    .issue_next_row      (issue_next_row),
    .issue_closed        (issue_closed),
    .bank_rd_data        (bank_rd_data),
    .query_queue         (query_queue),
    .query_in_drain      (query_in_drain),
    .drain_valid         (drain_valid),
    .drain_ready         (drain_ready),
    .drain_data          (drain_data),
    .drain_queue         (drain_queue),
    .drain_bytes         (drain_bytes)
  );

endmodule
