// Drain engine

module spine_drain (
  input  logic          clock,
  input  logic          reset_n,
  input  logic          scan_en,
  input  logic [63:0]   queue_eligible,
  output logic [63:0]   candidate_select,
  input  logic [9:0]    lookup_row,
  input  logic          lookup_last,
  input  logic [9:0]    lookup_base,
  input  logic [7:0]    lookup_bytes,
  input  logic          read_backlog,
  output logic          issue_next,
  output logic          issue_valid,
  output logic [5:0]    issue_queue,
  output logic [63:0]   issue_select,
  output logic [9:0]    issue_row,
  output logic [9:0]    issue_next_row,
  output logic          issue_closed,
  input  logic [1023:0] bank_rd_data,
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
  logic [63:0]            candidate_mask;
  logic                   candidate_valid;
  logic [5:0]             candidate_queue;
  logic                   candidate_eligible;
  logic                   candidate_load;
  logic [7:0]             issue_bytes;
  logic                   issue_last;
  logic [9:0]             issue_base;

  logic [3:0]             in_flight;
  logic                   in_flight_below;
  logic                   in_flight_full;
  logic                   take;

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
  always_comb begin
    arbiter_input = request & ~candidate_mask;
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

  // Issue on the edge that samples drain_ready
  assign in_flight_below = (in_flight < 4'(READS_IN_FLIGHT));
  assign in_flight_full = (in_flight == 4'(READS_IN_FLIGHT));
  assign take = drain_valid && drain_ready;
  assign issue_next = drain_ready && candidate_valid && !read_backlog
                   && (in_flight_below || (in_flight_full && drain_valid));
  assign candidate_eligible = ((queue_eligible & candidate_mask) != 64'd0);
  assign candidate_load = !candidate_valid || issue_next || !candidate_eligible;

  // Gate the engine while nothing is waiting or in flight
  assign busy = (queue_eligible != 64'd0) || candidate_valid || (in_flight != 4'd0);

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

  // Hold a candidate queue; its head row is read when it issues
  // The candidate is kept twice, one copy for the arbiter and one for the queues' lookup, to halve
  // the load on each.
  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      request <= 64'd0;
      candidate_valid <= 1'b0;
      candidate_select <= 64'd0;
      candidate_mask <= 64'd0;
      upper_mask <= 64'd0;
    end else begin
      request <= queue_eligible & ~candidate_mask & ~issue_select;
      if (candidate_load) begin
        candidate_valid <= pick_valid;
        candidate_select <= pick_select;
        candidate_mask <= pick_select;
        if (pick_valid) begin
          upper_mask <= pick_above;
        end
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    if (candidate_load) begin
      candidate_queue <= pick;
    end
  end

  // Issue register
  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
      in_flight <= 4'd0;
    end else begin
      issue_valid <= issue_next;
      in_flight <= in_flight + 4'(issue_next) - 4'(take);
    end
  end

  // Keep the issued queue's select only in the issue cycle and only while it has a row ready, so
  // that the queues can move its head and count without checking either
  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      issue_select <= 64'd0;
    end else begin
      issue_select <= candidate_select & queue_eligible & {64{issue_next}};
    end
  end

  always_ff @(posedge gated_clock) begin
    if (issue_next) begin
      issue_queue <= candidate_queue;
      issue_row <= lookup_row;
      issue_last <= lookup_last;
      issue_base <= lookup_base;
      issue_bytes <= lookup_bytes;
    end
  end

  // Find the queue's next head row after the issue, wrapping at the end of its range
  assign issue_next_row = issue_last ? issue_base : issue_row + 10'd1;
  assign issue_closed = !issue_bytes[7];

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
      ring_count <= ring_count + 4'(center_valid) - 4'(output_load);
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
