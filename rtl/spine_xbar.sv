// Rotating crossbar

module spine_xbar (
  input  logic          clock,
  input  logic          reset_n,
  output logic [7:0]    xbar_slot,
  input  logic [3:0]    xbar_wr_valid,
  input  logic [39:0]   xbar_wr_row,
  input  logic [1023:0] xbar_wr_data,
  output logic [3:0]    bank_wr_valid,
  output logic [39:0]   bank_wr_row,
  output logic [1023:0] bank_wr_data,
  output logic [7:0]    bank_wr_partition
);

  logic [1:0] phase;
  logic [1:0] source_partition [4];

  // Count the rotation phase
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // Announce each partition's bank one cycle ahead
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      xbar_slot <= 8'h39;
    end else begin
      for (int p = 0; p < 4; p++) begin
        xbar_slot[2*p +: 2] <= 2'(p) + phase + 2'd2;
      end
    end
  end

  // Route each bank's word from the partition that serves it
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      source_partition[b] = 2'(b) - phase;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      bank_wr_valid <= 4'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_wr_valid[b] <= xbar_wr_valid[source_partition[b]];
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int b = 0; b < 4; b++) begin
      if (xbar_wr_valid[source_partition[b]]) begin
        bank_wr_row[10*b +: 10] <= xbar_wr_row[10*source_partition[b] +: 10];
        bank_wr_data[256*b +: 256] <= xbar_wr_data[256*source_partition[b] +: 256];
        bank_wr_partition[2*b +: 2] <= source_partition[b];
      end
    end
  end

endmodule
