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
  localparam int BACKLOG_LIMIT = 5;

  logic       gated_clock;
  logic       clock_enable;
  logic       busy;

  logic [3:0] write_valid;
  logic [1:0] write_sub_bank [4];
  logic [1:0] write_partition [4];
  logic [3:0] read_valid;
  logic [1:0] read_sub_bank [4];

  logic [QUEUE_DEPTH-1:0] pending [4];
  logic [QUEUE_DEPTH-1:0] ready [4];
  logic [QUEUE_DEPTH-1:0] blocks [4][QUEUE_DEPTH];
  logic [1:0] queue_sub_bank [4][QUEUE_DEPTH];
  logic [1:0] queue_partition [4][QUEUE_DEPTH];
  logic [3:0] queue_count [4];
  logic [QUEUE_DEPTH-1:0] free_first [4];
  logic [QUEUE_DEPTH-1:0] ready_first [4];
  logic [QUEUE_DEPTH-1:0] push_slot [4];
  logic [QUEUE_DEPTH-1:0] retire [4];
  logic [2:0] retire_count [4];
  logic [QUEUE_DEPTH-1:0] pending_next [4];
  logic [QUEUE_DEPTH-1:0] blocks_next [4][QUEUE_DEPTH];
  logic [3:0] retire_partition [4];
  logic [127:0] retired_next;
  logic [3:0] queue_busy;
  logic [3:0] queue_backlog;

  // Gate the scheduler while no command is in flight
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      queue_busy[b] = (pending[b] != '0);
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
  // A sub-bank has at most one ready write, so the retired writes are counted by sub-bank.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        retire[b][i] = ready[b][i] && !(read_valid[b] && (queue_sub_bank[b][i] == read_sub_bank[b]));
      end
      retire_count[b] = 3'd0;
      for (int k = 0; k < 4; k++) begin
        logic sub_bank_ready;
        sub_bank_ready = 1'b0;
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
          sub_bank_ready = sub_bank_ready | (ready[b][i] && (queue_sub_bank[b][i] == 2'(k)));
        end
        retire_count[b] = retire_count[b] + 3'(sub_bank_ready && !(read_valid[b] && (read_sub_bank[b] == 2'(k))));
      end
    end
  end

  // Place each write as each bank does
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      free_first[b] = '0;
      ready_first[b] = '0;
      for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
        if (!pending[b][i]) begin
          free_first[b] = '0;
          free_first[b][i] = 1'b1;
        end
        if (ready[b][i]) begin
          ready_first[b] = '0;
          ready_first[b][i] = 1'b1;
        end
      end
      push_slot[b] = (pending[b] != '1) ? free_first[b] : ready_first[b];
    end
  end

  // Find the entries and their order after this cycle
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        pending_next[b][i] = (pending[b][i] && !retire[b][i]) || (write_valid[b] && push_slot[b][i]);
      end
      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
          if (write_valid[b] && push_slot[b][j]) begin
            blocks_next[b][j][i] = 1'b0;
          end else if (write_valid[b] && push_slot[b][i]) begin
            blocks_next[b][j][i] = (queue_sub_bank[b][j] == write_sub_bank[b])
                                || (queue_partition[b][j] == write_partition[b]);
          end else begin
            blocks_next[b][j][i] = blocks[b][j][i];
          end
        end
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      for (int b = 0; b < 4; b++) begin
        pending[b] <= '0;
        ready[b] <= '0;
        queue_count[b] <= 4'd0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        pending[b] <= pending_next[b];
        queue_count[b] <= queue_count[b] - 4'(retire_count[b]) + 4'(write_valid[b]);
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
          logic blocked;
          blocked = 1'b0;
          for (int j = 0; j < QUEUE_DEPTH; j++) begin
            blocked = blocked | (blocks_next[b][j][i] && pending_next[b][j]);
          end
          ready[b][i] <= pending_next[b][i] && !blocked;
        end
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    for (int b = 0; b < 4; b++) begin
      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        blocks[b][j] <= blocks_next[b][j];
      end
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (write_valid[b] && push_slot[b][i]) begin
          queue_sub_bank[b][i] <= write_sub_bank[b];
          queue_partition[b][i] <= write_partition[b];
        end
      end
    end
  end

  // Count retired words by partition and bank
  // A partition retires at most one word a bank in a cycle, since its older word blocks the next.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 4; p++) begin
        retire_partition[b][p] = 1'b0;
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
          retire_partition[b][p] = retire_partition[b][p] | (retire[b][i] && (queue_partition[b][i] == 2'(p)));
        end
      end
    end
    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < 4; b++) begin
        if (retire_partition[b][p]) begin
          retired_next[8*(4*p+b) +: 8] = retired_count[8*(4*p+b) +: 8] + 8'd1;
        end else begin
          retired_next[8*(4*p+b) +: 8] = retired_count[8*(4*p+b) +: 8];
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
