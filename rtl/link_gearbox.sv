// Phase gearbox

module link_gearbox
  import suva_pkg::*;
(
  input  logic                                        core_clk,
  input  logic                                        reset_n,
  input  logic                                        scan_en,

  input  logic                                        read_valid,
  input  logic                                        read_valid_next,
  input  logic [LANES-1:0][BLOCK_BITS-1:0]            read_data,
  input  logic                                        flush,

  output logic                                        gear_valid,
  output logic                                        gear_valid_next,
  output logic [PHASE_BITS-1:0]                       gear_phase,
  output logic [BLOCKS_PER_CYCLE-1:0][BLOCK_BITS-1:0] gear_chunk
);

  localparam logic [PHASE_BITS-1:0] LAST_PHASE = PHASE_BITS'(PHASES - 1);

  // Step through the phases of a read beat
  // The phase holds between beats, so that the lane selects after it stay still while the link idles.
  logic                  more_phases;
  logic [PHASE_BITS-1:0] gear_phase_d;

  assign more_phases = gear_valid & (gear_phase != LAST_PHASE);
  assign gear_valid_next = (read_valid | more_phases) & ~flush;

  always_comb begin
    if (read_valid) begin
      gear_phase_d = '0;
    end else if (gear_valid) begin
      gear_phase_d = gear_phase + 1'b1;
    end else begin
      gear_phase_d = gear_phase;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      gear_valid <= 1'b0;
      gear_phase <= '0;
    end else begin
      gear_valid <= gear_valid_next;
      gear_phase <= gear_phase_d;
    end
  end

  // Clock of the phase register
  logic gear_enable_q;
  logic gear_clock;

  always_ff @(posedge core_clk) begin
    gear_enable_q <= ~reset_n | read_valid_next | (gear_valid_next & (gear_phase_d != LAST_PHASE));
  end

  suva_clock_gate u_gear_gate (
    .clock       (core_clk),
    .enable      (gear_enable_q),
    .test_enable (scan_en),
    .gated_clock (gear_clock)
  );

  // Select the phase's lanes
  logic [BLOCKS_PER_CYCLE-1:0][BLOCK_BITS-1:0] phase_chunk;

  always_comb begin
    phase_chunk = read_data[BLOCKS_PER_CYCLE-1:0];
    for (int p = 1; p < PHASES; p++) begin
      if (gear_phase_d == PHASE_BITS'(p)) begin
        phase_chunk = read_data[p*BLOCKS_PER_CYCLE +: BLOCKS_PER_CYCLE];
      end
    end
  end

  always_ff @(posedge gear_clock) begin
    gear_chunk <= phase_chunk;
  end

endmodule
