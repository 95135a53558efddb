// Queue pointers, commits and credits

module spine_queues (
  input  logic          clock,
  input  logic          reset_n,
  input  logic          scan_en,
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
  input  logic [127:0]  retired_count,
  input  logic          issue_pending,
  input  logic [3:0]    issue_strobe,
  input  logic [5:0]    issue_queue,
  input  logic [63:0]   issue_select,
  input  logic [9:0]    issue_next_row,
  input  logic          issue_closed,
  input  logic [63:0]   candidate_select,
  output logic [63:0]   queue_eligible,
  output logic          queue_waiting,
  output logic [9:0]    lookup_row,
  output logic [9:0]    lookup_base,
  output logic [9:0]    lookup_last_row,
  output logic          lookup_closed_valid,
  output logic [9:0]    lookup_closed_row,
  output logic [6:0]    lookup_closed_bytes,
  output logic          event_backlog,
  output logic [5:0]    query_queue,
  input  logic          query_in_drain,
  input  logic          cfg_valid,
  input  logic          cfg_write,
  input  logic [5:0]    cfg_queue,
  input  logic [1:0]    cfg_register,
  // Queue registers use only the low two byte lanes
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]   cfg_wdata,
  input  logic [3:0]    cfg_strobe,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          cfg_done,
  output logic          cfg_error,
  output logic [31:0]   cfg_rdata,
  input  logic          flush_valid,
  input  logic [5:0]    flush_queue
);

  localparam int EVENT_DEPTH = 8;
  localparam int EVENT_WIDTH = 55;
  localparam int EVENT_BACKLOG_LIMIT = 4;
  localparam logic [1:0] KIND_COMMIT = 2'd0;
  localparam logic [1:0] KIND_CLOSE = 2'd1;
  localparam logic [1:0] KIND_DISABLE_DONE = 2'd2;
  localparam logic [1:0] CREDIT_RETURN = 2'd0;
  localparam logic [1:0] CREDIT_ENABLE = 2'd1;
  localparam logic [1:0] CREDIT_DISABLE = 2'd2;
  localparam logic [1:0] CREDIT_FLUSH = 2'd3;

  logic        gated_clock;
  logic        clock_enable;
  logic        busy;

  // Queue state
  logic [63:0] enabled;
  logic [63:0] disabling;
  logic [9:0]  base [64];
  logic [10:0] size [64];
  logic [9:0]  last_row [64];
  logic [9:0]  head [64];
  logic [9:0]  tail_row [64];
  logic [63:0] tail_empty;
  logic [63:0] tail_at_head;
  logic [63:0] moved;
  logic [63:0] full;
  logic [63:0] closed_valid;
  logic [9:0]  closed_row [64];
  logic [6:0]  closed_bytes [64];

  // Commit channel
  logic [3:0]             input_valid;
  logic [EVENT_WIDTH-1:0] input_event [4];
  logic [EVENT_WIDTH-1:0] event_entry [4][EVENT_DEPTH];
  logic [EVENT_DEPTH-1:0] entry_enable [4];
  logic [EVENT_DEPTH-1:0] entry_clock [4];
  logic [2:0]             event_read [4];
  logic [2:0]             event_write [4];
  logic [3:0]             event_count [4];
  logic [EVENT_WIDTH-1:0] head_event [4];
  logic [31:0]            head_marks [4];
  logic [3:0]             event_ready;
  logic [3:0]             event_busy;
  logic [3:0]             event_pressure;

  // Stage one: the event and its queue's tail
  logic [3:0]  apply_valid;
  logic [1:0]  apply_kind [4];
  logic [3:0]  apply_source [4];
  logic [16:0] apply_tail [4];
  logic [3:0]  apply_forward;
  logic [9:0]  apply_prior_row [4];

  // Stage two: move the tail
  logic [3:0]  update_valid;
  logic [1:0]  update_kind [4];
  logic [3:0]  update_source [4];
  logic [15:0] update_select [4];
  logic [16:0] update_tail [4];
  logic [9:0]  update_prior_row [4];
  logic [9:0]  update_base [4];
  logic [9:0]  update_last [4];
  logic [3:0]  update_writes;
  logic [3:0]  update_closes;
  logic [3:0]  update_clears;
  logic [3:0]  update_moves;
  logic [9:0]  update_new_row [4];
  logic [6:0]  update_new_byte [4];

  // Writes of each queue
  logic [63:0] issue_hit;
  logic [63:0] update_hit;
  logic [63:0] close_hit;
  logic [63:0] clear_hit;
  logic [63:0] move_hit;
  logic [63:0] enable_hit;
  logic [63:0] disable_hit;
  logic [63:0] base_hit;
  logic [63:0] size_hit;
  logic [9:0]  head_next [64];
  logic [9:0]  tail_next [64];

  // Drain issue
  logic [1:0]  issue_partition;
  logic [3:0]  return_busy;

  // Register access
  logic        request_valid;
  logic [1:0]  request_step;
  logic        request_write;
  logic [5:0]  request_queue;
  logic [1:0]  request_register;
  logic [10:0] request_wdata;
  logic [1:0]  request_strobe;
  logic [63:0] request_select;
  logic        read_enabled;
  logic        read_disabling;
  logic        read_tail_empty;
  logic        read_full;
  logic [9:0]  read_base;
  logic [10:0] read_size;
  logic [9:0]  read_head;
  logic [9:0]  read_tail_row;
  logic        look_enabled;
  logic        look_disabling;
  logic        look_held;
  logic        look_draining;
  logic        look_tail_empty;
  logic [9:0]  look_base;
  logic [10:0] look_size;
  logic [9:0]  look_head;
  logic [9:0]  look_tail_row;
  logic        look_full;
  logic        look_shown;
  logic [11:0] range_end;
  logic [11:0] check_range_end;
  logic        check_size_zero;
  logic        range_bad;
  logic [9:0]  last_row_end;
  logic [9:0]  check_base;
  logic [10:0] check_size;
  logic [9:0]  merged_base;
  logic [10:0] merged_size;
  logic [9:0]  check_new_base;
  logic [10:0] check_new_size;
  logic [10:0] check_distance;
  logic        check_full;
  logic        check_shown;
  logic        check_empty;
  logic [9:0]  check_head;
  logic [31:0] check_rdata;
  logic [10:0] request_ready_rows;
  logic [31:0] request_rdata;
  logic        request_decide;
  logic        request_finish;
  logic        request_error;
  logic        request_enable;
  logic        request_disable;
  logic        request_credit;
  logic        request_apply;
  logic        write_enable;
  logic        write_disable;
  logic        write_base;
  logic        write_size;
  logic [1:0]  request_partition;
  logic        flush_pending;
  logic [5:0]  flush_target;
  logic        flush_enabled;
  logic        flush_send;
  logic        flush_finish;

  // Gate the queue logic while no event, access or drain is in progress
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      event_busy[p] = (event_count[p] != 4'd0);
    end
    busy = (xbar_commit_valid != 4'd0) || (input_valid != 4'd0) || (event_busy != 4'd0)
        || (apply_valid != 4'd0) || (update_valid != 4'd0) || (moved != 64'd0)
        || issue_pending || (issue_strobe != 4'd0) || cfg_valid || request_valid || cfg_done
        || flush_valid || flush_pending || (xbar_credit_valid != 4'd0);
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      clock_enable <= 1'b1;
    end else begin
      clock_enable <= busy;
    end
  end

  suva_clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clock (gated_clock)
  );

  // Register commit events at the spine's edge
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      input_valid <= 4'd0;
    end else begin
      input_valid <= xbar_commit_valid;
    end
  end

  always_ff @(posedge clock) begin
    for (int p = 0; p < 4; p++) begin
      input_event[p] <= {xbar_commit_kind[2*p +: 2], xbar_commit_source[4*p +: 4],
                         xbar_commit_tail[17*p +: 17], xbar_commit_marks[32*p +: 32]};
    end
  end

  // Hold events until their words are in the SRAMs
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      head_event[p] = event_entry[p][event_read[p]];
      event_ready[p] = (event_count[p] != 4'd0);
      for (int b = 0; b < 4; b++) begin
        if (8'(retired_count[8*(4*p+b) +: 8] - head_marks[p][8*b +: 8]) >= 8'd128) begin
          event_ready[p] = 1'b0;
        end
      end
    end
  end

  // Keep the head event's marks in a register, so that the check above starts from a flip-flop
  always_ff @(posedge gated_clock) begin
    for (int p = 0; p < 4; p++) begin
      if ((event_count[p] == 4'd0) || (event_ready[p] && (event_count[p] == 4'd1))) begin
        head_marks[p] <= input_event[p][31:0];
      end else if (event_ready[p]) begin
        head_marks[p] <= event_entry[p][event_read[p] + 3'd1][31:0];
      end
    end
  end

  // Hold drain reads while events back up
  // A read blocks the writes to its sub-bank for three cycles after its issue, and events keep
  // arriving one a cycle, so a partition holding four events can reach seven before they drain.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      event_pressure[p] = ((event_count[p] + 4'(input_valid[p])) >= 4'(EVENT_BACKLOG_LIMIT));
    end
    event_backlog = (event_pressure != 4'd0);
  end

  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      for (int p = 0; p < 4; p++) begin
        event_read[p] <= 3'd0;
        event_write[p] <= 3'd0;
        event_count[p] <= 4'd0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (input_valid[p]) begin
          event_write[p] <= event_write[p] + 3'd1;
        end
        if (event_ready[p]) begin
          event_read[p] <= event_read[p] + 3'd1;
        end
        if (event_ready[p]) begin
          event_count[p] <= event_count[p] + 4'(input_valid[p]) - 4'd1;
        end else begin
          event_count[p] <= event_count[p] + 4'(input_valid[p]);
        end
      end
    end
  end

  // Open an entry's clock one cycle ahead of its write
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      for (int p = 0; p < 4; p++) begin
        entry_enable[p] <= {EVENT_DEPTH{1'b1}};
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        for (int k = 0; k < EVENT_DEPTH; k++) begin
          entry_enable[p][k] <= xbar_commit_valid[p] && ((event_write[p] + 3'(input_valid[p])) == 3'(k));
        end
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_partition
    for (genvar k = 0; k < EVENT_DEPTH; k++) begin : g_entry
      logic [EVENT_WIDTH-1:0] entry;

      suva_clock_gate u_entry_gate (
        .clock       (clock),
        .enable      (entry_enable[p][k]),
        .test_enable (scan_en),
        .gated_clock (entry_clock[p][k])
      );

      always_ff @(posedge entry_clock[p][k]) begin
        entry <= input_event[p];
      end

      assign event_entry[p][k] = entry;
    end
  end

  // Stage one: take the ready event
  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      apply_valid <= 4'd0;
    end else begin
      apply_valid <= event_ready;
    end
  end

  always_ff @(posedge gated_clock) begin
    for (int p = 0; p < 4; p++) begin
      if (event_ready[p]) begin
        apply_kind[p] <= head_event[p][54:53];
        apply_source[p] <= head_event[p][52:49];
        apply_tail[p] <= head_event[p][48:32];
      end
    end
  end

  // Read the queue's tail, or take it from the event ahead, whose write lands at this edge
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      apply_forward[p] = update_writes[p] && (update_source[p] == apply_source[p]);
      if (apply_forward[p]) begin
        apply_prior_row[p] = update_new_row[p];
      end else begin
        apply_prior_row[p] = tail_row[{2'(p), apply_source[p]}];
      end
    end
  end

  // Stage two: look up the queue's range
  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      update_valid <= 4'd0;
    end else begin
      update_valid <= apply_valid;
    end
  end

  always_ff @(posedge gated_clock) begin
    for (int p = 0; p < 4; p++) begin
      update_kind[p] <= apply_kind[p];
      update_source[p] <= apply_source[p];
      update_tail[p] <= apply_tail[p];
      update_prior_row[p] <= apply_prior_row[p];
      update_base[p] <= base[{2'(p), apply_source[p]}];
      update_last[p] <= last_row[{2'(p), apply_source[p]}];
      for (int s = 0; s < 16; s++) begin
        update_select[p][s] <= (apply_source[p] == 4'(s));
      end
    end
  end

  // Move the tail, and see whether it passed a row boundary
  // A commit carries at least 17 bytes, so one that ends on byte zero has finished a row, even when it
  // ends in the row where it began (a range of one row, or once round the range).
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      update_writes[p] = update_valid[p] && ((update_kind[p] == KIND_COMMIT) || (update_kind[p] == KIND_CLOSE));
      update_closes[p] = update_valid[p] && (update_kind[p] == KIND_CLOSE);
      update_clears[p] = update_valid[p] && (update_kind[p] == KIND_DISABLE_DONE);
      if (update_kind[p] == KIND_CLOSE) begin
        update_new_row[p] = (update_tail[p][16:7] == update_last[p]) ? update_base[p] : update_tail[p][16:7] + 10'd1;
        update_new_byte[p] = 7'd0;
      end else begin
        update_new_row[p] = update_tail[p][16:7];
        update_new_byte[p] = update_tail[p][6:0];
      end
      update_moves[p] = (update_kind[p] == KIND_CLOSE) || (update_tail[p][16:7] != update_prior_row[p])
                     || (update_tail[p][6:0] == 7'd0);
    end
  end

  // Look up the drain candidate's head row, its range and its closed row
  always_comb begin
    lookup_row = 10'd0;
    lookup_base = 10'd0;
    lookup_last_row = 10'd0;
    lookup_closed_valid = 1'b0;
    lookup_closed_row = 10'd0;
    lookup_closed_bytes = 7'd0;
    for (int q = 0; q < 64; q++) begin
      lookup_row = lookup_row | ({10{candidate_select[q]}} & head[q]);
      lookup_base = lookup_base | ({10{candidate_select[q]}} & base[q]);
      lookup_last_row = lookup_last_row | ({10{candidate_select[q]}} & last_row[q]);
      lookup_closed_valid = lookup_closed_valid | (candidate_select[q] & closed_valid[q]);
      lookup_closed_row = lookup_closed_row | ({10{candidate_select[q]}} & closed_row[q]);
      lookup_closed_bytes = lookup_closed_bytes | ({7{candidate_select[q]}} & closed_bytes[q]);
    end
  end

  // Drain returns own the credit channel in their cycle
  assign issue_partition = issue_queue[5:4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      return_busy[p] = issue_strobe[p] && (issue_partition == 2'(p));
    end
  end

  // Capture register requests and flushes
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
      request_step <= 2'd0;
      flush_pending <= 1'b0;
    end else begin
      if (cfg_valid) begin
        request_valid <= 1'b1;
        request_step <= 2'd0;
      end else if (request_finish) begin
        request_valid <= 1'b0;
      end else if (request_valid && !request_decide) begin
        request_step <= request_step + 2'd1;
      end
      if (flush_valid) begin
        flush_pending <= 1'b1;
      end else if (flush_finish) begin
        flush_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (cfg_valid) begin
      request_write <= cfg_write;
      request_queue <= cfg_queue;
      request_register <= cfg_register;
      request_wdata <= cfg_wdata[10:0];
      request_strobe <= cfg_strobe[1:0];
    end
    if (flush_valid) begin
      flush_target <= flush_queue;
    end
  end

  // Ask the drain about the requested queue
  assign query_queue = request_queue;

  // Decode the requested queue, then read it once a cycle while the request waits
  always_ff @(posedge gated_clock) begin
    for (int q = 0; q < 64; q++) begin
      request_select[q] <= (request_queue == 6'(q));
    end
  end

  always_comb begin
    read_enabled = 1'b0;
    read_disabling = 1'b0;
    read_tail_empty = 1'b0;
    read_full = 1'b0;
    read_base = 10'd0;
    read_size = 11'd0;
    read_head = 10'd0;
    read_tail_row = 10'd0;
    for (int q = 0; q < 64; q++) begin
      read_enabled = read_enabled | (request_select[q] & enabled[q]);
      read_disabling = read_disabling | (request_select[q] & disabling[q]);
      read_tail_empty = read_tail_empty | (request_select[q] & tail_empty[q]);
      read_full = read_full | (request_select[q] & full[q]);
      read_base = read_base | ({10{request_select[q]}} & base[q]);
      read_size = read_size | ({11{request_select[q]}} & size[q]);
      read_head = read_head | ({10{request_select[q]}} & head[q]);
      read_tail_row = read_tail_row | ({10{request_select[q]}} & tail_row[q]);
    end
  end

  always_ff @(posedge gated_clock) begin
    look_enabled <= read_enabled;
    look_disabling <= read_disabling;
    look_held <= query_in_drain;
    look_tail_empty <= read_tail_empty;
    look_full <= read_full;
    look_base <= read_base;
    look_size <= read_size;
    look_head <= read_head;
    look_tail_row <= read_tail_row;
  end

  // Check the range, merge the written bytes and measure the rows ready
  // A disabled queue whose last words have landed shows no rows, as its rows are discarded. It reads
  // as empty, takes a new range and can be enabled again only once the drain holds no row of it
  // either, because a row already read still leaves the port under the queue's number.
  assign range_end = {2'b0, look_base} + {1'b0, look_size};
  assign look_shown = look_enabled || look_disabling;
  assign look_draining = look_disabling || look_held;

  always_comb begin
    merged_base = look_base;
    merged_size = look_size;
    if (request_strobe[0]) begin
      merged_base[7:0] = request_wdata[7:0];
      merged_size[7:0] = request_wdata[7:0];
    end
    if (request_strobe[1]) begin
      merged_base[9:8] = request_wdata[9:8];
      merged_size[10:8] = request_wdata[10:8];
    end
  end

  always_ff @(posedge gated_clock) begin
    check_range_end <= range_end;
    check_size_zero <= (look_size == 11'd0);
    check_base <= look_base;
    check_size <= look_size;
    check_new_base <= merged_base;
    check_new_size <= merged_size;
    check_distance <= {1'b0, look_tail_row} - {1'b0, look_head};
    check_full <= look_full;
    check_shown <= look_shown;
    check_empty <= look_enabled ? ((look_tail_row == look_head) && !look_full && look_tail_empty) : !look_draining;
    check_head <= look_head;
    case (request_register)
      2'd0: check_rdata <= {31'd0, look_enabled};
      2'd1: check_rdata <= {22'd0, look_base};
      default: check_rdata <= {21'd0, look_size};
    endcase
  end

  // Count the rows from the head to the tail, round the range
  always_comb begin
    if (!check_shown) begin
      request_ready_rows = 11'd0;
    end else if (check_full) begin
      request_ready_rows = check_size;
    end else if (check_distance[10]) begin
      request_ready_rows = check_distance + check_size;
    end else begin
      request_ready_rows = check_distance;
    end
    if (request_register == 2'd3) begin
      request_rdata = {check_empty, 4'd0, request_ready_rows, 6'd0, check_head};
    end else begin
      request_rdata = check_rdata;
    end
  end

  // Refuse a range that is empty or passes the last row
  assign range_bad = check_size_zero || (check_range_end > 12'd1024);
  assign last_row_end = 10'(check_range_end - 12'd1);

  // Decide the request from the checked values
  assign request_decide = request_valid && (request_step == 2'd3);
  assign request_partition = request_queue[5:4];

  always_comb begin
    request_finish = 1'b0;
    request_error = 1'b0;
    request_enable = 1'b0;
    request_disable = 1'b0;
    request_credit = 1'b0;
    if (request_decide && !request_write) begin
      request_finish = 1'b1;
    end else if (request_decide) begin
      case (request_register)
        2'd0: begin
          if (request_strobe[0] && request_wdata[0] && !look_enabled) begin
            if (range_bad) begin
              request_finish = 1'b1;
              request_error = 1'b1;
            end else if (!look_draining && !return_busy[request_partition]) begin
              request_finish = 1'b1;
              request_enable = 1'b1;
              request_credit = 1'b1;
            end
          end else if (request_strobe[0] && !request_wdata[0] && look_enabled) begin
            if (!return_busy[request_partition]) begin
              request_finish = 1'b1;
              request_disable = 1'b1;
              request_credit = 1'b1;
            end
          end else begin
            request_finish = 1'b1;
          end
        end
        2'd1, 2'd2: begin
          request_finish = 1'b1;
          request_error = look_enabled || look_draining;
        end
        default: request_finish = 1'b1;
      endcase
    end
    request_apply = request_decide && request_write && request_finish && !request_error;
  end

  // Write the queue a cycle after the decision
  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      write_enable <= 1'b0;
      write_disable <= 1'b0;
      write_base <= 1'b0;
      write_size <= 1'b0;
    end else begin
      write_enable <= request_apply && request_enable;
      write_disable <= request_apply && request_disable;
      write_base <= request_apply && (request_register == 2'd1);
      write_size <= request_apply && (request_register == 2'd2);
    end
  end

  // Flush when the channel is free
  assign flush_enabled = enabled[flush_target];
  assign flush_send = flush_pending && flush_enabled && !return_busy[flush_target[5:4]]
                   && !(request_credit && (request_partition == flush_target[5:4]));
  assign flush_finish = flush_pending && (!flush_enabled || flush_send);

  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      cfg_done <= 1'b0;
      cfg_error <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_done <= request_finish;
      if (request_finish) begin
        cfg_error <= request_error;
        cfg_rdata <= request_write ? 32'd0 : request_rdata;
      end
    end
  end

  // Send credits, drain returns first
  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      xbar_credit_valid <= 4'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        xbar_credit_valid[p] <= return_busy[p]
                             || (request_credit && (request_partition == 2'(p)))
                             || (flush_send && (flush_target[5:4] == 2'(p)));
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    for (int p = 0; p < 4; p++) begin
      if (return_busy[p]) begin
        xbar_credit_kind[2*p +: 2] <= CREDIT_RETURN;
        xbar_credit_source[4*p +: 4] <= issue_queue[3:0];
        xbar_credit_rows[11*p +: 11] <= 11'd1;
        xbar_credit_base[10*p +: 10] <= {9'd0, issue_closed};
      end else if (request_credit && (request_partition == 2'(p))) begin
        xbar_credit_kind[2*p +: 2] <= request_enable ? CREDIT_ENABLE : CREDIT_DISABLE;
        xbar_credit_source[4*p +: 4] <= request_queue[3:0];
        xbar_credit_rows[11*p +: 11] <= check_size;
        xbar_credit_base[10*p +: 10] <= check_base;
      end else if (flush_send && (flush_target[5:4] == 2'(p))) begin
        xbar_credit_kind[2*p +: 2] <= CREDIT_FLUSH;
        xbar_credit_source[4*p +: 4] <= flush_target[3:0];
        xbar_credit_rows[11*p +: 11] <= 11'd0;
        xbar_credit_base[10*p +: 10] <= 10'd0;
      end
    end
  end

  // Decode each queue's writes
  always_comb begin
    for (int q = 0; q < 64; q++) begin
      issue_hit[q] = issue_strobe[q/16] && issue_select[q];
      update_hit[q] = update_writes[q/16] && update_select[q/16][q%16];
      close_hit[q] = update_closes[q/16] && update_select[q/16][q%16];
      clear_hit[q] = update_clears[q/16] && update_select[q/16][q%16];
      move_hit[q] = update_hit[q] && update_moves[q/16];
      enable_hit[q] = write_enable && request_select[q];
      disable_hit[q] = write_disable && request_select[q];
      base_hit[q] = write_base && request_select[q];
      size_hit[q] = write_size && request_select[q];
    end
  end

  // Find each queue's next head and tail, and whether the tail has reached the head
  always_comb begin
    for (int q = 0; q < 64; q++) begin
      if (enable_hit[q]) begin
        head_next[q] = base[q];
      end else if (issue_hit[q]) begin
        head_next[q] = issue_next_row;
      end else begin
        head_next[q] = head[q];
      end
      if (update_hit[q]) begin
        tail_next[q] = update_new_row[q/16];
      end else if (enable_hit[q]) begin
        tail_next[q] = base[q];
      end else begin
        tail_next[q] = tail_row[q];
      end
      tail_at_head[q] = (tail_row[q] == head[q]);
    end
  end

  // Update each queue's flags
  // A tail that has moved onto the head has filled the range, and only a drained row empties it
  // again. The range counts as full from the cycle after the move, when the compare above sees it.
  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      enabled <= 64'd0;
      disabling <= 64'd0;
      closed_valid <= 64'd0;
      moved <= 64'd0;
      full <= 64'd0;
    end else begin
      moved <= move_hit;
      for (int q = 0; q < 64; q++) begin
        if (enable_hit[q]) begin
          enabled[q] <= 1'b1;
        end else if (disable_hit[q]) begin
          enabled[q] <= 1'b0;
        end
        if (clear_hit[q]) begin
          disabling[q] <= 1'b0;
        end else if (disable_hit[q]) begin
          disabling[q] <= 1'b1;
        end
        if (clear_hit[q] || (issue_hit[q] && issue_closed)) begin
          closed_valid[q] <= 1'b0;
        end else if (close_hit[q]) begin
          closed_valid[q] <= 1'b1;
        end else if (enable_hit[q]) begin
          closed_valid[q] <= 1'b0;
        end
        if (enable_hit[q] || clear_hit[q] || issue_hit[q]) begin
          full[q] <= 1'b0;
        end else if (moved[q] && tail_at_head[q]) begin
          full[q] <= 1'b1;
        end
      end
    end
  end

  // Update each queue's range, which software writes only
  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      for (int q = 0; q < 64; q++) begin
        base[q] <= 10'd0;
        size[q] <= 11'd0;
      end
    end else begin
      for (int q = 0; q < 64; q++) begin
        if (base_hit[q]) begin
          base[q] <= check_new_base;
        end
        if (size_hit[q]) begin
          size[q] <= check_new_size;
        end
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    for (int q = 0; q < 64; q++) begin
      if (enable_hit[q]) begin
        last_row[q] <= last_row_end;
      end
    end
  end

  // Update each queue's head, tail and closed row
  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      for (int q = 0; q < 64; q++) begin
        head[q] <= 10'd0;
      end
    end else begin
      for (int q = 0; q < 64; q++) begin
        head[q] <= head_next[q];
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    for (int q = 0; q < 64; q++) begin
      tail_row[q] <= tail_next[q];
      if (update_hit[q]) begin
        tail_empty[q] <= (update_new_byte[q/16] == 7'd0);
      end else if (enable_hit[q]) begin
        tail_empty[q] <= 1'b1;
      end
      if (close_hit[q]) begin
        closed_row[q] <= update_tail[q/16][16:7];
        closed_bytes[q] <= update_tail[q/16][6:0];
      end
    end
  end

  // Present queue state to the drain engine
  assign queue_eligible = enabled & (~tail_at_head | full);

  // Wake the drain engine a cycle after a row is ready
  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      queue_waiting <= 1'b0;
    end else begin
      queue_waiting <= (queue_eligible != 64'd0);
    end
  end

endmodule
