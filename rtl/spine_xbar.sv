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

  logic [1:0]   phase;
  logic [3:0]   route_valid;
  logic [39:0]  route_row;
  logic [1023:0] route_data;
  logic [7:0]   route_partition;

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
  // An idle bank's row and word are zero, so the registers stay still without a hold multiplexer.
  always_comb begin
    route_valid = 4'd0;
    route_row = 40'd0;
    route_data = 1024'd0;
    route_partition = 8'd0;
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 4; p++) begin
        logic chosen;
        chosen = xbar_wr_valid[p] && (2'(b - p) == phase);
        route_valid[b] = route_valid[b] | chosen;
        route_row[10*b +: 10] = route_row[10*b +: 10] | ({10{chosen}} & xbar_wr_row[10*p +: 10]);
        route_data[256*b +: 256] = route_data[256*b +: 256] | ({256{chosen}} & xbar_wr_data[256*p +: 256]);
        route_partition[2*b +: 2] = route_partition[2*b +: 2] | ({2{chosen}} & 2'(p));
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      bank_wr_valid <= 4'd0;
    end else begin
      bank_wr_valid <= route_valid;
    end
  end

  always_ff @(posedge clock) begin
    bank_wr_row <= route_row;
    bank_wr_data <= route_data;
    bank_wr_partition <= route_partition;
  end

endmodule
