// Lane descrambler

module link_descrambler
  import suva_pkg::*;
#(
  localparam int STATE_BITS = SCRAMBLER_TAP_FAR,
  localparam int ALIGNED_DELAY = (PHASES <= 2) ? 4 : 3
) (
  input  logic                                          core_clk,
  input  logic                                          reset_n,
  input  logic                                          scan_en,

  input  logic                                          slip_valid,
  input  logic                                          slip_valid_next,
  input  logic [PHASE_BITS-1:0]                         slip_phase,
  input  logic [BLOCKS_PER_CYCLE-1:0][1:0]              slip_header,
  input  logic [BLOCKS_PER_CYCLE-1:0][PAYLOAD_BITS-1:0] slip_payload,
  input  logic                                          reload,
  input  logic                                          reload_next,
  input  logic [LANES-1:0][STATE_BITS-1:0]              scrambler_state,
  input  logic                                          flush,
  input  logic                                          aligned,

  output logic                                          block_valid,
  output logic [PHASE_BITS-1:0]                         block_phase,
  output logic [2*BLOCKS_PER_CYCLE-1:0]                 block_header,
  output logic [PAYLOAD_BITS*BLOCKS_PER_CYCLE-1:0]      block_payload,
  output logic                                          link_aligned,
  output logic                                          frame_wake
);

  // Descramble one payload with the 58 bits before it
  function automatic logic [PAYLOAD_BITS-1:0] descramble(
    input logic [PAYLOAD_BITS-1:0] payload,
    input logic [STATE_BITS-1:0]   state
  );
    logic [PAYLOAD_BITS+STATE_BITS-1:0] stream;
    logic [PAYLOAD_BITS-1:0]            plain;
    stream = {payload, state};
    for (int j = 0; j < PAYLOAD_BITS; j++) begin
      plain[j] = stream[j+STATE_BITS] ^ stream[j+STATE_BITS-SCRAMBLER_TAP_NEAR] ^ stream[j];
    end
    return plain;
  endfunction

  // Clock of the descrambler
  logic descrambler_enable_q;
  logic descrambler_clock;

  always_ff @(posedge core_clk) begin
    descrambler_enable_q <= ~reset_n | slip_valid_next | reload_next;
  end

  suva_clock_gate u_descrambler_gate (
    .clock       (core_clk),
    .enable      (descrambler_enable_q),
    .test_enable (scan_en),
    .gated_clock (descrambler_clock)
  );

  // Scrambler state of each lane
  // A reload takes the state kept through idle, because the wide path missed the block before.
  logic [LANES-1:0][STATE_BITS-1:0] state_q;

  for (genvar i = 0; i < LANES; i++) begin : g_state
    localparam int PHASE = i / BLOCKS_PER_CYCLE;
    localparam int BLOCK = i % BLOCKS_PER_CYCLE;

    always_ff @(posedge descrambler_clock) begin
      if (reload) begin
        state_q[i] <= scrambler_state[i];
      end else if (slip_valid && slip_phase == PHASE_BITS'(PHASE)) begin
        state_q[i] <= slip_payload[BLOCK][PAYLOAD_BITS-1:PAYLOAD_BITS-STATE_BITS];
      end
    end
  end

  // Descramble the phase
  logic [BLOCKS_PER_CYCLE-1:0][PAYLOAD_BITS-1:0] plain;

  for (genvar b = 0; b < BLOCKS_PER_CYCLE; b++) begin : g_block
    logic [STATE_BITS-1:0] state;

    always_comb begin
      state = state_q[b];
      for (int p = 1; p < PHASES; p++) begin
        if (slip_phase == PHASE_BITS'(p)) begin
          state = state_q[p*BLOCKS_PER_CYCLE+b];
        end
      end
    end

    assign plain[b] = descramble(slip_payload[b], state);
  end

  always_ff @(posedge descrambler_clock) begin
    if (slip_valid) begin
      block_header <= slip_header;
      block_payload <= plain;
    end
  end

  // Line the aligned flag up with the block stream
  logic [ALIGNED_DELAY-1:0] aligned_q;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      aligned_q <= '0;
      link_aligned <= 1'b0;
    end else begin
      aligned_q <= {aligned_q[ALIGNED_DELAY-2:0], aligned};
      link_aligned <= aligned_q[ALIGNED_DELAY-1];
    end
  end

  // Present the phase and wake the frame unit
  // The wake is high in the cycle before each block and in the cycle before a change of link_aligned.
  logic block_valid_d;
  logic aligned_change;

  assign block_valid_d = slip_valid & ~flush;
  assign aligned_change = (aligned_q[ALIGNED_DELAY-1] != link_aligned) | (aligned_q[ALIGNED_DELAY-2] != aligned_q[ALIGNED_DELAY-1]);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      block_valid <= 1'b0;
      block_phase <= '0;
      frame_wake <= 1'b0;
    end else begin
      block_valid <= block_valid_d;
      block_phase <= slip_phase;
      frame_wake <= block_valid_d | slip_valid_next | aligned_change;
    end
  end

endmodule
