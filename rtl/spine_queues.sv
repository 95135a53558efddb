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
  input  logic          issue_next,
  input  logic          issue_valid,
  input  logic [5:0]    issue_queue,
  input  logic          issue_closed,
  output logic [63:0]   queue_eligible,
  output logic [639:0]  queue_head_row,
  output logic [511:0]  queue_head_bytes,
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
  logic [6:0]  tail_byte [64];
  logic [10:0] ready_rows [64];
  logic [63:0] closed_valid;
  logic [9:0]  closed_row [64];
  logic [6:0]  closed_bytes [64];
  logic [63:0] empty;

  // Commit channel
  logic [3:0]             input_valid;
  logic [EVENT_WIDTH-1:0] input_event [4];
  logic [EVENT_WIDTH-1:0] event_entry [4][EVENT_DEPTH];
  logic [2:0]             event_read [4];
  logic [2:0]             event_write [4];
  logic [3:0]             event_count [4];
  logic [EVENT_WIDTH-1:0] head_event [4];
  logic [3:0]             event_ready;
  logic [3:0]             event_busy;

  // Apply pipeline
  logic [3:0]  apply_valid;
  logic [1:0]  apply_kind [4];
  logic [3:0]  apply_source [4];
  logic [16:0] apply_tail [4];
  logic [5:0]  apply_queue [4];
  logic [10:0] apply_difference [4];
  logic [3:0]  count_valid;
  logic [1:0]  count_kind [4];
  logic [5:0]  count_queue [4];
  logic [10:0] count_difference [4];
  logic [3:0]  count_wrapped;
  logic [10:0] count_size [4];
  logic [3:0]  add_valid;
  logic [3:0]  add_clear;
  logic [5:0]  add_queue [4];
  logic [10:0] add_rows [4];
  logic [10:0] completed_rows [4];

  // Drain issue
  logic        issue_applies;
  logic [1:0]  issue_partition;

  // Register access
  logic        request_valid;
  logic        request_write;
  logic [5:0]  request_queue;
  logic [1:0]  request_register;
  logic [10:0] request_wdata;
  logic [1:0]  request_strobe;
  logic        request_finish;
  logic        request_error;
  logic [31:0] request_rdata;
  logic        request_enable;
  logic        request_disable;
  logic        request_credit;
  logic [1:0]  request_partition;
  logic        range_bad;
  logic [10:0] range_end;
  logic [9:0]  new_base;
  logic [10:0] new_size;
  logic        flush_pending;
  logic [5:0]  flush_target;
  logic        flush_send;
  logic        flush_finish;
  logic [3:0]  return_busy;

  // Gate the queue logic while no event, access or drain is in progress
  always_comb begin
    event_busy = 4'd0;
    for (int p = 0; p < 4; p++) begin
      event_busy[p] = (event_count[p] != 4'd0);
    end
    busy = (xbar_commit_valid != 4'd0) || (input_valid != 4'd0) || (event_busy != 4'd0)
        || (apply_valid != 4'd0) || (count_valid != 4'd0) || (add_valid != 4'd0)
        || issue_next || issue_valid || cfg_valid || request_valid || cfg_done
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
      if (xbar_commit_valid[p]) begin
        input_event[p] <= {xbar_commit_kind[2*p +: 2], xbar_commit_source[4*p +: 4],
                           xbar_commit_tail[17*p +: 17], xbar_commit_marks[32*p +: 32]};
      end
    end
  end

  // Hold events until their words are in the SRAMs
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      head_event[p] = event_entry[p][event_read[p]];
      event_ready[p] = (event_count[p] != 4'd0);
      for (int b = 0; b < 4; b++) begin
        if (8'(retired_count[8*(4*p+b) +: 8] - head_event[p][8*b +: 8]) >= 8'd128) begin
          event_ready[p] = 1'b0;
        end
      end
    end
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
        event_count[p] <= event_count[p] + 4'(input_valid[p]) - 4'(event_ready[p]);
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    for (int p = 0; p < 4; p++) begin
      if (input_valid[p]) begin
        event_entry[p][event_write[p]] <= input_event[p];
      end
    end
  end

  // Stage one: move the tail and record closed rows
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

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      apply_queue[p] = {2'(p), apply_source[p]};
      apply_difference[p] = {1'b0, apply_tail[p][16:7]} - {1'b0, tail_row[apply_queue[p]]};
    end
  end

  // Stage two: count rows completed by the event
  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      count_valid <= 4'd0;
    end else begin
      count_valid <= apply_valid;
    end
  end

  always_ff @(posedge gated_clock) begin
    for (int p = 0; p < 4; p++) begin
      if (apply_valid[p]) begin
        count_kind[p] <= apply_kind[p];
        count_queue[p] <= apply_queue[p];
        count_difference[p] <= apply_difference[p];
        count_wrapped[p] <= (apply_difference[p] == 11'd0)
                         && (apply_tail[p][6:0] == 7'd0)
                         && (tail_byte[apply_queue[p]] == 7'd0);
        count_size[p] <= size[apply_queue[p]];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (count_kind[p] == KIND_CLOSE) begin
        completed_rows[p] = 11'd1;
      end else if (count_difference[p][10]) begin
        completed_rows[p] = count_difference[p] + count_size[p];
      end else if (count_wrapped[p]) begin
        completed_rows[p] = count_size[p];
      end else begin
        completed_rows[p] = count_difference[p];
      end
    end
  end

  // Stage three: add completed rows, or clear after a disable
  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      add_valid <= 4'd0;
    end else begin
      add_valid <= count_valid;
    end
  end

  always_ff @(posedge gated_clock) begin
    for (int p = 0; p < 4; p++) begin
      if (count_valid[p]) begin
        add_clear[p] <= (count_kind[p] == KIND_DISABLE_DONE);
        add_queue[p] <= count_queue[p];
        add_rows[p] <= completed_rows[p];
      end
    end
  end

  // Drain issue and register access decode
  assign issue_partition = issue_queue[5:4];
  assign issue_applies = issue_valid && (ready_rows[issue_queue] != 11'd0);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      return_busy[p] = issue_valid && (issue_partition == 2'(p));
    end
  end

  always_comb begin
    new_base = base[request_queue];
    new_size = size[request_queue];
    if (request_strobe[0]) begin
      new_base[7:0] = request_wdata[7:0];
      new_size[7:0] = request_wdata[7:0];
    end
    if (request_strobe[1]) begin
      new_base[9:8] = request_wdata[9:8];
      new_size[10:8] = request_wdata[10:8];
    end
    range_end = {1'b0, base[request_queue]} + size[request_queue];
    range_bad = (size[request_queue] == 11'd0) || (range_end > 11'd1024);
    request_partition = request_queue[5:4];
    request_finish = 1'b0;
    request_error = 1'b0;
    request_enable = 1'b0;
    request_disable = 1'b0;
    request_credit = 1'b0;
    request_rdata = 32'd0;
    if (request_valid && !request_write) begin
      request_finish = 1'b1;
      case (request_register)
        2'd0: request_rdata = {31'd0, enabled[request_queue]};
        2'd1: request_rdata = {22'd0, base[request_queue]};
        2'd2: request_rdata = {21'd0, size[request_queue]};
        default: request_rdata = {empty[request_queue], 4'd0, ready_rows[request_queue], 6'd0, head[request_queue]};
      endcase
    end else if (request_valid) begin
      case (request_register)
        2'd0: begin
          if (request_strobe[0] && request_wdata[0] && !enabled[request_queue]) begin
            if (range_bad) begin
              request_finish = 1'b1;
              request_error = 1'b1;
            end else if (!disabling[request_queue] && !return_busy[request_partition]) begin
              request_finish = 1'b1;
              request_enable = 1'b1;
              request_credit = 1'b1;
            end
          end else if (request_strobe[0] && !request_wdata[0] && enabled[request_queue]) begin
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
          request_error = enabled[request_queue] || disabling[request_queue];
        end
        default: request_finish = 1'b1;
      endcase
    end
    flush_send = flush_pending && enabled[flush_target] && !return_busy[flush_target[5:4]]
              && !(request_credit && (request_partition == flush_target[5:4]));
    flush_finish = flush_pending && (!enabled[flush_target] || flush_send);
  end

  // Capture register requests and flushes
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
      flush_pending <= 1'b0;
    end else begin
      if (cfg_valid) begin
        request_valid <= 1'b1;
      end else if (request_finish) begin
        request_valid <= 1'b0;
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

  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      cfg_done <= 1'b0;
      cfg_error <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_done <= request_finish;
      if (request_finish) begin
        cfg_error <= request_error;
        cfg_rdata <= request_rdata;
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
        xbar_credit_rows[11*p +: 11] <= size[request_queue];
        xbar_credit_base[10*p +: 10] <= base[request_queue];
      end else if (flush_send && (flush_target[5:4] == 2'(p))) begin
        xbar_credit_kind[2*p +: 2] <= CREDIT_FLUSH;
        xbar_credit_source[4*p +: 4] <= flush_target[3:0];
        xbar_credit_rows[11*p +: 11] <= 11'd0;
        xbar_credit_base[10*p +: 10] <= 10'd0;
      end
    end
  end

  // Update each queue
  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      enabled <= 64'd0;
      disabling <= 64'd0;
      closed_valid <= 64'd0;
      for (int q = 0; q < 64; q++) begin
        base[q] <= 10'd0;
        size[q] <= 11'd0;
        last_row[q] <= 10'd0;
        head[q] <= 10'd0;
        tail_row[q] <= 10'd0;
        tail_byte[q] <= 7'd0;
        ready_rows[q] <= 11'd0;
      end
    end else begin
      for (int q = 0; q < 64; q++) begin
        logic [1:0]  p;
        logic [10:0] rows;
        p = 2'(q / 16);
        rows = ready_rows[q];

        // Register writes
        if (request_valid && request_write && (request_queue == 6'(q)) && request_finish && !request_error) begin
          if (request_enable) begin
            enabled[q] <= 1'b1;
            head[q] <= base[q];
            tail_row[q] <= base[q];
            tail_byte[q] <= 7'd0;
            last_row[q] <= 10'(range_end - 11'd1);
            closed_valid[q] <= 1'b0;
            rows = 11'd0;
          end
          if (request_disable) begin
            enabled[q] <= 1'b0;
            disabling[q] <= 1'b1;
          end
          if (request_register == 2'd1) begin
            base[q] <= new_base;
          end
          if (request_register == 2'd2) begin
            size[q] <= new_size;
          end
        end

        // Tail and closed row
        if (apply_valid[p] && (apply_queue[p] == 6'(q))) begin
          if (apply_kind[p] == KIND_COMMIT) begin
            tail_row[q] <= apply_tail[p][16:7];
            tail_byte[q] <= apply_tail[p][6:0];
          end
          if (apply_kind[p] == KIND_CLOSE) begin
            tail_row[q] <= (apply_tail[p][16:7] == last_row[q]) ? base[q] : apply_tail[p][16:7] + 10'd1;
            tail_byte[q] <= 7'd0;
            closed_valid[q] <= 1'b1;
            closed_row[q] <= apply_tail[p][16:7];
            closed_bytes[q] <= apply_tail[p][6:0];
          end
        end

        // Drained row
        if (issue_applies && (issue_queue == 6'(q))) begin
          head[q] <= (head[q] == last_row[q]) ? base[q] : head[q] + 10'd1;
          if (closed_valid[q] && (closed_row[q] == head[q])) begin
            closed_valid[q] <= 1'b0;
          end
          rows = rows - 11'd1;
        end

        // Completed rows
        if (add_valid[p] && (add_queue[p] == 6'(q))) begin
          if (add_clear[p]) begin
            rows = 11'd0;
            disabling[q] <= 1'b0;
            closed_valid[q] <= 1'b0;
          end else begin
            rows = rows + add_rows[p];
          end
        end
        ready_rows[q] <= rows;
      end
    end
  end

  // Present queue state to the drain engine
  always_comb begin
    for (int q = 0; q < 64; q++) begin
      queue_eligible[q] = enabled[q] && (ready_rows[q] != 11'd0);
      queue_head_row[10*q +: 10] = head[q];
      if (closed_valid[q] && (closed_row[q] == head[q])) begin
        queue_head_bytes[8*q +: 8] = {1'b0, closed_bytes[q]};
      end else begin
        queue_head_bytes[8*q +: 8] = 8'd128;
      end
      empty[q] = enabled[q] ? ((ready_rows[q] == 11'd0) && (tail_byte[q] == 7'd0)) : !disabling[q];
    end
  end

endmodule
