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

  logic [3:0]   queue_count;
  logic [2:0]   queue_head;
  logic [2:0]   queue_tail;
  logic [QUEUE_DEPTH-1:0] head_select [3];
  logic [1:0]   queue_sub_bank [QUEUE_DEPTH];
  logic [9:0]   queue_row [QUEUE_DEPTH];
  logic [255:0] queue_data [QUEUE_DEPTH];
  logic [9:0]   head_row [3];
  logic [255:0] head_data [3];
  logic [2:0]   retire;
  logic [1:0]   retire_count;
  logic [3:0]   kept_count;
  logic         push;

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
  assign busy = bank_wr_valid | bank_rd_valid | write_valid | read_valid | (queue_count != 4'd0)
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

  // Read the three oldest writes of the ring through registered one-hot selects
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      head_row[j] = '0;
      head_data[j] = '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        head_row[j] = head_row[j] | (queue_row[i] & {10{head_select[j][i]}});
        head_data[j] = head_data[j] | (queue_data[i] & {256{head_select[j][i]}});
      end
    end
  end

  // Retire queue heads in order on sub-banks the read leaves free
  always_comb begin
    retire[0] = (queue_count > 4'd0)
              && !(read_valid && (queue_sub_bank[0] == read_row[1:0]));
    retire[1] = retire[0] && (queue_count > 4'd1)
              && (queue_sub_bank[1] != queue_sub_bank[0])
              && !(read_valid && (queue_sub_bank[1] == read_row[1:0]));
    retire[2] = retire[1] && (queue_count > 4'd2)
              && (queue_sub_bank[2] != queue_sub_bank[0])
              && (queue_sub_bank[2] != queue_sub_bank[1])
              && !(read_valid && (queue_sub_bank[2] == read_row[1:0]));
    retire_count = {1'b0, retire[0]} + {1'b0, retire[1]} + {1'b0, retire[2]};
    kept_count = queue_count - {2'b00, retire_count};
    push = write_valid && (kept_count < 4'(QUEUE_DEPTH));
  end

  // Keep the write queue as a ring
  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      queue_count <= 4'd0;
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      for (int j = 0; j < 3; j++) begin
        head_select[j] <= 8'(1 << j);
      end
    end else begin
      queue_count <= kept_count + {3'b000, push};
      queue_head <= queue_head + 3'(retire_count);
      queue_tail <= queue_tail + 3'(push);
      for (int j = 0; j < 3; j++) begin
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
          head_select[j][i] <= (3'(queue_head + 3'(retire_count) + 3'(j)) == 3'(i));
        end
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    if (push) begin
      queue_row[queue_tail] <= write_row;
      queue_data[queue_tail] <= write_data;
    end
  end

  // Shift a copy of the sub-bank numbers in queue order, so that the retire check reads registers
  always_ff @(posedge gated_clock) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if ((i + int'(retire_count)) < QUEUE_DEPTH) begin
        if (4'(i) < kept_count) begin
          queue_sub_bank[i] <= queue_sub_bank[i + int'(retire_count)];
        end else if (push && (4'(i) == kept_count)) begin
          queue_sub_bank[i] <= write_row[1:0];
        end
      end else if (push && (4'(i) == kept_count)) begin
        queue_sub_bank[i] <= write_row[1:0];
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
        sram_enable[k] <= (read_valid && (read_row[1:0] == 2'(k)))
                        || (retire[0] && (head_row[0][1:0] == 2'(k)))
                        || (retire[1] && (head_row[1][1:0] == 2'(k)))
                        || (retire[2] && (head_row[2][1:0] == 2'(k)));
        sram_write[k] <= !(read_valid && (read_row[1:0] == 2'(k)));
      end
      sram_read_valid <= read_valid;
    end
  end

  always_ff @(posedge gated_clock) begin
    for (int k = 0; k < 4; k++) begin
      if (read_valid && (read_row[1:0] == 2'(k))) begin
        sram_address[k] <= read_row[9:2];
      end else if (retire[0] && (head_row[0][1:0] == 2'(k))) begin
        sram_address[k] <= head_row[0][9:2];
        sram_write_data[k] <= head_data[0];
      end else if (retire[1] && (head_row[1][1:0] == 2'(k))) begin
        sram_address[k] <= head_row[1][9:2];
        sram_write_data[k] <= head_data[1];
      end else if (retire[2] && (head_row[2][1:0] == 2'(k))) begin
        sram_address[k] <= head_row[2][9:2];
        sram_write_data[k] <= head_data[2];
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
