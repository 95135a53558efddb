// Drain engine

module spine_drain (
  input  logic          clock,
  input  logic          reset_n,
  input  logic          scan_en,
  input  logic [63:0]   queue_eligible,
  input  logic [639:0]  queue_head_row,
  input  logic [511:0]  queue_head_bytes,
  input  logic          write_backlog,
  output logic          issue_next,
  output logic          issue_valid,
  output logic [5:0]    issue_queue,
  output logic [9:0]    issue_row,
  output logic          issue_closed,
  input  logic [1023:0] bank_rd_data,
  output logic          drain_valid,
  input  logic          drain_ready,
  output logic [1023:0] drain_data,
  output logic [5:0]    drain_queue,
  output logic [7:0]    drain_bytes
);

  localparam int FIFO_DEPTH = 8;
  localparam int READS_IN_FLIGHT = FIFO_DEPTH + 1;
  localparam int RETURN_STAGES = 5;

  logic          gated_clock;
  logic          clock_enable;
  logic          busy;

  logic [63:0]   request;
  logic [63:0]   candidate_mask;
  logic [63:0]   issue_mask;
  logic [63:0]   arbiter_input;
  logic [63:0]   upper_mask;
  logic [63:0]   upper_request;
  logic          pick_valid;
  logic [5:0]    pick;
  logic [5:0]    pointer;
  logic          candidate_valid;
  logic [5:0]    candidate_queue;
  logic [9:0]    candidate_row;
  logic [7:0]    candidate_bytes;
  logic          candidate_load;
  logic [7:0]    issue_bytes;

  logic [3:0]    in_flight;
  logic          in_flight_below;
  logic          in_flight_full;
  logic          take;

  logic          stage_valid [RETURN_STAGES];
  logic [5:0]    stage_queue [RETURN_STAGES];
  logic [7:0]    stage_bytes [RETURN_STAGES];
  logic [127:0]  byte_mask;
  logic [1023:0] rotated_data;

  logic          center_valid;
  logic [5:0]    center_queue;
  logic [7:0]    center_bytes;
  logic [1023:0] center_data;
  logic          south_valid;
  logic [5:0]    south_queue;
  logic [7:0]    south_bytes;
  logic [1023:0] south_data;

  logic [1037:0] fifo_entry [FIFO_DEPTH];
  logic [2:0]    fifo_read;
  logic [2:0]    fifo_write;
  logic [3:0]    fifo_count;
  logic          fifo_push;
  logic          fifo_pop;
  logic          output_free;
  logic          output_load;

  // Find the next queue after the pointer with a row ready
  function automatic logic [5:0] first_set(input logic [63:0] vector);
    logic [5:0] index;
    index = 6'd0;
    for (int i = 63; i >= 0; i--) begin
      if (vector[i]) begin
        index = 6'(i);
      end
    end
    return index;
  endfunction

  always_comb begin
    candidate_mask = 64'd0;
    candidate_mask[candidate_queue] = candidate_valid;
    issue_mask = 64'd0;
    issue_mask[issue_queue] = issue_valid;
    arbiter_input = request & ~candidate_mask;
    for (int i = 0; i < 64; i++) begin
      upper_mask[i] = (6'(i) > pointer);
    end
    upper_request = arbiter_input & upper_mask;
    pick_valid = (arbiter_input != 64'd0);
    if (upper_request != 64'd0) begin
      pick = first_set(upper_request);
    end else begin
      pick = first_set(arbiter_input);
    end
  end

  // Issue on the edge that samples drain_ready
  assign in_flight_below = (in_flight < 4'(READS_IN_FLIGHT));
  assign in_flight_full = (in_flight == 4'(READS_IN_FLIGHT));
  assign take = drain_valid && drain_ready;
  assign issue_next = drain_ready && candidate_valid && !write_backlog
                   && (in_flight_below || (in_flight_full && drain_valid));
  assign candidate_load = !candidate_valid || issue_next || !queue_eligible[candidate_queue];

  // Gate the engine while nothing is waiting or in flight
  always_comb begin
    busy = (queue_eligible != 64'd0) || candidate_valid || issue_valid || (in_flight != 4'd0)
        || center_valid || south_valid || drain_valid;
    for (int s = 0; s < RETURN_STAGES; s++) begin
      busy = busy || stage_valid[s];
    end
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

  // Choose and hold a candidate row
  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      request <= 64'd0;
      candidate_valid <= 1'b0;
      pointer <= 6'd63;
    end else begin
      request <= queue_eligible & ~candidate_mask & ~issue_mask;
      if (candidate_load) begin
        candidate_valid <= pick_valid;
        if (pick_valid) begin
          pointer <= pick;
        end
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    if (candidate_load && pick_valid) begin
      candidate_queue <= pick;
      candidate_row <= queue_head_row[10*pick +: 10];
      candidate_bytes <= queue_head_bytes[8*pick +: 8];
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

  always_ff @(posedge gated_clock) begin
    if (issue_next) begin
      issue_queue <= candidate_queue;
      issue_row <= candidate_row;
      issue_bytes <= candidate_bytes;
    end
  end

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
    if (issue_valid) begin
      stage_queue[0] <= issue_queue;
      stage_bytes[0] <= issue_bytes;
    end
    for (int s = 1; s < RETURN_STAGES; s++) begin
      if (stage_valid[s-1]) begin
        stage_queue[s] <= stage_queue[s-1];
        stage_bytes[s] <= stage_bytes[s-1];
      end
    end
  end

  // Rotate the banks' words into row order and clear bytes past the end
  always_comb begin
    for (int i = 0; i < 128; i++) begin
      byte_mask[i] = ({1'b0, stage_bytes[RETURN_STAGES-1]} > 9'(i));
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
      south_valid <= 1'b0;
    end else begin
      center_valid <= stage_valid[RETURN_STAGES-1];
      south_valid <= center_valid;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (stage_valid[RETURN_STAGES-1]) begin
      center_queue <= stage_queue[RETURN_STAGES-1];
      center_bytes <= stage_bytes[RETURN_STAGES-1];
      for (int i = 0; i < 128; i++) begin
        center_data[8*i +: 8] <= rotated_data[8*i +: 8] & {8{byte_mask[i]}};
      end
    end
    if (center_valid) begin
      south_queue <= center_queue;
      south_bytes <= center_bytes;
      south_data <= center_data;
    end
  end

  // Output register with a FIFO behind it
  assign output_free = !drain_valid || drain_ready;
  assign fifo_pop = output_free && (fifo_count != 4'd0);
  assign output_load = output_free && ((fifo_count != 4'd0) || south_valid);
  assign fifo_push = south_valid && !(output_free && (fifo_count == 4'd0));

  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      fifo_read <= 3'd0;
      fifo_write <= 3'd0;
      fifo_count <= 4'd0;
      drain_valid <= 1'b0;
    end else begin
      if (fifo_pop) begin
        fifo_read <= fifo_read + 3'd1;
      end
      if (fifo_push) begin
        fifo_write <= fifo_write + 3'd1;
      end
      fifo_count <= fifo_count + 4'(fifo_push) - 4'(fifo_pop);
      if (output_free) begin
        drain_valid <= output_load;
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    if (fifo_push) begin
      fifo_entry[fifo_write] <= {south_queue, south_bytes, south_data};
    end
    if (output_load) begin
      if (fifo_count != 4'd0) begin
        drain_queue <= fifo_entry[fifo_read][1037:1032];
        drain_bytes <= fifo_entry[fifo_read][1031:1024];
        drain_data <= fifo_entry[fifo_read][1023:0];
      end else begin
        drain_queue <= south_queue;
        drain_bytes <= south_bytes;
        drain_data <= south_data;
      end
    end
  end

endmodule
