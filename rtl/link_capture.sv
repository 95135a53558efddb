// Capture and staging

module link_capture (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         event_wake,
  input  logic         start_valid,
  input  logic [3:0]   start_source,
  input  logic [11:0]  start_length,
  input  logic         start_take,
  output logic         start_room,
  output logic [16:0]  start_address,
  input  logic [1:0]   payload_valid,
  input  logic [511:0] payload_data,
  input  logic [11:0]  payload_count,
  input  logic         end_valid,
  input  logic         end_accept,
  input  logic [15:0]  csr_flush_time,
  output logic         overflow_event,
  input  logic [1:0]   xbar_slot,
  output logic         xbar_wr_valid,
  output logic [9:0]   xbar_wr_row,
  output logic [3:0]   xbar_wr_source,
  output logic [255:0] xbar_wr_data,
  output logic         xbar_commit_valid,
  output logic [1:0]   xbar_commit_kind,
  output logic [3:0]   xbar_commit_source,
  output logic [16:0]  xbar_commit_tail,
  output logic [31:0]  xbar_commit_marks,
  input  logic         xbar_credit_valid,
  input  logic [1:0]   xbar_credit_kind,
  input  logic [3:0]   xbar_credit_source,
  input  logic [10:0]  xbar_credit_rows,
  input  logic [9:0]   xbar_credit_base
);

  localparam int SOURCES = 16;
  localparam int RECORDS = 8;
  localparam int STAGING_WORDS = 16;
  localparam int EVENT_DEPTH = 32;
  localparam int STAGING_ADMIT = 11;
  localparam int STAGING_CLOSE = 11;
  localparam logic [1:0] KIND_COMMIT = 2'd0;
  localparam logic [1:0] KIND_CLOSE = 2'd1;
  localparam logic [1:0] KIND_DISABLE_DONE = 2'd2;
  localparam logic [1:0] CREDIT_RETURN = 2'd0;
  localparam logic [1:0] CREDIT_ENABLE = 2'd1;
  localparam logic [1:0] CREDIT_DISABLE = 2'd2;
  localparam logic [1:0] CREDIT_FLUSH = 2'd3;

  logic         gated_clock;
  logic         clock_enable;
  logic         busy;

  // Source state
  logic [15:0]  enabled;
  logic [15:0]  disabling;
  logic [15:0]  flush_pending;
  logic [15:0]  close_outstanding;
  logic [9:0]   base [SOURCES];
  logic [10:0]  size [SOURCES];
  logic [9:0]   last_offset [SOURCES];
  logic [17:0]  avail [SOURCES];
  logic [16:0]  reserve_position [SOURCES];
  logic [16:0]  write_position [SOURCES];
  logic [255:0] partial [SOURCES];
  logic [3:0]   pending_count [SOURCES];
  logic [15:0]  idle_timer [SOURCES];
  logic [15:0]  open_bytes;
  logic [15:0]  placed;
  logic [16:0]  close_point [SOURCES];
  logic [15:0]  timer_expired;
  logic [15:0]  close_owed;
  logic [15:0]  boundary_reserved;
  logic [15:0]  boundary_pending;

  // Frame records in frame order
  logic [RECORDS-1:0] record_take;
  logic [RECORDS-1:0] record_room;
  logic [RECORDS-1:0] record_void;
  logic [RECORDS-1:0] record_refund;
  logic [3:0]   record_source [RECORDS];
  logic [11:0]  record_length [RECORDS];
  logic [4:0]   record_rows [RECORDS];
  logic [16:0]  record_start [RECORDS];
  logic [16:0]  record_end [RECORDS];
  logic [255:0] record_snapshot [RECORDS];
  logic [2:0]   record_read;
  logic [2:0]   record_write;
  logic [3:0]   record_count;

  // Registered frame events
  logic         start_in_valid;
  logic [3:0]   start_in_source;
  logic [15:0]  start_in_select;
  logic [11:0]  start_in_length;
  logic         start_in_take;
  logic         start_in_room;
  logic [16:0]  start_in_reserve;
  logic [16:0]  start_in_write;
  logic         start_in_fresh;
  logic         start_in_close;
  logic [12:0]  start_in_take_room;
  logic [7:0]   start_in_take_none;
  logic [12:0]  start_in_taken;
  logic [16:0]  start_in_point;
  logic         start_in_placed;
  logic         start_in_end_open;
  logic         start_in_reserve_open;
  logic [10:0]  start_in_size;
  logic [9:0]   start_in_last;
  logic [9:0]   start_in_base;
  logic [16:0]  reserve_next;
  logic [9:0]   base_next;
  logic [16:0]  write_next;
  logic [16:0]  open_write_next;
  logic [16:0]  open_write;
  logic [9:0]   open_last;
  logic [9:0]   open_base;
  logic [16:0]  close_position;
  logic [1:0]   payload_in_valid;
  logic [511:0] payload_in_data;
  logic [255:0] payload_in_joined;
  logic [255:0] payload_joined;
  logic [11:0]  payload_in_count;
  logic         end_in_valid;
  logic         end_in_accept;

  // Registered credit events
  logic         credit_in_valid;
  logic [1:0]   credit_in_kind;
  logic [3:0]   credit_in_source;
  logic [10:0]  credit_in_rows;
  logic [9:0]   credit_in_base;
  logic [15:0]  credit_return;
  logic [15:0]  credit_enable;

  // Room check
  logic         admit;
  logic         staging_close_ok;
  logic [5:0]   event_count_next;
  logic [3:0]   record_count_next;
  logic [4:0]   staging_total_next;
  logic [6:0]   occupancy;
  logic         rollback_next;
  logic         rollback_next_start;
  logic         rollback_here;
  logic         void_decide_next;
  logic         move_next;
  logic         return_next;
  logic [11:0]  return_next_length;
  logic [RECORDS-1:0] refund_next;
  logic         start_same;
  logic         start_behind;
  logic         start_fresh;
  logic         start_close;
  logic [9:0]   start_last;
  logic [17:0]  avail_start;
  logic         enabled_start;
  logic [2:0]   read_next;
  logic [RECORDS-1:0] void_next;
  logic [3:0]   head_source_next;
  logic         head_take_next;
  logic         head_room_next;
  logic         head_void_next;
  logic [11:0]  head_length_next;
  logic [4:0]   head_rows_next;
  logic [11:0]  head_return_back;
  logic [11:0]  head_return_after;
  logic [16:0]  head_start_next;
  logic [16:0]  head_end_next;
  logic         room;
  logic         fits;
  logic [15:0]  fits_alone;
  logic         fits_after;
  logic         fits_back;
  logic         fits_back_keep;
  logic         fits_back_on;
  logic         fits_after_keep;
  logic         fits_after_back;
  logic         fits_return;
  logic         return_start;
  logic [15:0]  return_select;
  logic [3:0]   return_source;
  logic [11:0]  return_length;
  logic [17:0]  avail_return;
  logic         return_start_in;
  logic [19:0]  sum_return;
  logic [19:0]  sum_back_return;
  logic [19:0]  sum_back_plain;
  logic [19:0]  sum_after_keep;
  logic [19:0]  sum_after_back;
  logic [16:0]  reserve_back;
  logic [16:0]  reserve_other;
  logic [16:0]  reserve_rest;
  logic [30:0]  terms_back;
  logic [30:0]  terms_other;
  logic [30:0]  placed_back;
  logic [30:0]  placed_other;
  logic [12:0]  start_in_take_placed;
  logic [7:0]   start_in_end_rest;
  logic [16:0]  start_in_point_skip;
  logic [7:0]   place_rest [SOURCES];

  // Frame decisions
  logic [3:0]   head_source;
  logic [15:0]  head_select;
  logic [9:0]   head_base;
  logic         head_take;
  logic         head_room;
  logic         head_void;
  logic [16:0]  head_start;
  logic [16:0]  head_end;
  logic         commit_now;
  logic         rollback_now;
  logic         overflow_now;
  logic         head_move;
  logic [9:0]   head_last;
  logic [16:0]  head_start_skip;
  logic [16:0]  new_record_start;
  logic [16:0]  new_record_end;
  logic [16:0]  end_skip;
  logic         record_wrap;
  logic         record_carry;
  logic         record_at_last;
  logic [9:0]   address_end;
  logic [9:0]   address_skip;

  // Open frame
  logic [3:0]   open_source;
  logic         open_active;

  // Append operations
  logic         segment0_active;
  logic         segment1_active;
  logic         merged;
  logic         segment0_present;
  logic         merged_present;
  logic         segment0_stale;
  logic [3:0]   op_a_source_next;
  logic [3:0]   open_source_next;
  logic [3:0]   start_in_source_next;
  logic         hit_a_open;
  logic         hit_b_open;
  logic         hit_a_start;
  logic         hit_b_start;
  logic         hit_a_open_next;
  logic         hit_b_open_next;
  logic         hit_a_start_next;
  logic         hit_b_start_next;
  logic         fill_hit_a_open;
  logic         fill_hit_b_open;
  logic         fill_hit_a_start;
  logic         fill_hit_b_start;
  logic [5:0]   count0;
  logic [5:0]   count1;
  logic [16:0]  position0;
  logic [16:0]  position1;
  logic [4:0]   fill0;
  logic [4:0]   fill1;
  logic [255:0] packed0;
  logic [255:0] packed1;
  logic [31:0]  lanes0;
  logic [6:0]   total0;

  logic         op_a_valid;
  logic [3:0]   op_a_source;
  logic [255:0] op_a_data;
  logic [255:0] op_a_rotated;
  logic [31:0]  op_a_first_lanes;
  logic [4:0]   op_a_fill;
  logic [31:0]  op_a_lower;
  logic         op_a_complete;
  logic         op_a_first_complete;
  logic [1:0]   op_a_bank;
  logic [9:0]   op_a_row;
  logic [16:0]  op_a_end;
  logic         op_a_stale;
  logic         op_b_valid;
  logic [255:0] op_b_data;
  logic [255:0] op_b_rotated;
  logic [4:0]   op_b_fill;
  logic [31:0]  op_b_lower;
  logic         op_b_complete;
  logic         op_b_take_high;
  logic         op_b_push_next;
  logic [1:0]   op_b_bank;
  logic [9:0]   op_b_row;
  logic [16:0]  op_b_end;

  logic [255:0] op_a_old;
  logic [255:0] op_a_low;
  logic [255:0] op_a_high;
  logic [255:0] op_a_first_low;
  logic [255:0] op_a_first_high;
  logic [3:0]   port_b_source;
  logic [15:0]  port_b_select;
  logic [17:0]  avail_start_in;
  logic [255:0] port_b_old;
  logic [255:0] op_a_next;
  logic [255:0] word_b;
  logic [9:0]   row_b;
  logic [3:0]   source_b;
  logic [15:0]  flush_time;
  logic [15:0]  flush_time_less;
  logic         flush_time_changed;
  logic [255:0] op_b_low;
  logic [255:0] op_b_high;
  logic [255:0] op_b_next;
  logic [255:0] lower_fill_a;
  logic [255:0] lower_fill_b;

  // Snapshot of the new record
  logic         snapshot_valid;
  logic [2:0]   snapshot_index;
  logic [255:0] snapshot_word;
  logic [255:0] rollback_snapshot;
  logic [255:0] snapshot_keep;

  // Closes and disables
  logic [15:0]  close_request;
  logic [15:0]  close_due;
  logic [15:0]  held;
  logic [15:0]  place_now;
  logic [16:0]  place_point [SOURCES];
  logic [16:0]  place_skip [SOURCES];
  logic [15:0]  place_open;
  logic [15:0]  close_ready;
  logic [15:0]  source_busy;
  logic [15:0]  disable_ready;
  logic [15:0]  trivial_flush;
  logic         side_valid;
  logic [3:0]   side_source;
  logic         pick_found;
  logic [3:0]   pick_next_source;
  logic         pick_valid;
  logic [3:0]   pick_source;
  logic         turn_found;
  logic [3:0]   turn_next_source;
  logic         turn_valid;
  logic [3:0]   turn_source;
  logic [15:0]  turn_select;
  logic         event_room;
  logic [3:0]   close_source;
  logic [15:0]  close_select;
  logic [16:0]  close_tail;
  logic [6:0]   close_low;
  logic [9:0]   close_last;
  logic [16:0]  snap_point;
  logic [16:0]  turn_point;
  logic [9:0]   snap_base;
  logic [9:0]   turn_base;
  logic [9:0]   snap_last;
  logic [9:0]   turn_last;
  logic         snap_early;
  logic         idle_early;
  logic [15:0]  pending_zero;
  logic [15:0]  turn_above;
  logic [15:0]  turn_masked;
  logic [15:0]  turn_pick;
  logic [4:0]   placed_bound;
  logic [255:0] close_old;
  logic         close_finish_snapshot;
  logic         close_finish_idle;
  logic         close_finish;
  logic [3:0]   finish_source;
  logic [15:0]  finish_select;
  logic [16:0]  finish_point;
  logic [9:0]   finish_base;
  logic [9:0]   finish_last;
  logic         close_push;
  logic         close_apply;
  logic         close_from_snapshot;
  logic         close_store;
  logic [1:0]   close_bank;
  logic [9:0]   close_row;
  logic [9:0]   close_base;
  logic [9:0]   close_write_row;
  logic         discard_valid;
  logic [3:0]   discard_source;

  // Event stage
  logic         event_valid;
  logic [1:0]   event_kind;
  logic [3:0]   event_source;
  logic [16:0]  event_tail;
  logic [9:0]   event_base;
  logic [16:0]  event_end;

  // Staging pool and a list of its words for each bank
  logic [269:0] staging_entry [STAGING_WORDS];
  logic [3:0]   staging_link [STAGING_WORDS];
  logic [15:0]  staging_free;
  logic [15:0]  staging_free_next;
  logic [3:0]   free_first;
  logic [3:0]   free_second;
  logic [3:0]   list_head [4];
  logic [3:0]   list_tail [4];
  logic [4:0]   staging_count [4];
  logic [4:0]   staging_total;
  logic         push_a;
  logic         push_b;
  logic         store_a;
  logic         store_b;
  logic [1:0]   bank_b;
  logic [3:0]   entry_a;
  logic [3:0]   entry_b;
  logic [1:0]   push_number [4];
  logic [1:0]   slot_last;
  logic [1:0]   slot;
  logic [1:0]   send_slot;
  logic         send_pop;
  logic         send_pop_next;
  logic [3:0]   send_index_next;
  logic [3:0]   send_index;
  logic [3:0]   list_head_next [4];
  logic [4:0]   staging_count_next [4];
  logic         staging_pop;
  logic [269:0] staging_head;
  logic         word_valid;
  logic [1:0]   word_bank;
  logic [3:0]   word_source;
  logic [9:0]   word_row;
  logic [255:0] word_data;
  logic [7:0]   push_count [4];
  logic [7:0]   push_count_next [4];
  logic [7:0]   sent_count [4];

  // Event queue
  logic [54:0]  event_entry [EVENT_DEPTH];
  logic [4:0]   event_read;
  logic [4:0]   event_write;
  logic [5:0]   event_count;
  logic [54:0]  event_head;
  logic         event_head_valid;
  logic [5:0]   event_stored;
  logic         event_load;
  logic         event_send;

  // Rotate a word left by whole bytes
  // Appends rotate by the fill's multiple of eight bytes while they are built, and by the rest when
  // they are applied.
  function automatic logic [255:0] rotate_bytes(input logic [255:0] word, input logic [4:0] amount);
    logic [255:0] rotated;
    logic [4:0]   from;
    for (int i = 0; i < 32; i++) begin
      from = 5'(i) - amount;
      rotated[8*i +: 8] = word[8*from +: 8];
    end
    return rotated;
  endfunction

  // Mark byte lanes from first for count lanes, wrapping
  function automatic logic [31:0] lane_range(input logic [4:0] first, input logic [5:0] count);
    logic [63:0] ones;
    ones = (64'd1 << count) - 64'd1;
    ones = ones << first;
    return ones[31:0] | ones[63:32];
  endfunction

  // Expand lane flags to bit masks
  function automatic logic [255:0] lane_bits(input logic [31:0] lanes);
    logic [255:0] bits;
    for (int i = 0; i < 32; i++) begin
      bits[8*i +: 8] = {8{lanes[i]}};
    end
    return bits;
  endfunction

  // Advance a queue position by a few bytes
  function automatic logic [16:0] advance(input logic [16:0] position, input logic [5:0] count,
                                          input logic [9:0] last);
    logic [7:0]  sum;
    logic [16:0] result;
    sum = {1'b0, position[6:0]} + {2'b00, count};
    result[6:0] = sum[6:0];
    if (sum[7]) begin
      result[16:7] = (position[16:7] == last) ? 10'd0 : position[16:7] + 10'd1;
    end else begin
      result[16:7] = position[16:7];
    end
    return result;
  endfunction

  // Move a position to the start of the next row unless it starts one
  function automatic logic [16:0] next_row(input logic [16:0] position, input logic [9:0] last);
    logic [16:0] result;
    result = position;
    if (position[6:0] != 7'd0) begin
      result = {(position[16:7] == last) ? 10'd0 : position[16:7] + 10'd1, 7'd0};
    end
    return result;
  endfunction

  // Mark every bit at or above the lowest set bit, by a prefix OR
  function automatic logic [15:0] at_or_above(input logic [15:0] bits);
    logic [15:0] spread;
    spread = bits;
    spread = spread | (spread << 1);
    spread = spread | (spread << 2);
    spread = spread | (spread << 4);
    spread = spread | (spread << 8);
    return spread;
  endfunction

  // Keep the lowest set bit
  function automatic logic [15:0] lowest_one(input logic [15:0] bits);
    return bits & ~(at_or_above(bits) << 1);
  endfunction

  // Work out a start's room terms from the low bits of its reserved position
  // The result holds the room taken with its frame, the room taken without it, whether the record end
  // and the reserved position are inside a row, and the rest of the record end's row. A close placed
  // behind the frame rounds its end up to the next row, which the sum takes in one step.
  function automatic logic [30:0] start_terms(input logic [6:0] reserve_low, input logic [11:0] length,
                                              input logic close);
    logic [7:0]  end_total;
    logic [12:0] take_room;
    logic [7:0]  take_none;
    logic [7:0]  end_rest;
    end_total = {1'b0, reserve_low} + {1'b0, length[6:0]};
    end_rest = 8'd128 - {1'b0, end_total[6:0]};
    if (close && (end_total[6:0] != 7'd0)) begin
      take_room = {6'(length[11:7]) + 6'(end_total[7]) + 6'(reserve_low == 7'd0), 7'(-reserve_low)};
    end else begin
      take_room = {1'b0, length};
    end
    take_none = (close && (reserve_low != 7'd0)) ? (8'd128 - {1'b0, reserve_low}) : 8'd0;
    return {take_room, take_none, end_total[6:0] != 7'd0, reserve_low != 7'd0, end_rest};
  endfunction

  // Gate capture while no frame, word or event is in flight
  always_comb begin
    busy = event_wake || start_valid || (payload_valid != 2'd0) || end_valid
        || xbar_credit_valid || credit_in_valid
        || start_in_valid || (payload_in_valid != 2'd0) || end_in_valid
        || op_a_valid || op_b_valid || snapshot_valid || discard_valid || event_valid
        || (placed != 16'd0) || close_apply
        || (event_count != 6'd0) || (record_count != 4'd0)
        || word_valid || xbar_wr_valid || xbar_commit_valid || start_room || overflow_event
        || (disabling != 16'd0) || (flush_pending != 16'd0)
        || ((flush_time != 16'd0) && (open_bytes != 16'd0));
    busy = busy || (staging_total != 5'd0);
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

  // Register credit events at the partition edge
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      credit_in_valid <= 1'b0;
      credit_return <= 16'd0;
      credit_enable <= 16'd0;
    end else begin
      credit_in_valid <= xbar_credit_valid;
      credit_return <= (xbar_credit_valid && (xbar_credit_kind == CREDIT_RETURN)) ? 16'(1 << xbar_credit_source) : 16'd0;
      credit_enable <= (xbar_credit_valid && (xbar_credit_kind == CREDIT_ENABLE)) ? 16'(1 << xbar_credit_source) : 16'd0;
    end
  end

  always_ff @(posedge clock) begin
    if (xbar_credit_valid) begin
      credit_in_kind <= xbar_credit_kind;
      credit_in_source <= xbar_credit_source;
      credit_in_rows <= xbar_credit_rows;
      credit_in_base <= xbar_credit_base;
    end
  end

  // Register the flush time at the partition edge
  // It runs on the free clock, because a new flush time must wake the gated clock.
  always_ff @(posedge clock) begin
    flush_time <= csr_flush_time;
    flush_time_changed <= csr_flush_time != flush_time;
    flush_time_less <= flush_time - 16'd1;
  end

  // Check the queues and the pool for the next cycle's start, close or disable
  // The events and records in use next cycle are summed without the late event_send, which then
  // only picks between two limits.
  always_comb begin
    event_count_next = event_count + 6'(event_valid) + 6'(close_push) - 6'(event_send);
    record_count_next = record_count + 4'(start_in_valid) - 4'(end_in_valid);
    staging_total_next = staging_total + 5'(push_a) + 5'(push_b) - 5'(staging_pop);
    occupancy = 7'(event_count) + 7'(record_count) + 7'(event_valid) + 7'(close_push) + 7'(placed_bound)
              + 7'(start_in_valid) - 7'(end_in_valid);
  end

  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      admit <= 1'b1;
      event_room <= 1'b1;
      staging_close_ok <= 1'b1;
    end else begin
      admit <= (event_send ? (occupancy <= 7'(EVENT_DEPTH - 3)) : (occupancy <= 7'(EVENT_DEPTH - 4)))
            && (record_count_next <= 4'(RECORDS - 2))
            && (staging_total_next <= 5'(STAGING_ADMIT));
      event_room <= event_send ? (occupancy <= 7'(EVENT_DEPTH - 2)) : (occupancy <= 7'(EVENT_DEPTH - 3));
      staging_close_ok <= staging_total_next <= 5'(STAGING_CLOSE);
    end
  end

  // Check room for a new frame
  // The length is compared with every source's space, and the source picks one answer, which keeps
  // the wide multiplexer off the path. The length of a frame rolled back or void next cycle is held
  // for a cycle (return_length) and reaches avail only at the end of the cycle of its decision, so
  // every check of that source in that cycle adds it from the register. A source that reserved in
  // the last cycle, or whose rollback is decided next cycle, is checked against the sums that avail
  // takes later, with and without the late length, which picks between the two. A rollback of a
  // frame ahead of a placed close moves the close, and the checks then add the rows that the move
  // returns in place of the length. Such a close was placed before the cycle of the check, or is
  // placed in it by the frame in the start stage, which is then the frame rolled back.
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      fits_alone[s] = enabled[s] && ({6'd0, start_length} <= avail[s]);
    end
    avail_return = '0;
    for (int s = 0; s < SOURCES; s++) begin
      avail_return = avail_return | (avail[s] & {18{return_select[s]}});
    end
    avail_start = avail[start_source];
    enabled_start = enabled[start_source];
    return_start = (return_select != 16'd0) && (return_source == start_source);
    return_start_in = (return_select & start_in_select) != 16'd0;
    head_return_back = placed[start_source] ? {head_rows_next, 7'd0} : head_length_next;
    head_return_after = (start_in_close && (start_in_room || start_in_end_open)) ? {head_rows_next, 7'd0}
                                                                                : head_length_next;

    // Form each check as the sign of one sum
    sum_return = {2'd0, avail_return} + {8'd0, return_length} - {8'd0, start_length};
    sum_back_return = {2'd0, avail_return} + {8'd0, return_length} + {8'd0, head_return_back}
                    - {8'd0, start_length};
    sum_back_plain = {2'd0, avail_start} + {8'd0, head_return_back} - {8'd0, start_length};
    sum_after_keep = {2'd0, avail_start_in} + (return_start_in ? {8'd0, return_length} : 20'd0)
                   - {8'd0, start_length} - {7'd0, start_in_taken};
    sum_after_back = {2'd0, avail_start_in} + (return_start_in ? {8'd0, return_length} : 20'd0)
                   + {8'd0, head_return_after} - {8'd0, start_length} - {7'd0, start_in_taken};
    fits_return = !sum_return[19];
    fits_after_keep = !sum_after_keep[19];
    fits_after_back = !sum_after_back[19];
    fits_after = (return_next && (start_in_source == head_source_next)) ? fits_after_back : fits_after_keep;
    fits_back_keep = return_start ? fits_return : ({6'd0, start_length} <= avail_start);
    fits_back_on = return_start ? !sum_back_return[19] : !sum_back_plain[19];
    fits_back = return_next ? fits_back_on : fits_back_keep;
    start_same = start_in_valid && (start_in_source == start_source);
    if (start_same) begin
      fits = enabled_start && fits_after;
    end else if (rollback_next_start) begin
      fits = enabled_start && fits_back;
    end else if (return_start) begin
      fits = enabled_start && fits_return;
    end else begin
      fits = fits_alone[start_source];
    end
    room = start_valid && start_take && admit && fits;
  end

  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      start_room <= 1'b0;
      start_in_valid <= 1'b0;
      payload_in_valid <= 2'd0;
      end_in_valid <= 1'b0;
      return_select <= 16'd0;
    end else begin
      start_room <= room;
      start_in_valid <= start_valid;
      payload_in_valid <= payload_valid;
      end_in_valid <= end_valid;
      return_select <= return_next ? 16'(1 << head_source_next) : 16'd0;
    end
  end

  always_ff @(posedge gated_clock) begin
    return_source <= head_source_next;
    return_length <= move_next ? {head_rows_next, 7'd0} : head_length_next;
  end

  always_ff @(posedge gated_clock) begin
    if (start_valid) begin
      start_in_source <= start_source;
      start_in_select <= 16'(1 << start_source);
      start_in_length <= start_length;
      start_in_take <= start_take;
      start_in_room <= room;
      start_in_reserve <= reserve_next;
      start_in_write <= write_next;
      start_in_fresh <= start_fresh;
      start_in_close <= start_close;
      {start_in_take_room, start_in_take_none, start_in_end_open, start_in_reserve_open, start_in_end_rest}
        <= rollback_next_start ? terms_back : terms_other;
      start_in_take_placed <= rollback_next_start ? placed_back[30:18] : placed_other[30:18];
      start_in_size <= size[start_source];
      start_in_last <= last_offset[start_source];
      start_in_base <= base_next;
    end
    if (payload_valid != 2'd0) begin
      payload_in_data <= payload_data;
      payload_in_count <= payload_count;
      payload_in_joined <= payload_joined;
    end
    if (end_valid) begin
      end_in_accept <= end_accept;
    end
  end

  // Give the tracker the buffer address of the new frame's first byte
  // The reserved position already counts the frames ahead of it and any close of its row, which the
  // write position reaches only once their bytes are appended. Each candidate row gets its own adder.
  always_ff @(posedge gated_clock) begin
    if (start_valid) begin
      if (rollback_next_start) begin
        start_address <= {base_next + reserve_back[16:7], reserve_back[6:0]};
      end else if (start_in_valid && start_in_close && (start_in_source == start_source)) begin
        start_address <= {address_skip, 7'd0};
      end else if (start_in_valid && start_in_room && (start_in_source == start_source)) begin
        start_address <= {address_end, new_record_end[6:0]};
      end else begin
        start_address <= {base_next + reserve_rest[16:7], reserve_rest[6:0]};
      end
    end
  end

  // Step the frame's own address to its record end and the next row
  // The address of the frame in the start stage is its queue base plus its reserved row, so the rows
  // of a frame behind it are added to that address, and the base is needed only when a row wraps.
  always_comb begin
    logic [9:0] address;
    logic [9:0] ahead;
    address = start_address[16:7];
    ahead = address + {5'd0, start_in_length[11:7]} + 10'(record_carry);
    address_end = record_wrap ? 10'(ahead - start_in_size) : ahead;
    if (!start_in_room) begin
      if (start_in_reserve[6:0] == 7'd0) begin
        address_skip = address;
      end else begin
        address_skip = (start_in_reserve[16:7] == start_in_last) ? start_in_base : address + 10'd1;
      end
    end else if (new_record_end[6:0] == 7'd0) begin
      address_skip = address_end;
    end else if (record_at_last) begin
      address_skip = start_in_base;
    end else begin
      address_skip = record_wrap ? 10'(ahead + 10'd1 - start_in_size) : ahead + 10'd1;
    end
  end

  // Join both segments in case they belong to one source, for the merged append
  always_comb begin
    payload_joined = (payload_data[255:0] & lane_bits(lane_range(5'd0, payload_count[5:0])))
                   | rotate_bytes(payload_data[511:256] & lane_bits(lane_range(5'd0, payload_count[11:6])),
                                  payload_count[4:0]);
  end

  // Find a rollback or a close of the new frame's source
  // A frame is behind a close of its source that is placed and not yet carried out, or that the
  // frame in the start stage places behind itself.
  always_comb begin
    rollback_next = end_valid && !end_accept && head_room_next && !head_void_next;
    rollback_next_start = rollback_next && (head_source_next == start_source);
    rollback_here = rollback_now && (head_source == start_source);
    start_behind = held[start_source] || (start_in_placed && (start_in_source == start_source));
    start_fresh = rollback_next_start || start_behind;
    start_close = close_due[start_source];
    start_last = last_offset[start_source];
  end

  // Look up the new frame's positions as they will be in the next cycle
  // A frame behind a rollback of its source starts where the rolled-back frame started, and one
  // behind a close at the next row. Such a frame is fresh, so no append still in flight for its
  // source may move its write position. The late rollback of the next cycle only picks between
  // positions and room terms worked out for both cases.
  always_comb begin
    base_next = base[start_source];
    reserve_back = start_behind ? next_row(head_start_next, start_last) : head_start_next;
    if (rollback_here) begin
      reserve_rest = held[start_source] ? head_start_skip : head_start;
    end else begin
      reserve_rest = reserve_position[start_source];
    end
    if (start_in_valid && start_in_close && (start_in_source == start_source)) begin
      reserve_other = start_in_point_skip;
    end else if (start_in_valid && start_in_room && (start_in_source == start_source)) begin
      reserve_other = new_record_end;
    end else begin
      reserve_other = reserve_rest;
    end
    reserve_next = rollback_next_start ? reserve_back : reserve_other;
    terms_back = start_terms(start_behind ? 7'd0 : head_start_next[6:0], start_length, start_close);
    terms_other = start_terms(reserve_other[6:0], start_length, start_close);
    placed_back = start_terms(start_behind ? 7'd0 : head_start_next[6:0], start_length, 1'b1);
    placed_other = start_terms(reserve_other[6:0], start_length, 1'b1);
    if (rollback_next_start) begin
      write_next = reserve_back;
    end else if (start_behind) begin
      write_next = reserve_other;
    end else if (rollback_here) begin
      write_next = head_start;
    end else if (op_a_valid && !op_a_stale && (op_a_source == start_source)) begin
      write_next = op_a_end;
    end else if (op_b_valid && (port_b_source == start_source)) begin
      write_next = op_b_end;
    end else if (close_apply && (close_source == start_source)) begin
      write_next = close_position;
    end else begin
      write_next = write_position[start_source];
    end
  end

  // Follow the open frame's write position the same way
  always_comb begin
    logic [3:0]  source;
    logic [16:0] position;
    source = start_in_valid ? start_in_source : open_source;
    position = start_in_valid ? start_in_write : open_write;
    if (start_in_valid && start_in_fresh) begin
      open_write_next = position;
    end else if (op_a_valid && !op_a_stale && (op_a_source == source)) begin
      open_write_next = op_a_end;
    end else if (op_b_valid && (port_b_source == source)) begin
      open_write_next = op_b_end;
    end else if (close_apply && (close_source == source)) begin
      open_write_next = close_position;
    end else begin
      open_write_next = position;
    end
  end

  always_ff @(posedge gated_clock) begin
    open_write <= open_write_next;
    if (start_in_valid) begin
      open_last <= start_in_last;
      open_base <= start_in_base;
    end
  end

  // Decide the oldest frame from registered copies of its record
  always_comb begin
    commit_now = end_in_valid && head_room && !head_void && end_in_accept;
    rollback_now = end_in_valid && head_room && !head_void && !end_in_accept;
    overflow_now = end_in_valid && head_take && !head_room && end_in_accept;
  end

  // Copy the next oldest record, or the record written in this cycle if it is the one
  always_comb begin
    read_next = record_read + 3'(end_in_valid);
    for (int i = 0; i < RECORDS; i++) begin
      void_next[i] = record_void[i];
      refund_next[i] = record_refund[i];
      if (rollback_now && (record_source[i] == head_source)) begin
        void_next[i] = 1'b1;
        refund_next[i] = head_move;
      end
      if (start_in_valid && (record_write == 3'(i))) begin
        void_next[i] = 1'b0;
        refund_next[i] = 1'b0;
      end
    end
    head_void_next = void_next[read_next];
    if (start_in_valid && (record_write == read_next)) begin
      head_source_next = start_in_source;
      head_take_next = start_in_take;
      head_room_next = start_in_room;
      head_length_next = start_in_length;
      head_rows_next = start_in_take_placed[11:7];
      head_start_next = new_record_start;
      head_end_next = new_record_end;
    end else begin
      head_source_next = record_source[read_next];
      head_take_next = record_take[read_next];
      head_room_next = record_room[read_next];
      head_length_next = record_length[read_next];
      head_rows_next = record_rows[read_next];
      head_start_next = record_start[read_next];
      head_end_next = record_end[read_next];
    end
  end

  // Return the length of the frame decided next cycle if it is rolled back or void
  // A rollback of a frame ahead of a placed close moves the close to the frame's start instead. It
  // returns the rows from the frame's start, rounded up to a row, to the row after the close, which
  // the record keeps from the frame's start, in place of the lengths of the frames it voids.
  always_comb begin
    void_decide_next = end_valid && head_room_next && head_void_next;
    move_next = rollback_next && (held[head_source_next] || place_now[head_source_next]
                                  || (start_in_placed && (start_in_source == head_source_next)));
    return_next = rollback_next || (void_decide_next && !refund_next[read_next]);
    return_next_length = return_next ? head_length_next : 12'd0;
  end

  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      head_source <= 4'd0;
      head_select <= 16'd1;
      head_take <= 1'b0;
      head_room <= 1'b0;
      head_void <= 1'b0;
      head_move <= 1'b0;
    end else begin
      head_move <= move_next;
      head_source <= head_source_next;
      head_select <= 16'(1 << head_source_next);
      head_take <= head_take_next;
      head_room <= head_room_next;
      head_void <= head_void_next;
    end
  end

  always_ff @(posedge gated_clock) begin
    head_start <= head_start_next;
    head_end <= head_end_next;
  end

  // Place a new record after the source's reserved bytes
  // The row after the record end is summed beside it rather than from it, with the ring wrapped once
  // or twice, since it feeds the reserved position of a close placed behind the record.
  always_comb begin
    logic [7:0]  low;
    logic [12:0] rows;
    logic [12:0] rows_wrap;
    logic [12:0] after;
    logic [12:0] after_wrap;
    logic [12:0] after_wrap2;
    logic        wrap;
    logic        at_last;
    new_record_start = start_in_reserve;
    low = {1'b0, start_in_reserve[6:0]} + {1'b0, start_in_length[6:0]};
    rows = {3'd0, start_in_reserve[16:7]} + {8'd0, start_in_length[11:7]} + 13'(low[7]);
    rows_wrap = {3'd0, start_in_reserve[16:7]} + {8'd0, start_in_length[11:7]} + 13'(low[7])
              - {2'd0, start_in_size};
    after = {3'd0, start_in_reserve[16:7]} + {8'd0, start_in_length[11:7]} + 13'(low[7]) + 13'd1;
    after_wrap = {3'd0, start_in_reserve[16:7]} + {8'd0, start_in_length[11:7]} + 13'(low[7]) + 13'd1
               - {2'd0, start_in_size};
    after_wrap2 = {3'd0, start_in_reserve[16:7]} + {8'd0, start_in_length[11:7]} + 13'(low[7]) + 13'd1
                - {1'd0, start_in_size, 1'b0};
    wrap = !rows_wrap[12];
    at_last = wrap ? (after_wrap2[9:0] == 10'd0) : (after_wrap[9:0] == 10'd0);
    record_wrap = wrap;
    record_carry = low[7];
    record_at_last = at_last;
    new_record_end[6:0] = low[6:0];
    new_record_end[16:7] = wrap ? rows_wrap[9:0] : rows[9:0];
    if (low[6:0] == 7'd0) begin
      end_skip = new_record_end;
    end else begin
      end_skip = {at_last ? 10'd0 : (wrap ? after_wrap[9:0] : after[9:0]), 7'd0};
    end
  end

  // Build the append operations
  // The last bytes of a frame ahead of a close are never merged with the first bytes of the frame
  // behind it. Their append is stale only when that frame takes space, since its start then carries
  // out the close with the word that the append leaves. Behind a start without space the close reads
  // the partial word later, so the append must reach it.
  always_comb begin
    segment0_active = payload_in_valid[0] && open_active
                   && !(rollback_now && (head_source == open_source));
    segment1_active = payload_in_valid[1] && start_in_valid && start_in_room;
    segment0_stale = start_in_valid && start_in_fresh && start_in_room && (open_source == start_in_source);
    merged = segment0_active && segment1_active && (open_source == start_in_source) && !segment0_stale;
    segment0_present = payload_in_valid[0] && open_active;
    merged_present = segment0_present && segment1_active && (open_source == start_in_source) && !segment0_stale;
    count0 = payload_in_count[5:0];
    count1 = payload_in_count[11:6];

    if (hit_a_open) begin
      position0 = op_a_end;
    end else if (hit_b_open) begin
      position0 = op_b_end;
    end else begin
      position0 = open_write;
    end
    if (hit_a_start) begin
      position1 = op_a_end;
    end else if (hit_b_start) begin
      position1 = op_b_end;
    end else begin
      position1 = start_in_write;
    end

    // Take the rotation fill through copies of the selects, which carry the rotation's load
    if (fill_hit_a_open) begin
      fill0 = op_a_end[4:0];
    end else if (fill_hit_b_open) begin
      fill0 = op_b_end[4:0];
    end else begin
      fill0 = open_write[4:0];
    end
    if (fill_hit_a_start) begin
      fill1 = op_a_end[4:0];
    end else if (fill_hit_b_start) begin
      fill1 = op_b_end[4:0];
    end else begin
      fill1 = start_in_write[4:0];
    end
    total0 = {2'b00, position0[4:0]} + {1'b0, count0};
    op_b_push_next = segment1_active && !merged && (({2'b00, position1[4:0]} + {1'b0, count1}) >= 7'd32);
    packed0 = payload_in_data[255:0] & lane_bits(lane_range(5'd0, count0));
    packed1 = payload_in_data[511:256] & lane_bits(lane_range(5'd0, count1));
    lanes0 = lane_range(fill0, count0);
  end

  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      op_a_valid <= 1'b0;
      op_b_valid <= 1'b0;
    end else begin
      op_a_valid <= segment0_active;
      op_b_valid <= segment1_active && !merged;
    end
  end

  always_ff @(posedge gated_clock) begin
    op_a_stale <= segment0_stale;
  end

  // Compare the sources of the next cycle's operations ahead of the position bypass
  // Each hit is 1 only when that operation is valid in the next cycle and not stale. A fresh start
  // takes no hit.
  always_comb begin
    op_a_source_next = segment0_present ? open_source : op_a_source;
    open_source_next = start_in_valid ? start_in_source : open_source;
    start_in_source_next = start_valid ? start_source : start_in_source;
  end

  always_comb begin
    hit_a_open_next = segment0_active && !segment0_stale && (op_a_source_next == open_source_next);
    hit_b_open_next = segment1_active && !merged && (start_in_source == open_source_next);
    hit_a_start_next = segment0_active && !segment0_stale && (op_a_source_next == start_in_source_next)
                    && !(start_valid && start_fresh);
    hit_b_start_next = segment1_active && !merged && (start_in_source == start_in_source_next)
                    && !(start_valid && start_fresh);
  end

  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      hit_a_open <= 1'b0;
      hit_b_open <= 1'b0;
      hit_a_start <= 1'b0;
      hit_b_start <= 1'b0;
      fill_hit_a_open <= 1'b0;
      fill_hit_b_open <= 1'b0;
      fill_hit_a_start <= 1'b0;
      fill_hit_b_start <= 1'b0;
    end else begin
      hit_a_open <= hit_a_open_next;
      hit_b_open <= hit_b_open_next;
      hit_a_start <= hit_a_start_next;
      hit_b_start <= hit_b_start_next;
      fill_hit_a_open <= hit_a_open_next;
      fill_hit_b_open <= hit_b_open_next;
      fill_hit_a_start <= hit_a_start_next;
      fill_hit_b_start <= hit_b_start_next;
    end
  end

  // Register the pool allocations of the next cycle for the free list and the bank lists
  // They equal the stores of the wide words, but have a light load of their own.
  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      push_a <= 1'b0;
      push_b <= 1'b0;
    end else begin
      push_a <= segment0_active && (merged ? ((total0 + {1'b0, count1}) >= 7'd32) : total0[5]);
      push_b <= op_b_push_next
             || (close_finish_snapshot ? (snap_point[4:0] != 5'd0) : (close_finish_idle && (turn_point[4:0] != 5'd0)));
    end
  end

  // Load the fields whenever the segment is present, since a rollback clears only op_a_valid
  always_ff @(posedge gated_clock) begin
    if (segment0_present) begin
      op_a_source <= open_source;
      op_a_fill <= fill0;
      op_a_bank <= position0[6:5] + open_source[1:0];
      op_a_row <= open_base + position0[16:7];
      op_a_first_lanes <= lanes0;
      op_a_first_complete <= total0[5];
      op_a_lower <= 32'((64'd1 << fill0) - 64'd1);
      if (merged_present) begin
        op_a_data <= rotate_bytes(payload_in_joined, {fill0[4:3], 3'd0});
        op_a_complete <= (total0 + {1'b0, count1}) >= 7'd32;
        op_a_end <= advance(position0, count0 + count1, open_last);
      end else begin
        op_a_data <= rotate_bytes(packed0, {fill0[4:3], 3'd0});
        op_a_complete <= total0[5];
        op_a_end <= advance(position0, count0, open_last);
      end
    end
    if (segment1_active && !merged) begin
      op_b_fill <= fill1;
      op_b_bank <= position1[6:5] + start_in_source[1:0];
      op_b_row <= start_in_base + position1[16:7];
      op_b_data <= rotate_bytes(packed1, {fill1[4:3], 3'd0});
      op_b_lower <= close_finish_snapshot ? 32'hFFFF_FFFF : 32'((64'd1 << fill1) - 64'd1);
      op_b_complete <= op_b_push_next;
      op_b_take_high <= op_b_push_next || close_finish_snapshot;
      op_b_end <= advance(position1, count1, start_in_last);
    end
  end

  // Apply the operations to the partial words
  always_comb begin
    op_a_old = partial[op_a_source];
    port_b_old = partial[port_b_source];
    lower_fill_a = lane_bits(op_a_lower);
    lower_fill_b = lane_bits(op_b_lower);
    op_a_rotated = rotate_bytes(op_a_data, {2'd0, op_a_fill[2:0]});
    op_b_rotated = rotate_bytes(op_b_data, {2'd0, op_b_fill[2:0]});
    op_a_low = op_a_old | (op_a_rotated & ~lower_fill_a);
    op_a_high = op_a_rotated & lower_fill_a;
    op_a_first_low = op_a_old | (op_a_rotated & lane_bits(op_a_first_lanes) & ~lower_fill_a);
    op_a_first_high = op_a_rotated & lane_bits(op_a_first_lanes) & lower_fill_a;
    op_b_low = port_b_old | (op_b_rotated & ~lower_fill_b);
    op_b_high = op_b_rotated & lower_fill_b;
    op_a_next = op_a_complete ? op_a_high : op_a_low;
    op_b_next = op_b_take_high ? op_b_high : op_b_low;
    if (op_a_valid && (op_a_source == port_b_source)) begin
      snapshot_word = op_a_first_complete ? op_a_first_high : op_a_first_low;
    end else begin
      snapshot_word = port_b_old;
    end

    // Take the snapshot being written if the frame rolled back is the one that started last cycle
    // A frame that starts and ends within one phase is decided one cycle after its start, before its
    // snapshot is stored.
    // Keep an empty word for a frame that starts a row behind a close, whose snapshot read returns
    // the closed row's last word
    snapshot_keep = close_from_snapshot ? 256'd0 : snapshot_word;
    if (snapshot_valid && (snapshot_index == record_read)) begin
      rollback_snapshot = snapshot_keep;
    end else begin
      rollback_snapshot = record_snapshot[record_read];
    end
    close_row = close_base + close_write_row;
  end

  // Place the closes that fall due, and pick a disable and a close to carry out
  // A close is placed in the cycle in which it falls due. It takes the source's position at the end
  // of the cycle, behind the frames whose start blocks took space before, and a start block of its
  // source in the same cycle places it behind itself in the start stage. A frame reserved later
  // starts at the next row.
  // A pending frame whose reservation ends on a row boundary may still fail and leave the accepted
  // bytes ahead of it open, so a close that falls due behind it is placed on the boundary all the
  // same. It closes nothing unless a rollback moves it to the failed frame's start, and is dropped
  // without an event once the frames ahead of it are committed.
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      pending_zero[s] = pending_count[s] == 4'd0;
      open_bytes[s] = (reserve_position[s][6:0] != 7'd0);
      boundary_pending[s] = boundary_reserved[s] && !pending_zero[s];
      close_request[s] = flush_pending[s]
                      || ((flush_time != 16'd0) && (open_bytes[s] || boundary_pending[s]) && timer_expired[s]);
      source_busy[s] = (pending_count[s] != 4'd0)
                    || (start_valid && (start_source == 4'(s)))
                    || (start_in_valid && (start_in_source == 4'(s)))
                    || (op_a_valid && (op_a_source == 4'(s)))
                    || (op_b_valid && (port_b_source == 4'(s)))
                    || (payload_in_valid[0] && open_active && (open_source == 4'(s)))
                    || (payload_valid[0] && open_active && (open_source == 4'(s)))
                    || placed[s] || (close_apply && (close_source == 4'(s)))
                    || (discard_valid && (discard_source == 4'(s)));
      trivial_flush[s] = flush_pending[s] && !open_bytes[s] && !source_busy[s];
      held[s] = placed[s] && !(start_in_valid && start_in_room && (start_in_source == 4'(s)));
      close_due[s] = close_request[s] && enabled[s] && !close_outstanding[s] && !placed[s]
                  && !(start_in_valid && start_in_close && (start_in_source == 4'(s)));
      if (start_in_valid && start_in_room && (start_in_source == 4'(s))) begin
        place_point[s] = new_record_end;
        place_skip[s] = end_skip;
        place_rest[s] = start_in_end_rest;
        place_open[s] = 1'b1;
      end else if (rollback_now && (head_source == 4'(s))) begin
        place_point[s] = head_start;
        place_skip[s] = head_start_skip;
        place_rest[s] = 8'd128 - {1'b0, head_start[6:0]};
        place_open[s] = (head_start[6:0] != 7'd0);
      end else begin
        place_point[s] = reserve_position[s];
        place_skip[s] = next_row(reserve_position[s], last_offset[s]);
        place_rest[s] = open_bytes[s] ? 8'd128 - {1'b0, reserve_position[s][6:0]} : 8'd0;
        place_open[s] = open_bytes[s] || boundary_pending[s];
      end
      place_now[s] = close_due[s] && !(start_valid && (start_source == 4'(s))) && place_open[s];
      close_ready[s] = placed[s] && pending_zero[s] && !(snap_early && start_in_select[s])
                    && !(idle_early && turn_select[s]);
      disable_ready[s] = disabling[s] && !source_busy[s];
    end
    pick_found = 1'b0;
    pick_next_source = 4'd0;
    for (int s = SOURCES - 1; s >= 0; s--) begin
      if (disable_ready[s]) begin
        pick_found = 1'b1;
        pick_next_source = 4'(s);
      end
    end

    // Take the placed closes in turn from the one after the last carried out
    turn_masked = close_ready & turn_above;
    turn_found = close_ready != 16'd0;
    turn_pick = lowest_one((turn_masked != 16'd0) ? turn_masked : close_ready);
    turn_next_source = 4'd0;
    for (int s = 0; s < SOURCES; s++) begin
      if (turn_pick[s]) begin
        turn_next_source = turn_next_source | 4'(s);
      end
    end
  end

  // Leave a close out of the next choice when it may be carried out now
  // These terms skip the late rollback and port B checks of the real ones, so a close that is
  // left out and not carried out waits one more cycle for its turn.
  always_comb begin
    snap_early = start_in_valid && start_in_room;
    idle_early = turn_valid && ((placed & pending_zero & turn_select) != 16'd0)
              && staging_close_ok && event_room
              && !(start_in_valid && ((start_in_select & turn_select) != 16'd0))
              && !(credit_in_valid && (credit_in_kind == CREDIT_DISABLE) && (credit_in_source == turn_source));
  end

  // Place a close behind the frame in the start stage
  // A frame with space takes the close behind itself even where it ends on a row boundary, since it
  // may still fail. Behind a start without space, the close needs open bytes or a pending frame that
  // ends on the boundary.
  always_comb begin
    start_in_point = start_in_room ? new_record_end : start_in_reserve;
    start_in_point_skip = start_in_room ? end_skip : next_row(start_in_reserve, start_in_last);
    start_in_placed = start_in_valid && start_in_close && ((enabled & start_in_select) != 16'd0)
                   && (start_in_room || start_in_reserve_open || ((boundary_pending & start_in_select) != 16'd0));
    start_in_taken = start_in_room ? start_in_take_room : {5'd0, start_in_take_none};
  end

  // Count the closes placed next cycle from a superset of them
  // Every close placed next cycle is placed now, falls due now or is placed by the start stage now.
  // The count is registered a cycle ahead to keep the adder tree off the admission check, and it
  // can count a close one cycle too long, which only makes that check stricter.
  always_ff @(posedge gated_clock) begin
    logic [15:0] soon;
    logic [4:0]  count;
    if (!reset_n) begin
      placed_bound <= 5'd0;
    end else begin
      soon = placed | close_due | (start_in_placed ? start_in_select : 16'd0);
      count = 5'd0;
      for (int s = 0; s < SOURCES; s++) begin
        count = count + 5'(soon[s]);
      end
      placed_bound <= count;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      pick_valid <= 1'b0;
      turn_valid <= 1'b0;
      turn_above <= 16'd0;
    end else begin
      pick_valid <= pick_found && !credit_in_valid && !side_valid;
      turn_valid <= turn_found;
      if (close_finish_idle) begin
        turn_above <= at_or_above(turn_select << 1);
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    if (pick_found) begin
      pick_source <= pick_next_source;
    end
    if (turn_found) begin
      turn_source <= turn_next_source;
      turn_select <= turn_pick;
    end
  end

  // Look up the sources of the last start, of the close, of the carried-out close and of the oldest
  // record through one-hot selects
  always_comb begin
    head_base = '0;
    head_last = '0;
    avail_start_in = '0;
    close_old = '0;
    snap_point = '0;
    snap_base = '0;
    snap_last = '0;
    turn_point = '0;
    turn_base = '0;
    turn_last = '0;
    for (int s = 0; s < SOURCES; s++) begin
      avail_start_in = avail_start_in | (avail[s] & {18{start_in_select[s]}});
      close_old = close_old | (partial[s] & {256{close_select[s]}});
      snap_point = snap_point | (close_point[s] & {17{start_in_select[s]}});
      snap_base = snap_base | (base[s] & {10{start_in_select[s]}});
      snap_last = snap_last | (last_offset[s] & {10{start_in_select[s]}});
      turn_point = turn_point | (close_point[s] & {17{turn_select[s]}});
      turn_base = turn_base | (base[s] & {10{turn_select[s]}});
      turn_last = turn_last | (last_offset[s] & {10{turn_select[s]}});
      head_base = head_base | (base[s] & {10{head_select[s]}});
      head_last = head_last | (last_offset[s] & {10{head_select[s]}});
    end
    if (rollback_now && head_move && (head_source == start_in_source)) begin
      snap_point = head_start;
    end
    if (rollback_now && head_move && (head_source == turn_source)) begin
      turn_point = head_start;
    end
    head_start_skip = next_row(head_start, head_last);
  end

  // Carry out the disable unless a credit event, a start of its source or a commit comes first
  always_comb begin
    side_valid = pick_valid && event_room && !credit_in_valid && !(start_valid && (start_source == pick_source))
              && !commit_now;
    side_source = pick_source;
  end

  // Carry out a placed close once the frames ahead of it are decided
  // The next frame of its source takes the close at its start, because that frame's first append
  // overwrites the source's partial word, and the close word is then taken from the frame's snapshot
  // read. That frame's start follows the decision of every frame ahead of the close, so its close
  // goes behind their commits. Other closes are carried out one a cycle, in turn, in cycles in
  // which port B pushes no word and the pool and the event queue have room.
  always_comb begin
    close_finish_snapshot = start_in_valid && start_in_room && ((placed & start_in_select) != 16'd0)
                         && !(rollback_now && head_move && (head_source == start_in_source)
                              && (head_start[6:0] == 7'd0));
    close_finish_idle = turn_valid && ((placed & pending_zero & turn_select) != 16'd0) && !close_finish_snapshot
                     && staging_close_ok && event_room && !op_b_push_next
                     && !(start_in_valid && ((start_in_select & turn_select) != 16'd0))
                     && !(credit_in_valid && (credit_in_kind == CREDIT_DISABLE) && (credit_in_source == turn_source));
    close_finish = close_finish_snapshot || close_finish_idle;
    finish_source = close_finish_snapshot ? start_in_source : turn_source;
    finish_select = close_finish_snapshot ? start_in_select : turn_select;
    finish_point = close_finish_snapshot ? snap_point : turn_point;
  end

  // Register the close's push and its update of the partial word
  // A close on a row boundary pushes no word and sends no event, but it still clears the partial word
  // and sets the write position. Behind a start that takes the close, the last append of the frame
  // ahead is stale and never reaches the partial word.
  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      close_push <= 1'b0;
      close_apply <= 1'b0;
      close_from_snapshot <= 1'b0;
      close_store <= 1'b0;
    end else begin
      close_push <= close_finish && (finish_point[6:0] != 7'd0);
      close_apply <= close_finish;
      close_from_snapshot <= close_finish_snapshot;
      close_store <= close_finish_snapshot ? (snap_point[4:0] != 5'd0)
                   : (close_finish_idle && (turn_point[4:0] != 5'd0));
    end
  end

  always_ff @(posedge gated_clock) begin
    if (close_finish) begin
      close_source <= finish_source;
      close_select <= finish_select;
      close_bank <= close_finish_snapshot ? (snap_point[6:5] + start_in_source[1:0])
                                          : (turn_point[6:5] + turn_source[1:0]);
      close_base <= close_finish_snapshot ? snap_base : turn_base;
      close_last <= close_finish_snapshot ? snap_last : turn_last;
      close_write_row <= finish_point[16:7];
      close_low <= finish_point[6:0];
    end
  end

  // Form the close's tail and next position from its registered point
  always_comb begin
    close_tail = {close_row, close_low};
    close_position = next_row({close_write_row, close_low}, close_last);
  end

  // Frame records
  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      record_read <= 3'd0;
      record_write <= 3'd0;
      record_count <= 4'd0;
      record_void <= '0;
      record_refund <= '0;
      snapshot_valid <= 1'b0;
      open_active <= 1'b0;
      open_source <= 4'd0;
    end else begin
      if (end_in_valid) begin
        record_read <= record_read + 3'd1;
      end
      if (start_in_valid) begin
        record_write <= record_write + 3'd1;
      end
      record_count <= record_count_next;
      record_void <= void_next;
      record_refund <= refund_next;
      snapshot_valid <= start_in_valid;
      if (start_in_valid) begin
        open_source <= start_in_source;
        open_active <= start_in_room;
      end else if (rollback_now && (head_source == open_source)) begin
        open_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    if (start_in_valid) begin
      record_take[record_write] <= start_in_take;
      record_room[record_write] <= start_in_room;
      record_source[record_write] <= start_in_source;
      record_length[record_write] <= start_in_length;
      record_rows[record_write] <= start_in_take_placed[11:7];
      record_start[record_write] <= new_record_start;
      record_end[record_write] <= new_record_end;
      snapshot_index <= record_write;
    end
    if (snapshot_valid) begin
      record_snapshot[snapshot_index] <= snapshot_keep;
    end
  end

  // Share one read of the partial words between the new frame's first segment and its snapshot
  always_ff @(posedge gated_clock) begin
    if (start_in_valid) begin
      port_b_source <= start_in_source;
      port_b_select <= start_in_select;
    end
  end

  // Disable and event stage
  // A close enters the event queue behind the commit of the same cycle.
  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      discard_valid <= 1'b0;
      event_valid <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      discard_valid <= side_valid;
      event_valid <= commit_now || side_valid;
      overflow_event <= overflow_now;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (side_valid) begin
      discard_source <= side_source;
    end
    if (commit_now) begin
      event_kind <= KIND_COMMIT;
      event_source <= head_source;
      event_base <= head_base;
      event_end <= head_end;
    end else if (side_valid) begin
      event_kind <= KIND_DISABLE_DONE;
      event_source <= side_source;
      event_base <= 10'd0;
      event_end <= 17'd0;
    end
  end

  // Add the queue base to the event's tail in the event stage
  always_comb begin
    event_tail = {event_base + event_end[16:7], event_end[6:0]};
  end

  // Source state
  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      enabled <= 16'd0;
      disabling <= 16'd0;
      flush_pending <= 16'd0;
      close_outstanding <= 16'd0;
      placed <= 16'd0;
      for (int s = 0; s < SOURCES; s++) begin
        base[s] <= 10'd0;
        size[s] <= 11'd0;
        last_offset[s] <= 10'd0;
        avail[s] <= 18'd0;
        reserve_position[s] <= 17'd0;
        write_position[s] <= 17'd0;
        partial[s] <= 256'd0;
        pending_count[s] <= 4'd0;
        idle_timer[s] <= 16'd0;
      end
      timer_expired <= 16'd0;
      close_owed <= 16'd0;
      boundary_reserved <= 16'd0;
    end else begin
      for (int s = 0; s < SOURCES; s++) begin
        logic [17:0] taken;
        logic [17:0] returned;
        logic [17:0] credited;

        // Sum the space taken and returned
        // A close placed by the start stage takes its rest of the row together with that frame's length.
        // A close placed now behind the frame in the start stage never goes with a close of that frame,
        // so its rest of the row comes summed with the frame's length.
        if (start_in_valid && start_in_select[s] && start_in_room) begin
          taken = {5'd0, place_now[s] ? start_in_take_placed : start_in_take_room};
        end else if (place_now[s]) begin
          taken = {10'd0, place_rest[s]};
        end else if (start_in_valid && start_in_select[s]) begin
          taken = {10'd0, start_in_take_none};
        end else begin
          taken = 18'd0;
        end
        returned = 18'd0;
        if (return_select[s]) begin
          returned = {6'd0, return_length};
        end
        credited = 18'd0;
        if (credit_return[s]) begin
          credited = {credit_in_rows, 7'd0};
        end
        if (credit_enable[s]) begin
          avail[s] <= {credit_in_rows, 7'd0};
        end else begin
          avail[s] <= (avail[s] + returned + credited) - taken;
        end

        // Reserved position and pending frames
        if (start_in_valid && start_in_room && (start_in_source == 4'(s))) begin
          reserve_position[s] <= new_record_end;
          pending_count[s] <= pending_count[s] + 4'd1 - 4'(commit_now && (head_source == 4'(s)));
        end else if (commit_now && (head_source == 4'(s))) begin
          pending_count[s] <= pending_count[s] - 4'd1;
        end

        // Roll back to the frame's start, behind which a new frame may reserve in the same cycle
        // A placed close ahead of the frame moves to its start, and the source goes on at the next row.
        if (rollback_now && (head_source == 4'(s))) begin
          if (start_in_valid && start_in_room && (start_in_source == 4'(s))) begin
            reserve_position[s] <= new_record_end;
            pending_count[s] <= 4'd1;
          end else begin
            reserve_position[s] <= head_move ? head_start_skip : head_start;
            pending_count[s] <= 4'd0;
          end
          if (head_move && placed[s]) begin
            close_point[s] <= head_start;
            placed[s] <= (head_start[6:0] != 7'd0);
          end
        end

        // Note a reservation that a start block ended on a row boundary
        if (start_in_valid && start_in_room && (start_in_source == 4'(s))) begin
          boundary_reserved[s] <= (new_record_end[6:0] == 7'd0);
        end else if (rollback_now && (head_source == 4'(s))) begin
          boundary_reserved[s] <= 1'b0;
        end

        // Place a close and give up the rest of its row
        if (start_in_placed && start_in_select[s]) begin
          reserve_position[s] <= start_in_point_skip;
          boundary_reserved[s] <= 1'b0;
          close_point[s] <= start_in_point;
          placed[s] <= 1'b1;
          flush_pending[s] <= 1'b0;
        end
        if (place_now[s]) begin
          reserve_position[s] <= place_skip[s];
          boundary_reserved[s] <= 1'b0;
          close_point[s] <= place_point[s];
          placed[s] <= 1'b1;
          flush_pending[s] <= 1'b0;
        end
        if (close_finish && finish_select[s]) begin
          placed[s] <= 1'b0;
        end
        if (close_push && close_select[s]) begin
          close_outstanding[s] <= 1'b1;
        end
        if (trivial_flush[s]) begin
          flush_pending[s] <= 1'b0;
        end
        if (side_valid && (side_source == 4'(s))) begin
          disabling[s] <= 1'b0;
          reserve_position[s] <= 17'd0;
          boundary_reserved[s] <= 1'b0;
        end

        // Credit events
        if (credit_in_valid && (credit_in_source == 4'(s))) begin
          case (credit_in_kind)
            CREDIT_RETURN: begin
              if (credit_in_base[0]) begin
                close_outstanding[s] <= 1'b0;
              end
            end
            CREDIT_ENABLE: begin
              enabled[s] <= 1'b1;
              base[s] <= credit_in_base;
              size[s] <= credit_in_rows;
              last_offset[s] <= 10'(credit_in_rows - 11'd1);
              reserve_position[s] <= 17'd0;
              boundary_reserved[s] <= 1'b0;
              flush_pending[s] <= 1'b0;
              close_outstanding[s] <= 1'b0;
              placed[s] <= 1'b0;
            end
            CREDIT_DISABLE: begin
              enabled[s] <= 1'b0;
              disabling[s] <= 1'b1;
              flush_pending[s] <= 1'b0;
              placed[s] <= 1'b0;
            end
            CREDIT_FLUSH: begin
              flush_pending[s] <= enabled[s];
            end
            default: begin
            end
          endcase
        end

        // Partial word and write position
        if (credit_in_valid && (credit_in_source == 4'(s)) && (credit_in_kind == CREDIT_ENABLE)) begin
          partial[s] <= 256'd0;
          write_position[s] <= 17'd0;
        end else if (rollback_now && (head_source == 4'(s))) begin
          partial[s] <= rollback_snapshot;
          write_position[s] <= head_start;
        end else if (close_apply && close_select[s] && !(op_b_valid && port_b_select[s])) begin
          partial[s] <= 256'd0;
          write_position[s] <= close_position;
        end else if (discard_valid && (discard_source == 4'(s))) begin
          partial[s] <= 256'd0;
          write_position[s] <= 17'd0;
        end else if (op_a_valid && !op_a_stale && (op_a_source == 4'(s))) begin
          partial[s] <= op_a_next;
          write_position[s] <= op_a_end;
        end else if (op_b_valid && (port_b_source == 4'(s))) begin
          partial[s] <= op_b_next;
          write_position[s] <= op_b_end;
        end

        // Count the idle time from the last commit of the source
        // Only bytes that the queue keeps restart it. A close that falls due stays due through the
        // commit of a frame then in progress, so that it follows that frame's decision, and it is
        // judged again when the flush time changes. While a start block's reservation ends on a row
        // boundary and frames of the source are pending, the accepted bytes ahead of them can still
        // be open, so the time goes on counting, and the close is placed on the boundary when it
        // falls due. Where it can't be placed yet, a start block that takes space after it fell due
        // begins the next row and restarts the time, and the close stays owed to the accepted bytes
        // until the source's next commit or rollback. The records of pending frames keep the capture
        // clock running.
        if ((flush_time == 16'd0) || (!open_bytes[s] && !boundary_pending[s])) begin
          idle_timer[s] <= 16'd0;
          timer_expired[s] <= (flush_time == 16'd0);
          close_owed[s] <= 1'b0;
        end else if (!open_bytes[s] && timer_expired[s] && !flush_time_changed && boundary_reserved[s]
                     && start_in_valid && start_in_room && (start_in_source == 4'(s)) && !start_in_placed) begin
          idle_timer[s] <= 16'd0;
          timer_expired[s] <= 1'b0;
          close_owed[s] <= !(commit_now && head_select[s]);
        end else begin
          if (commit_now && head_select[s]) begin
            idle_timer[s] <= 16'd0;
            close_owed[s] <= 1'b0;
          end else if (idle_timer[s] != 16'hFFFF) begin
            idle_timer[s] <= idle_timer[s] + 16'd1;
          end
          if (flush_time_changed) begin
            timer_expired[s] <= 1'b0;
          end else if (rollback_now && (head_source == 4'(s)) && close_owed[s]) begin
            timer_expired[s] <= 1'b1;
            close_owed[s] <= 1'b0;
          end else if (!timer_expired[s]) begin
            timer_expired[s] <= !(commit_now && head_select[s]) && (idle_timer[s] >= flush_time_less);
          end
        end
      end
    end
  end

  // Take finished words into the pool and append them to their bank's list
  // Port B carries either the new frame's completed word or a closed row's partial word, which a new
  // frame's first append never completes. When both ports push, port A's word goes first.
  always_comb begin
    if (close_push) begin
      word_b = close_from_snapshot ? snapshot_word : close_old;
      source_b = close_source;
      row_b = close_row;
      bank_b = close_bank;
    end else begin
      word_b = op_b_low;
      source_b = port_b_source;
      row_b = op_b_row;
      bank_b = op_b_bank;
    end
    store_a = op_a_valid && op_a_complete;
    store_b = (op_b_valid && op_b_complete) || close_store;
    entry_a = free_first;
    entry_b = push_a ? free_second : free_first;
    for (int b = 0; b < 4; b++) begin
      push_number[b] = 2'(push_a && (op_a_bank == 2'(b))) + 2'(push_b && (bank_b == 2'(b)));
      push_count_next[b] = push_count[b] + 8'(push_number[b]);
    end
  end

  always_ff @(posedge gated_clock) begin
    if (store_a) begin
      staging_entry[entry_a] <= {op_a_source, op_a_row, op_a_low};
    end
    if (store_b) begin
      staging_entry[entry_b] <= {source_b, row_b, word_b};
    end
  end

  // Follow the crossbar rotation
  // The slot announced last cycle plus one is the slot announced now. It runs on the free clock, so
  // that the slot is right in the first cycle after the gated clock restarts.
  always_ff @(posedge clock) begin
    slot_last <= xbar_slot;
  end

  // Send the word chosen for this cycle in the last cycle
  // A word reaches the port two cycles after it leaves staging, so it is taken for the slot after
  // the one announced now.
  always_comb begin
    slot = slot_last + 2'd2;
    send_slot = slot + 2'd1;
    staging_pop = send_pop;
    staging_head = staging_entry[send_index];
  end

  // Find the two free words for the next cycle
  always_comb begin
    staging_free_next = staging_free;
    if (push_a) begin
      staging_free_next[entry_a] = 1'b0;
    end
    if (push_b) begin
      staging_free_next[entry_b] = 1'b0;
    end
    if (staging_pop) begin
      staging_free_next[send_index] = 1'b1;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      staging_free <= '1;
      free_first <= 4'd0;
      free_second <= 4'd1;
    end else begin
      staging_free <= staging_free_next;
      for (int i = STAGING_WORDS - 1; i >= 0; i--) begin
        if (staging_free_next[i]) begin
          free_first <= 4'(i);
        end
      end
      for (int i = 0; i < STAGING_WORDS; i++) begin
        if (staging_free_next[i]) begin
          free_second <= 4'(i);
        end
      end
    end
  end

  // Advance each bank's list
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic pop;
      logic bank_a_push;
      logic bank_b_push;
      pop = staging_pop && (slot == 2'(b));
      bank_a_push = push_a && (op_a_bank == 2'(b));
      bank_b_push = push_b && (bank_b == 2'(b));
      list_head_next[b] = list_head[b];
      if ((bank_a_push || bank_b_push) && ((staging_count[b] == 5'd0) || ((staging_count[b] == 5'd1) && pop))) begin
        list_head_next[b] = bank_a_push ? entry_a : entry_b;
      end else if (pop) begin
        list_head_next[b] = staging_link[list_head[b]];
      end
      staging_count_next[b] = staging_count[b] + 5'(push_number[b]) - 5'(pop);
    end
  end

  // Choose the next cycle's word
  // This cycle pops only the slot's own bank, never the next slot's, so that list's head changes only
  // by a push into an empty list.
  always_comb begin
    logic bank_a_push;
    logic bank_b_push;
    bank_a_push = push_a && (op_a_bank == send_slot);
    bank_b_push = push_b && (bank_b == send_slot);
    send_pop_next = bank_a_push || bank_b_push || (staging_count[send_slot] != 5'd0);
    if (staging_count[send_slot] == 5'd0) begin
      send_index_next = bank_a_push ? entry_a : entry_b;
    end else begin
      send_index_next = list_head[send_slot];
    end
  end

  // Keep each bank's list and choose the next cycle's word
  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      for (int b = 0; b < 4; b++) begin
        list_head[b] <= 4'd0;
        list_tail[b] <= 4'd0;
        staging_count[b] <= 5'd0;
        push_count[b] <= 8'd0;
        sent_count[b] <= 8'd0;
      end
      staging_total <= 5'd0;
      send_pop <= 1'b0;
      send_index <= 4'd0;
      word_valid <= 1'b0;
      xbar_wr_valid <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        logic bank_a_push;
        logic bank_b_push;
        bank_a_push = push_a && (op_a_bank == 2'(b));
        bank_b_push = push_b && (bank_b == 2'(b));
        if (bank_a_push || bank_b_push) begin
          list_tail[b] <= bank_b_push ? entry_b : entry_a;
        end
        list_head[b] <= list_head_next[b];
        staging_count[b] <= staging_count_next[b];
        push_count[b] <= push_count_next[b];
        if (word_valid && (word_bank == 2'(b))) begin
          sent_count[b] <= sent_count[b] + 8'd1;
        end
      end
      staging_total <= staging_total_next;
      send_pop <= send_pop_next;
      send_index <= send_index_next;
      word_valid <= staging_pop;
      xbar_wr_valid <= word_valid;
    end
  end

  // Link new words behind their bank's tail
  always_ff @(posedge gated_clock) begin
    for (int b = 0; b < 4; b++) begin
      logic bank_a_push;
      logic bank_b_push;
      bank_a_push = push_a && (op_a_bank == 2'(b));
      bank_b_push = push_b && (bank_b == 2'(b));
      if ((bank_a_push || bank_b_push) && (staging_count[b] != 5'd0)) begin
        staging_link[list_tail[b]] <= bank_a_push ? entry_a : entry_b;
      end
      if (bank_a_push && bank_b_push) begin
        staging_link[entry_a] <= entry_b;
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    if (staging_pop) begin
      word_bank <= slot;
      word_source <= staging_head[269:266];
      word_row <= staging_head[265:256];
      word_data <= staging_head[255:0];
    end
  end

  // Register the word again beside the port
  always_ff @(posedge gated_clock) begin
    xbar_wr_source <= word_source;
    xbar_wr_row <= word_row;
    xbar_wr_data <= word_data;
  end

  // Send the head event once its words are on their way to the port
  // A word counts as sent when it enters the port register, so that an event never reaches the
  // spine less than a cycle after its last word.
  always_comb begin
    event_send = event_head_valid;
    for (int b = 0; b < 4; b++) begin
      if (8'(sent_count[b] - event_head[8*b +: 8]) >= 8'd128) begin
        event_send = 1'b0;
      end
    end
    event_load = (event_stored != 6'd0) && (!event_head_valid || event_send);
  end

  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      event_read <= 5'd0;
      event_write <= 5'd0;
      event_count <= 6'd0;
      event_stored <= 6'd0;
      event_head_valid <= 1'b0;
      xbar_commit_valid <= 1'b0;
    end else begin
      event_write <= event_write + 5'(event_valid) + 5'(close_push);
      if (event_load) begin
        event_read <= event_read + 5'd1;
      end
      event_count <= event_count_next;
      event_stored <= event_stored + 6'(event_valid) + 6'(close_push) - 6'(event_load);
      event_head_valid <= event_load || (event_head_valid && !event_send);
      xbar_commit_valid <= event_send;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (event_valid) begin
      event_entry[event_write] <= {event_kind, event_source, event_tail,
                                   push_count_next[3], push_count_next[2], push_count_next[1], push_count_next[0]};
    end
    if (close_push) begin
      event_entry[event_write + 5'(event_valid)] <= {KIND_CLOSE, close_source, close_tail,
                                                    push_count_next[3], push_count_next[2], push_count_next[1], push_count_next[0]};
    end
    if (event_load) begin
      event_head <= event_entry[event_read];
    end
    if (event_send) begin
      xbar_commit_kind <= event_head[54:53];
      xbar_commit_source <= event_head[52:49];
      xbar_commit_tail <= event_head[48:32];
      xbar_commit_marks <= event_head[31:0];
    end
  end

endmodule
