// Bank scheduler and write queue mirror

module spine_banks (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         wake,
  input  logic         issue_valid,
  input  logic [9:0]   issue_row,
  output logic [3:0]   bank_rd_valid,
  output logic [39:0]  bank_rd_row,
  input  logic [3:0]   bank_wr_valid,
  input  logic [39:0]  bank_wr_row,
  input  logic [7:0]   bank_wr_partition,
  output logic [127:0] retired_count,
  output logic         write_backlog
);

  localparam int QUEUE_DEPTH = 8;
  localparam int BACKLOG_LIMIT = 4;

  logic       gated_clock;
  logic       clock_enable;
  logic       busy;

  logic [3:0] write_valid;
  logic [1:0] write_sub_bank [4];
  logic [1:0] write_partition [4];
  logic [3:0] read_valid;
  logic [1:0] read_sub_bank [4];

  logic [3:0] queue_count [4];
  logic [1:0] queue_sub_bank [4][QUEUE_DEPTH];
  logic [1:0] queue_partition [4][QUEUE_DEPTH];
  logic [2:0] retire [4];
  logic [1:0] retire_count [4];
  logic [3:0] count_after [4][4];
  logic [QUEUE_DEPTH-1:0] load_after [4][4];
  logic [1:0] sub_bank_after [4][4][QUEUE_DEPTH];
  logic [1:0] partition_after [4][4][QUEUE_DEPTH];
  logic [127:0] retired_next;
  logic [3:0] queue_busy;
  logic [3:0] queue_backlog;

  // Gate the scheduler while no command is in flight
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      queue_busy[b] = (queue_count[b] != 4'd0);
      queue_backlog[b] = (queue_count[b] >= 4'(BACKLOG_LIMIT));
    end
    busy = wake | issue_valid | (bank_rd_valid != 4'd0) | (bank_wr_valid != 4'd0)
         | (write_valid != 4'd0) | (read_valid != 4'd0) | (queue_busy != 4'd0);
    write_backlog = (queue_backlog != 4'd0);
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

  // Send each row read to all four banks
  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      bank_rd_valid <= 4'd0;
    end else begin
      bank_rd_valid <= {4{issue_valid}};
    end
  end

  always_ff @(posedge gated_clock) begin
    if (issue_valid) begin
      bank_rd_row <= {4{issue_row}};
    end
  end

  // Copy the banks' boundary registers
  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      write_valid <= 4'd0;
      read_valid <= 4'd0;
    end else begin
      write_valid <= bank_wr_valid;
      read_valid <= bank_rd_valid;
    end
  end

  always_ff @(posedge gated_clock) begin
    for (int b = 0; b < 4; b++) begin
      if (bank_wr_valid[b]) begin
        write_sub_bank[b] <= bank_wr_row[10*b +: 2];
        write_partition[b] <= bank_wr_partition[2*b +: 2];
      end
      if (bank_rd_valid[b]) begin
        read_sub_bank[b] <= bank_rd_row[10*b +: 2];
      end
    end
  end

  // Retire exactly as each bank does
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      retire[b][0] = (queue_count[b] > 4'd0)
                   && !(read_valid[b] && (queue_sub_bank[b][0] == read_sub_bank[b]));
      retire[b][1] = retire[b][0] && (queue_count[b] > 4'd1)
                   && (queue_sub_bank[b][1] != queue_sub_bank[b][0])
                   && !(read_valid[b] && (queue_sub_bank[b][1] == read_sub_bank[b]));
      retire[b][2] = retire[b][1] && (queue_count[b] > 4'd2)
                   && (queue_sub_bank[b][2] != queue_sub_bank[b][0])
                   && (queue_sub_bank[b][2] != queue_sub_bank[b][1])
                   && !(read_valid[b] && (queue_sub_bank[b][2] == read_sub_bank[b]));
      retire_count[b] = {1'b0, retire[b][0]} + {1'b0, retire[b][1]} + {1'b0, retire[b][2]};
    end
  end

  // Shift the kept entries down past the retired ones and append the new write
  // Each of the four retire counts gets its own next state from registers, so that the late
  // retire decisions only choose among them.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int r = 0; r < 4; r++) begin
        logic [3:0] kept;
        logic       push;
        kept = queue_count[b] - 4'(r);
        push = write_valid[b] && (kept < 4'(QUEUE_DEPTH));
        count_after[b][r] = kept + 4'(push);
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
          load_after[b][r][i] = 1'b0;
          sub_bank_after[b][r][i] = write_sub_bank[b];
          partition_after[b][r][i] = write_partition[b];
          if (((i + r) < QUEUE_DEPTH) && (4'(i + r) < queue_count[b])) begin
            load_after[b][r][i] = 1'b1;
            sub_bank_after[b][r][i] = queue_sub_bank[b][(i + r) % QUEUE_DEPTH];
            partition_after[b][r][i] = queue_partition[b][(i + r) % QUEUE_DEPTH];
          end else if (push && (4'(i) == kept)) begin
            load_after[b][r][i] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      for (int b = 0; b < 4; b++) begin
        queue_count[b] <= 4'd0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        queue_count[b] <= count_after[b][retire_count[b]];
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (load_after[b][retire_count[b]][i]) begin
          queue_sub_bank[b][i] <= sub_bank_after[b][retire_count[b]][i];
          queue_partition[b][i] <= partition_after[b][retire_count[b]][i];
        end
      end
    end
  end

  // Count retired words by partition and bank
  // The counts after one, two and three retirements are summed from registers, so that the late
  // retire decisions only choose among them.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < 4; b++) begin
        logic [7:0] count;
        logic [1:0] first;
        logic [1:0] second;
        logic [1:0] third;
        logic [7:0] one;
        logic [7:0] two;
        logic [7:0] three;
        count = retired_count[8*(4*p+b) +: 8];
        first = 2'(queue_partition[b][0] == 2'(p));
        second = first + 2'(queue_partition[b][1] == 2'(p));
        third = second + 2'(queue_partition[b][2] == 2'(p));
        one = count + 8'(first);
        two = count + 8'(second);
        three = count + 8'(third);
        if (retire[b][2]) begin
          retired_next[8*(4*p+b) +: 8] = three;
        end else if (retire[b][1]) begin
          retired_next[8*(4*p+b) +: 8] = two;
        end else if (retire[b][0]) begin
          retired_next[8*(4*p+b) +: 8] = one;
        end else begin
          retired_next[8*(4*p+b) +: 8] = count;
        end
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      retired_count <= 128'd0;
    end else begin
      retired_count <= retired_next;
    end
  end

endmodule
