// Drain engine

module spine_drain (
  input  logic          clock,
  input  logic          reset_n,
  input  logic          scan_en,
  input  logic [63:0]   queue_eligible,
  input  logic          queue_waiting,
  output logic [63:0]   candidate_select,
  input  logic [9:0]    lookup_row,
  input  logic [9:0]    lookup_base,
  input  logic [9:0]    lookup_last_row,
  input  logic          lookup_closed_valid,
  input  logic [9:0]    lookup_closed_row,
  input  logic [6:0]    lookup_closed_bytes,
  input  logic          read_backlog,
  output logic          issue_pending,
  output logic [3:0]    issue_strobe,
  output logic          issue_read,
  output logic [5:0]    issue_queue,
  output logic [63:0]   issue_select,
  output logic [9:0]    issue_row,
  output logic [9:0]    issue_next_row,
  output logic          issue_closed,
  input  logic [1023:0] bank_rd_data,
  input  logic [5:0]    query_queue,
  output logic          query_in_drain,
  output logic          drain_valid,
  input  logic          drain_ready,
  output logic [1023:0] drain_data,
  output logic [5:0]    drain_queue,
  output logic [7:0]    drain_bytes
);

  // A row is taken 9 cycles after its issue, so 9 reads keep the port busy every cycle. When
  // drain_ready falls, the output register holds one of them and the other 8 are still on their way.
  localparam int READS_IN_FLIGHT = 9;
  localparam int RING_DEPTH = READS_IN_FLIGHT - 1;
  localparam int RETURN_STAGES = 5;
  localparam int ENTRY_WIDTH = 1038;

  logic                   gated_clock;
  logic                   clock_enable;
  logic                   busy;

  logic [63:0]            request;
  logic [63:0]            arbiter_input;
  logic [63:0]            upper_mask;
  logic [63:0]            upper_request;
  logic [63:0]            upper_below;
  logic [63:0]            input_below;
  logic                   pick_valid;
  logic [63:0]            pick_select;
  logic [63:0]            pick_above;
  logic [5:0]             upper_pick;
  logic [5:0]             input_pick;
  logic [5:0]             pick;

  logic [1:0]             slot_valid;
  logic [63:0]            slot_select [2];
  logic [5:0]             slot_queue [2];
  logic                   slot_read;
  logic [3:0]             slot_read_copy;
  logic [63:0]            slot_mask;
  logic [63:0]            last_fill;
  logic [63:0]            eligible;
  logic [1:0]             slot_eligible;
  logic                   head_valid;
  logic                   head_eligible;
  logic                   other_valid;
  logic                   other_eligible;
  logic                   head_drop;
  logic                   other_drop;
  logic                   fill;
  logic                   fill_slot;
  logic                   issue_allowed;
  logic                   issue_valid;
  logic                   issue_next;
  logic                   consume;

  logic [9:0]             issue_base;
  logic [9:0]             issue_last_row;
  logic                   issue_closed_valid;
  logic [9:0]             issue_closed_row;
  logic [6:0]             issue_closed_bytes;
  logic [7:0]             issue_bytes;

  logic [3:0]             in_flight;
  logic                   in_flight_below;
  logic                   in_flight_full;
  logic [5:0]             issued_queue [READS_IN_FLIGHT];

  logic                   stage_valid [RETURN_STAGES];
  logic [5:0]             stage_queue [RETURN_STAGES];
  logic [7:0]             stage_bytes [RETURN_STAGES];
  logic [127:0]           byte_mask;
  logic [1023:0]          rotated_data;

  logic                   center_valid;
  logic [ENTRY_WIDTH-1:0] center_entry;

  logic [ENTRY_WIDTH-1:0] ring_term [RING_DEPTH];
  logic [RING_DEPTH-1:0]  ring_enable;
  logic [RING_DEPTH-1:0]  ring_clock;
  logic [RING_DEPTH-1:0]  ring_write;
  logic [RING_DEPTH-1:0]  ring_write_next;
  logic [RING_DEPTH-1:0]  ring_read;
  logic [3:0]             ring_count;
  logic                   ring_filled;
  logic [ENTRY_WIDTH-1:0] ring_head;
  logic                   output_free;
  logic                   output_load;

  // Set every bit above the lowest set bit, in six levels
  function automatic logic [63:0] bits_above(input logic [63:0] vector);
    logic [63:0] span;
    span = vector;
    for (int distance = 1; distance < 64; distance = distance * 2) begin
      span = span | (span << distance);
    end
    return span << 1;
  endfunction

  // Choose the next queue after the last one chosen, wrapping round
  // The request register already leaves out the queues that were in a slot or issued before the
  // last edge, so only the queue chosen at that edge is masked here.
  always_comb begin
    arbiter_input = request & ~last_fill;
    upper_request = arbiter_input & upper_mask;
    upper_below = bits_above(upper_request);
    input_below = bits_above(arbiter_input);
    pick_valid = (arbiter_input != 64'd0);
    upper_pick = 6'd0;
    input_pick = 6'd0;
    for (int i = 0; i < 64; i++) begin
      upper_pick = upper_pick | ({6{upper_request[i] && !upper_below[i]}} & 6'(i));
      input_pick = input_pick | ({6{arbiter_input[i] && !input_below[i]}} & 6'(i));
    end
    if (upper_request != 64'd0) begin
      pick_select = upper_request & ~upper_below;
      pick_above = upper_below;
      pick = upper_pick;
    end else begin
      pick_select = arbiter_input & ~input_below;
      pick_above = input_below;
      pick = input_pick;
    end
  end

  // Keep two chosen queues in order, so that a slot can be refilled a cycle after it issues
  // Only the slot pointer, the slot flags, the issue flag and the count of reads see drain_ready,
  // which arrives late at the south edge. The pointer has four more copies, one for each quarter
  // of the select that reaches the queues' lookup.
  assign slot_mask = (slot_select[0] & {64{slot_valid[0]}}) | (slot_select[1] & {64{slot_valid[1]}});
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      candidate_select[16*g +: 16] = slot_read_copy[g] ? slot_select[1][16*g +: 16] : slot_select[0][16*g +: 16];
    end
  end

  assign head_valid = slot_read ? slot_valid[1] : slot_valid[0];
  assign other_valid = slot_read ? slot_valid[0] : slot_valid[1];
  assign slot_eligible[0] = ((eligible & slot_select[0]) != 64'd0);
  assign slot_eligible[1] = ((eligible & slot_select[1]) != 64'd0);
  assign head_eligible = slot_read ? slot_eligible[1] : slot_eligible[0];
  assign other_eligible = slot_read ? slot_eligible[0] : slot_eligible[1];
  assign head_drop = head_valid && !head_eligible;
  assign other_drop = other_valid && !other_eligible;
  assign fill = pick_valid && (slot_valid != 2'b11);
  assign fill_slot = (slot_valid == 2'b00) ? slot_read : !slot_read;

  // Issue on the edge that samples drain_ready
  assign in_flight_below = (in_flight < 4'(READS_IN_FLIGHT));
  assign in_flight_full = (in_flight == 4'(READS_IN_FLIGHT));
  assign issue_allowed = head_valid && head_eligible && !read_backlog
                      && (in_flight_below || (in_flight_full && drain_valid));
  assign issue_next = drain_ready && issue_allowed;
  assign consume = issue_next || head_drop;
  assign issue_pending = (slot_valid != 2'b00);

  // Gate the engine while nothing is waiting or in flight
  assign busy = queue_waiting || issue_pending || (in_flight != 4'd0);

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

  // Fill, issue and drop the slots
  // The slots check a registered copy of the queues' rows ready. A queue leaves the arbiter for
  // three cycles after its issue, so the copy is current again before the queue can be chosen.
  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      eligible <= 64'd0;
      request <= 64'd0;
      last_fill <= 64'd0;
      slot_valid <= 2'b00;
      slot_read <= 1'b0;
      slot_read_copy <= 4'd0;
      upper_mask <= 64'd0;
    end else begin
      eligible <= queue_eligible;
      request <= queue_eligible & ~slot_mask & ~(issue_select & {64{issue_valid}});
      last_fill <= pick_select & {64{fill}};
      for (int k = 0; k < 2; k++) begin
        if (fill && (fill_slot == 1'(k))) begin
          slot_valid[k] <= 1'b1;
        end else if ((slot_read == 1'(k)) ? consume : other_drop) begin
          slot_valid[k] <= 1'b0;
        end
      end
      slot_read <= slot_read ^ consume;
      slot_read_copy <= {4{slot_read ^ consume}};
      if (fill) begin
        upper_mask <= pick_above;
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    for (int k = 0; k < 2; k++) begin
      if (fill && (fill_slot == 1'(k))) begin
        slot_select[k] <= pick_select;
        slot_queue[k] <= pick;
      end
    end
  end

  // Issue register
  // The issue fields load every cycle from the first slot, and hold the issued row's values in
  // the cycle of issue_valid, so that drain_ready reaches none of them.
  // The issue flag is kept in six copies, one for the drain, one for each partition's queues and
  // one for the bank scheduler, to keep the load on each small.
  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
      issue_strobe <= 4'd0;
      issue_read <= 1'b0;
      in_flight <= 4'd0;
    end else begin
      issue_valid <= issue_next;
      issue_strobe <= {4{issue_next}};
      issue_read <= issue_next;
      if (drain_ready) begin
        in_flight <= in_flight + 4'(issue_allowed) - 4'(drain_valid);
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    issue_queue <= slot_read ? slot_queue[1] : slot_queue[0];
    issue_select <= candidate_select;
    issue_row <= lookup_row;
    issue_base <= lookup_base;
    issue_last_row <= lookup_last_row;
    issue_closed_valid <= lookup_closed_valid;
    issue_closed_row <= lookup_closed_row;
    issue_closed_bytes <= lookup_closed_bytes;
  end

  // Keep the queues of the last reads, which leave the port in issue order
  always_ff @(posedge gated_clock) begin
    if (issue_valid) begin
      issued_queue[0] <= issue_queue;
      for (int k = 1; k < READS_IN_FLIGHT; k++) begin
        issued_queue[k] <= issued_queue[k-1];
      end
    end
  end

  // Find a row of the asked queue among the reads not yet taken
  // The reads not yet taken are the last in_flight ones. In the cycle of issue_valid the newest of
  // them is still in the issue register, and the oldest entry compared has already been taken.
  always_comb begin
    query_in_drain = issue_valid && (issue_queue == query_queue);
    for (int k = 0; k < READS_IN_FLIGHT; k++) begin
      query_in_drain = query_in_drain || ((4'(k) < in_flight) && (issued_queue[k] == query_queue));
    end
  end

  // Find the queue's next head row, wrapping at the end of its range, and the row's byte count
  assign issue_next_row = (issue_row == issue_last_row) ? issue_base : issue_row + 10'd1;
  assign issue_closed = issue_closed_valid && (issue_closed_row == issue_row);
  assign issue_bytes = issue_closed ? {1'b0, issue_closed_bytes} : 8'd128;

  // Carry the row's queue and bytes beside the read
  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      for (int s = 0; s < RETURN_STAGES; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= issue_valid;
      for (int s = 1; s < RETURN_STAGES; s++) begin
        stage_valid[s] <= stage_valid[s-1];
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    stage_queue[0] <= issue_queue;
    stage_bytes[0] <= issue_bytes;
    for (int s = 1; s < RETURN_STAGES; s++) begin
      stage_queue[s] <= stage_queue[s-1];
      stage_bytes[s] <= stage_bytes[s-1];
    end
  end

  // Rotate the banks' words into row order and clear bytes past the end
  always_comb begin
    for (int i = 0; i < 128; i++) begin
      byte_mask[i] = (stage_bytes[RETURN_STAGES-1] > 8'(i));
    end
    for (int j = 0; j < 4; j++) begin
      logic [1:0] bank;
      bank = 2'(j) + stage_queue[RETURN_STAGES-1][1:0];
      rotated_data[256*j +: 256] = bank_rd_data[256*bank +: 256];
    end
  end

  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      center_valid <= 1'b0;
    end else begin
      center_valid <= stage_valid[RETURN_STAGES-1];
    end
  end

  always_ff @(posedge gated_clock) begin
    center_entry[1037:1032] <= stage_queue[RETURN_STAGES-1];
    center_entry[1031:1024] <= stage_bytes[RETURN_STAGES-1];
    for (int i = 0; i < 128; i++) begin
      center_entry[8*i +: 8] <= rotated_data[8*i +: 8] & {8{byte_mask[i]}};
    end
  end

  // Write each arriving row into the ring, whose entries hold the rows that wait for drain_ready
  assign ring_write_next = center_valid ? {ring_write[RING_DEPTH-2:0], ring_write[RING_DEPTH-1]} : ring_write;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ring_enable <= {RING_DEPTH{1'b1}};
    end else begin
      ring_enable <= ring_write_next & {RING_DEPTH{stage_valid[RETURN_STAGES-1]}};
    end
  end

  for (genvar k = 0; k < RING_DEPTH; k++) begin : g_ring
    suva_clock_gate u_ring_gate (
      .clock       (clock),
      .enable      (ring_enable[k]),
      .test_enable (scan_en),
      .gated_clock (ring_clock[k])
    );

    logic [ENTRY_WIDTH-1:0] entry;

    always_ff @(posedge ring_clock[k]) begin
      entry <= center_entry;
    end

    assign ring_term[k] = {ENTRY_WIDTH{ring_read[k]}} & entry;
  end

  // Read the oldest row
  always_comb begin
    ring_head = {ENTRY_WIDTH{1'b0}};
    for (int k = 0; k < RING_DEPTH; k++) begin
      ring_head = ring_head | ring_term[k];
    end
  end

  assign ring_filled = (ring_count != 4'd0);
  assign output_free = !drain_valid || drain_ready;
  assign output_load = output_free && ring_filled;

  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      ring_write <= {{(RING_DEPTH-1){1'b0}}, 1'b1};
      ring_read <= {{(RING_DEPTH-1){1'b0}}, 1'b1};
      ring_count <= 4'd0;
    end else begin
      ring_write <= ring_write_next;
      if (output_load) begin
        ring_read <= {ring_read[RING_DEPTH-2:0], ring_read[RING_DEPTH-1]};
      end
      if (drain_ready) begin
        ring_count <= ring_count + 4'(center_valid) - 4'(ring_filled);
      end else begin
        ring_count <= ring_count + 4'(center_valid) - 4'(ring_filled && !drain_valid);
      end
    end
  end

  // Output register, on the free clock so that drain_valid falls at the first edge in reset
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      drain_valid <= 1'b0;
    end else if (output_free) begin
      drain_valid <= ring_filled;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (output_load) begin
      drain_queue <= ring_head[1037:1032];
      drain_bytes <= ring_head[1031:1024];
      drain_data <= ring_head[1023:0];
    end
  end

endmodule
