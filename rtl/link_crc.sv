// Frame CRC-32 check

module link_crc
  import suva_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              reset_n,
  input  logic                              scan_en,

  input  logic                              record_wake,
  input  logic                              record_valid,
  input  logic [64*BLOCKS_PER_CYCLE-1:0]    record_data,
  input  logic [8*BLOCKS_PER_CYCLE-1:0]     record_check0,
  input  logic [8*BLOCKS_PER_CYCLE-1:0]     record_check1,
  input  logic [8*BLOCKS_PER_CYCLE-1:0]     record_invert1,
  input  logic                              record_open0,
  input  logic [5:0]                        record_count0,
  input  logic                              record_end0,
  input  logic                              record_failed0,
  input  logic                              record_start,
  input  logic [3:0]                        record_source,
  input  logic [15:0]                       record_sequence,
  input  logic [11:0]                       record_length,
  input  logic [2:0]                        record_first1,
  input  logic [5:0]                        record_count1,
  input  logic                              record_end1,
  input  logic [4:0]                        record_zeros,
  input  logic [BLOCKS_PER_CYCLE-2:0]       record_shorts,
  input  logic [BLOCKS_PER_CYCLE-1:0]       record_header_faults,
  input  logic [BLOCKS_PER_CYCLE-1:0]       record_framing_faults,

  output logic                              result_wake,
  output logic                              result_valid,
  output logic [64*BLOCKS_PER_CYCLE-1:0]    result_data,
  output logic [5:0]                        result_count0,
  output logic                              result_end0,
  output logic                              result_failed0,
  output logic                              result_start,
  output logic [3:0]                        result_source,
  output logic [15:0]                       result_sequence,
  output logic [11:0]                       result_length,
  output logic [2:0]                        result_first1,
  output logic [5:0]                        result_count1,
  output logic                              result_end1,
  output logic                              result_match,
  output logic [BLOCKS_PER_CYCLE-2:0]       result_shorts,
  output logic [BLOCKS_PER_CYCLE-1:0]       result_header_faults,
  output logic [BLOCKS_PER_CYCLE-1:0]       result_framing_faults
);

  localparam int BLOCKS = BLOCKS_PER_CYCLE;
  localparam int BYTES = 8 * BLOCKS;
  localparam int COLUMNS = 32 + 8 * BYTES;

  // Register value after a frame and its own trailer, before the final inversion
  localparam logic [31:0] RESIDUE = 32'hDEBB_20E3;

  // Build the phase update matrix
  // Row i gives the state bits (columns 0 to 31) and phase data bits (columns 32 and up)
  // that fold into state bit i after one whole phase of bytes.
  function automatic logic [31:0][COLUMNS-1:0] phase_matrix();
    logic [31:0][COLUMNS-1:0] state;
    logic [COLUMNS-1:0] feedback;
    for (int i = 0; i < 32; i++) begin
      state[i] = '0;
      state[i][i] = 1'b1;
    end
    for (int b = 0; b < BYTES; b++) begin
      for (int k = 0; k < 8; k++) begin
        state[k][32+8*b+k] = ~state[k][32+8*b+k];
      end
      for (int s = 0; s < 8; s++) begin
        feedback = state[0];
        for (int j = 0; j < 31; j++) begin
          state[j] = state[j+1];
        end
        state[31] = '0;
        for (int j = 0; j < 32; j++) begin
          if (FRAME_CRC_POLY[j]) begin
            state[j] = state[j] ^ feedback;
          end
        end
      end
    end
    return state;
  endfunction

  // Build the residue expected after each count of trailing zero bytes
  function automatic logic [BYTES-1:0][31:0] residue_table();
    logic [BYTES-1:0][31:0] table_value;
    logic [31:0] state;
    state = RESIDUE;
    for (int z = 0; z < BYTES; z++) begin
      table_value[z] = state;
      for (int s = 0; s < 8; s++) begin
        state = (state >> 1) ^ (state[0] ? FRAME_CRC_POLY : 32'd0);
      end
    end
    return table_value;
  endfunction

  localparam logic [31:0][COLUMNS-1:0] MATRIX = phase_matrix();
  localparam logic [BYTES-1:0][31:0] RESIDUE_TABLE = residue_table();

  // Gate the clock while no record is in flight
  logic enable_q;
  logic gated_clock;
  logic valid1_q;
  logic valid2_q;

  always_ff @(posedge core_clk) begin
    enable_q <= ~reset_n | record_wake | record_valid | valid1_q | valid2_q;
  end

  suva_clock_gate u_clock_gate (
    .clock       (core_clk),
    .enable      (enable_q),
    .test_enable (scan_en),
    .gated_clock (gated_clock)
  );

  // Stage 1: partial remainders of both segments, in two halves of the phase
  // Each byte's share of a remainder bit is folded before the byte masks, so that both segments
  // share it and the late masks enter only the last levels.
  localparam int HALF_BYTES = BYTES / 2;

  logic [BYTES-1:0][31:0] share;
  logic [BYTES-1:0][31:0] share0;
  logic [BYTES-1:0][31:0] share1;
  logic [1:0][31:0]       partial0;
  logic [1:0][31:0]       partial1;

  for (genvar b = 0; b < BYTES; b++) begin : g_byte
    for (genvar i = 0; i < 32; i++) begin : g_share
      localparam logic [7:0] TAPS = MATRIX[i][32+8*b +: 8];

      assign share[b][i] = ^(record_data[8*b +: 8] & TAPS);
      assign share0[b][i] = share[b][i] & record_check0[b];
      assign share1[b][i] = (share[b][i] & record_check1[b]) ^ (record_invert1[b] & (^TAPS));
    end
  end

  always_comb begin
    partial0 = '0;
    partial1 = '0;
    for (int h = 0; h < 2; h++) begin
      for (int b = 0; b < HALF_BYTES; b++) begin
        partial0[h] = partial0[h] ^ share0[HALF_BYTES*h+b];
        partial1[h] = partial1[h] ^ share1[HALF_BYTES*h+b];
      end
    end
  end

  logic [1:0][31:0]     partial0_q;
  logic [1:0][31:0]     partial1_q;
  logic                 open0_1_q;
  logic                 first_last_1_q;
  logic [64*BLOCKS-1:0] data1_q;
  logic [5:0]           count0_1_q;
  logic                 end0_1_q;
  logic                 failed0_1_q;
  logic                 start1_q;
  logic [3:0]           source1_q;
  logic [15:0]          sequence1_q;
  logic [11:0]          length1_q;
  logic [2:0]           first1_1_q;
  logic [5:0]           count1_1_q;
  logic                 end1_1_q;
  logic [BLOCKS-2:0]    shorts1_q;
  logic [4:0]           zeros1_q;
  logic [BLOCKS-1:0]    header_faults1_q;
  logic [BLOCKS-1:0]    framing_faults1_q;

  always_ff @(posedge gated_clock) begin
    if (~reset_n) begin
      valid1_q <= 1'b0;
    end else begin
      valid1_q <= record_valid;
    end
  end

  always_ff @(posedge gated_clock) begin
    partial0_q <= partial0;
    partial1_q <= partial1;
    open0_1_q <= record_open0;
    first_last_1_q <= record_first1 == 3'(BLOCKS);
    data1_q <= record_data;
    count0_1_q <= record_count0;
    end0_1_q <= record_end0;
    failed0_1_q <= record_failed0;
    start1_q <= record_start;
    source1_q <= record_source;
    sequence1_q <= record_sequence;
    length1_q <= record_length;
    first1_1_q <= record_first1;
    count1_1_q <= record_count1;
    end1_1_q <= record_end1;
    shorts1_q <= record_shorts;
    zeros1_q <= record_zeros;
    header_faults1_q <= record_header_faults;
    framing_faults1_q <= record_framing_faults;
  end

  // Stage 2: combine with the running remainder of the open frame
  // A frame whose start block ends the phase has no bytes yet, so its remainder starts at the
  // initial value instead of the complemented first bytes.
  logic [31:0] running_q;
  logic [31:0] carried;
  logic [31:0] sum0;
  logic [31:0] sum1;

  for (genvar i = 0; i < 32; i++) begin : g_carry
    assign carried[i] = ^(running_q & MATRIX[i][31:0]);
  end

  assign sum0 = carried ^ partial0_q[0] ^ partial0_q[1];
  assign sum1 = partial1_q[0] ^ partial1_q[1];

  always_ff @(posedge gated_clock) begin
    if (valid1_q & start1_q & first_last_1_q) begin
      running_q <= FRAME_CRC_INIT;
    end else if (valid1_q & start1_q) begin
      running_q <= sum1;
    end else if (valid1_q & open0_1_q) begin
      running_q <= sum0;
    end
  end

  logic [31:0]          check2_q;
  logic [64*BLOCKS-1:0] data2_q;
  logic [5:0]           count0_2_q;
  logic                 end0_2_q;
  logic                 failed0_2_q;
  logic                 start2_q;
  logic [3:0]           source2_q;
  logic [15:0]          sequence2_q;
  logic [11:0]          length2_q;
  logic [2:0]           first1_2_q;
  logic [5:0]           count1_2_q;
  logic                 end1_2_q;
  logic [BLOCKS-2:0]    shorts2_q;
  logic [31:0]          residue2_q;
  logic [BLOCKS-1:0]    header_faults2_q;
  logic [BLOCKS-1:0]    framing_faults2_q;

  always_ff @(posedge gated_clock) begin
    if (~reset_n) begin
      valid2_q <= 1'b0;
    end else begin
      valid2_q <= valid1_q;
    end
  end

  always_ff @(posedge gated_clock) begin
    check2_q <= end1_1_q ? sum1 : sum0;
    data2_q <= data1_q;
    count0_2_q <= count0_1_q;
    end0_2_q <= end0_1_q;
    failed0_2_q <= failed0_1_q;
    start2_q <= start1_q;
    source2_q <= source1_q;
    sequence2_q <= sequence1_q;
    length2_q <= length1_q;
    first1_2_q <= first1_1_q;
    count1_2_q <= count1_1_q;
    end1_2_q <= end1_1_q;
    shorts2_q <= shorts1_q;
    residue2_q <= RESIDUE_TABLE[zeros1_q];
    header_faults2_q <= header_faults1_q;
    framing_faults2_q <= framing_faults1_q;
  end

  // Stage 3: compare with the residue behind the trailer
  assign result_wake = valid2_q;

  always_ff @(posedge gated_clock) begin
    if (~reset_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= valid2_q;
    end
  end

  always_ff @(posedge gated_clock) begin
    result_match <= check2_q == residue2_q;
    result_data <= data2_q;
    result_count0 <= count0_2_q;
    result_end0 <= end0_2_q;
    result_failed0 <= failed0_2_q;
    result_start <= start2_q;
    result_source <= source2_q;
    result_sequence <= sequence2_q;
    result_length <= length2_q;
    result_first1 <= first1_2_q;
    result_count1 <= count1_2_q;
    result_end1 <= end1_2_q;
    result_shorts <= shorts2_q;
    result_header_faults <= header_faults2_q;
    result_framing_faults <= framing_faults2_q;
  end

endmodule
