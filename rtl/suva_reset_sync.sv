// Reset synchronizer

module suva_reset_sync (
  input  logic clock,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset_n_out
);

  logic release_n;
  logic first_stage;
  logic second_stage;

  // Hold the flops out of reset in scan mode so the chain shifts through them
  assign release_n = reset_n | scan_mode;

  // Assert asynchronously and release on the clock
  always_ff @(posedge clock or negedge release_n) begin
    if (!release_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Pass the reset port straight through in scan mode
  assign reset_n_out = scan_mode ? reset_n : second_stage;

endmodule
