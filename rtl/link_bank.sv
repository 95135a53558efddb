// Capture buffer bank

module link_bank (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         bank_wr_valid,
  input  logic [9:0]   bank_wr_row,
  input  logic [255:0] bank_wr_data,
  input  logic         bank_rd_valid,
  input  logic [9:0]   bank_rd_row,
  output logic [255:0] bank_rd_data
);

  localparam int QUEUE_DEPTH = 8;

  logic         gated_clock;
  logic         clock_enable;
  logic         busy;

  logic         write_valid;
  logic [9:0]   write_row;
  logic [255:0] write_data;
  logic         read_valid;
  logic [9:0]   read_row;

  logic [QUEUE_DEPTH-1:0] pending;
  logic [QUEUE_DEPTH-1:0] ready;
  logic [QUEUE_DEPTH-1:0] blocks [QUEUE_DEPTH];
  logic [1:0]   queue_arrival [QUEUE_DEPTH];
  logic [9:0]   queue_row [QUEUE_DEPTH];
  logic [255:0] queue_data [QUEUE_DEPTH];
  logic [1:0]   arrival;
  logic [QUEUE_DEPTH-1:0] free_first;
  logic [QUEUE_DEPTH-1:0] ready_first;
  logic [QUEUE_DEPTH-1:0] push_slot;
  logic [QUEUE_DEPTH-1:0] retire;
  logic [QUEUE_DEPTH-1:0] pending_next;
  logic [QUEUE_DEPTH-1:0] blocks_next [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] select [4];
  logic [3:0]   retire_sub_bank;
  logic [9:0]   select_row [4];
  logic [255:0] select_data [4];

  logic [3:0]   sram_enable;
  logic [3:0]   sram_write;
  logic [7:0]   sram_address [4];
  logic [255:0] sram_write_data [4];
  logic [255:0] sram_read_data [4];
  logic         sram_read_valid;
  logic [1:0]   sram_read_bank;
  logic         data_valid;
  logic [1:0]   data_bank;

  // Boundary registers
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      write_valid <= bank_wr_valid;
      read_valid <= bank_rd_valid;
    end
  end

  // Load the command fields every cycle, so that the valid bits fan out to nothing at the port
  always_ff @(posedge clock) begin
    write_row <= bank_wr_row;
    write_data <= bank_wr_data;
    read_row <= bank_rd_row;
  end

  // Gate the bank while no command is in flight
  assign busy = bank_wr_valid | bank_rd_valid | write_valid | read_valid | (pending != '0)
              | sram_read_valid | data_valid | (sram_enable != 4'd0);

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

  // Count cycles to tell the partitions apart
  // The crossbar brings each partition's words in every fourth cycle, so a write's arrival cycle modulo
  // 4 names its partition. The clock runs in every cycle while a write waits, which is all the count
  // has to cover.
  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      arrival <= 2'd0;
    end else begin
      arrival <= arrival + 2'd1;
    end
  end

  // Retire each sub-bank's oldest write unless the read takes that sub-bank
  // A write is ready when no older write waits for its sub-bank or comes from its partition, so a
  // sub-bank is written in arrival order and each partition's words land in the order it sent them.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        select[k][i] = ready[i] && (queue_row[i][1:0] == 2'(k));
      end
      retire_sub_bank[k] = (select[k] != '0) && !(read_valid && (read_row[1:0] == 2'(k)));
      select_row[k] = '0;
      select_data[k] = '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        select_row[k] = select_row[k] | (queue_row[i] & {10{select[k][i]}});
        select_data[k] = select_data[k] | (queue_data[i] & {256{select[k][i]}});
      end
    end
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      retire[i] = ready[i] && !(read_valid && (queue_row[i][1:0] == read_row[1:0]));
    end
  end

  // Take each write into the first free entry, or into the first ready one when all are taken
  // The scheduler holds its reads while a queue holds 5 or more words, and a read reaches the bank
  // three cycles after the hold is decided, so a full queue never meets a read and its ready writes
  // all retire in that cycle.
  always_comb begin
    free_first = '0;
    ready_first = '0;
    for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
      if (!pending[i]) begin
        free_first = '0;
        free_first[i] = 1'b1;
      end
      if (ready[i]) begin
        ready_first = '0;
        ready_first[i] = 1'b1;
      end
    end
    push_slot = (pending != '1) ? free_first : ready_first;
  end

  // Find the entries and their order after this cycle
  // A new write waits behind every entry of its sub-bank or partition that stays.
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      pending_next[i] = (pending[i] && !retire[i]) || (write_valid && push_slot[i]);
    end
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (write_valid && push_slot[j]) begin
          blocks_next[j][i] = 1'b0;
        end else if (write_valid && push_slot[i]) begin
          blocks_next[j][i] = (queue_row[j][1:0] == write_row[1:0]) || (queue_arrival[j] == arrival);
        end else begin
          blocks_next[j][i] = blocks[j][i];
        end
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      pending <= '0;
      ready <= '0;
    end else begin
      pending <= pending_next;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        logic blocked;
        blocked = 1'b0;
        for (int j = 0; j < QUEUE_DEPTH; j++) begin
          blocked = blocked | (blocks_next[j][i] && pending_next[j]);
        end
        ready[i] <= pending_next[i] && !blocked;
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      blocks[j] <= blocks_next[j];
    end
  end

  always_ff @(posedge gated_clock) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (write_valid && push_slot[i]) begin
        queue_arrival[i] <= arrival;
        queue_row[i] <= write_row;
        queue_data[i] <= write_data;
      end
    end
  end

  // Load SRAM inputs, read first
  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      sram_enable <= 4'd0;
      sram_write <= 4'd0;
      sram_read_valid <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        sram_enable[k] <= (read_valid && (read_row[1:0] == 2'(k))) || retire_sub_bank[k];
        sram_write[k] <= !(read_valid && (read_row[1:0] == 2'(k)));
      end
      sram_read_valid <= read_valid;
    end
  end

  always_ff @(posedge gated_clock) begin
    for (int k = 0; k < 4; k++) begin
      if (read_valid && (read_row[1:0] == 2'(k))) begin
        sram_address[k] <= read_row[9:2];
      end else if (retire_sub_bank[k]) begin
        sram_address[k] <= select_row[k][9:2];
        sram_write_data[k] <= select_data[k];
      end
    end
    if (read_valid) begin
      sram_read_bank <= read_row[1:0];
    end
  end

  // Sub-banks of two SRAMs side by side
  for (genvar k = 0; k < 4; k++) begin : g_sub_bank
    for (genvar h = 0; h < 2; h++) begin : g_half
      suva_sram_256x128 u_sram (
        .clock        (gated_clock),
        .enable       (sram_enable[k]),
        .write_enable (sram_write[k]),
        .address      (sram_address[k]),
        .write_data   (sram_write_data[k][128*h +: 128]),
        .read_data    (sram_read_data[k][128*h +: 128])
      );
    end
  end

  // Register read data at the boundary
  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= sram_read_valid;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (sram_read_valid) begin
      data_bank <= sram_read_bank;
    end
    if (data_valid) begin
      bank_rd_data <= sram_read_data[data_bank];
    end
  end

endmodule
