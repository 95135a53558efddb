// Link registers

module link_csr
  import suva_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // Register bus from the spine
  input  logic        csr_valid,
  input  logic        csr_write,
  input  logic [7:0]  csr_address,
  input  logic [31:0] csr_wdata,
  input  logic [3:0]  csr_strobe,
  output logic        csr_done,
  output logic        csr_error,
  output logic [31:0] csr_rdata,
  output logic [2:0]  csr_event,

  // Link status
  input  logic [7:0]  lane_locked,
  input  logic        link_aligned,
  input  logic        tracker_synchronized,
  input  logic        request_outstanding,
  input  logic        sweep_done,
  input  logic [15:0] expected_sequence,
  output logic        resynchronize,

  // Counter increments in register order, FRAMES_ACCEPTED first and ALIGN_ERRORS last
  input  logic [10:0][2:0] counter_increments,

  // Retry table read port
  output logic        table_read_request,
  output logic [7:0]  table_index,
  input  logic        table_read_done,
  input  logic [63:0] table_read_data
);

  localparam int COUNTERS = 11;
  localparam int EVENT_SEQUENCE_GAP = 8;
  localparam int EVENT_LOCK_LOSS = 9;
  localparam int EVENT_OVERFLOW = 6;

  localparam logic [7:0] ADDRESS_STATUS = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_FIRST_COUNTER = 8'h04;
  localparam logic [7:0] ADDRESS_TABLE_INDEX = 8'h20;
  localparam logic [7:0] ADDRESS_TABLE_LOW = 8'h21;
  localparam logic [7:0] ADDRESS_TABLE_HIGH = 8'h22;

  logic                gate_enable;
  logic                gated_clk;
  logic                access_pending;
  logic                access_decode;
  logic                access_write;
  logic [7:0]          access_address;
  logic [7:0]          access_wdata;
  logic                access_strobe;
  logic [7:0]          counter_offset;
  logic                select_counter;
  logic                select_table;
  logic                mapped;
  logic [31:0]         register_rdata;
  logic                table_high;
  logic [COUNTERS-1:0][2:0] increment_register;
  logic [COUNTERS-1:0][31:0] counter;

  // Enable the register clock one cycle ahead of an access or a count, and always in reset
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= csr_valid || access_pending || access_decode || table_read_request || (|counter_increments);
    end
  end

  suva_clock_gate u_gate (
    .clock       (core_clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clock (gated_clk)
  );

  // Track the access through capture and decode
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      access_pending <= 1'b0;
      access_decode <= 1'b0;
    end else begin
      access_pending <= csr_valid;
      access_decode <= access_pending;
    end
  end

  // Capture the request, which the spine holds until the response, and only byte 0 of its data
  always_ff @(posedge gated_clk) begin
    if (access_pending) begin
      access_write <= csr_write;
      access_address <= csr_address;
      access_wdata <= csr_wdata[7:0];
      access_strobe <= csr_strobe[0];
    end
  end

  // Decode the captured access
  assign counter_offset = access_address - ADDRESS_FIRST_COUNTER;
  assign select_counter = access_address >= ADDRESS_FIRST_COUNTER && counter_offset < 8'(COUNTERS);
  assign select_table = access_address == ADDRESS_TABLE_LOW || access_address == ADDRESS_TABLE_HIGH;
  assign mapped = select_counter || select_table || access_address == ADDRESS_STATUS
               || access_address == ADDRESS_CONTROL || access_address == ADDRESS_TABLE_INDEX;

  always_comb begin
    register_rdata = 32'h0;
    if (select_counter) begin
      register_rdata = counter[counter_offset[3:0]];
    end
    if (access_address == ADDRESS_STATUS) begin
      register_rdata = {expected_sequence, 4'h0, sweep_done, request_outstanding, tracker_synchronized,
                        link_aligned, lane_locked};
    end
    if (access_address == ADDRESS_TABLE_INDEX) begin
      register_rdata = {24'h0, table_index};
    end
  end

  // Write the table index
  always_ff @(posedge gated_clk) begin
    if (!core_rst_n) begin
      table_index <= '0;
    end else if (access_decode && access_write && access_address == ADDRESS_TABLE_INDEX && access_strobe) begin
      table_index <= access_wdata;
    end
  end

  // Read the retry table in a free cycle of the tracker
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      table_read_request <= 1'b0;
    end else if (access_decode && !access_write && select_table) begin
      table_read_request <= 1'b1;
    end else if (table_read_done) begin
      table_read_request <= 1'b0;
    end
  end

  assign table_high = access_address == ADDRESS_TABLE_HIGH;

  // Respond to the spine
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      csr_done <= 1'b0;
      resynchronize <= 1'b0;
    end else begin
      csr_done <= (access_decode && !(select_table && !access_write)) || (table_read_request && table_read_done);
      resynchronize <= access_decode && access_write && access_address == ADDRESS_CONTROL && access_strobe && access_wdata[0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (access_decode) begin
      csr_error <= !mapped;
      csr_rdata <= access_write ? 32'h0 : register_rdata;
    end else if (table_read_request && table_read_done) begin
      csr_rdata <= table_high ? table_read_data[63:32] : table_read_data[31:0];
    end
  end

  // Count the link events
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      increment_register <= '0;
    end else begin
      increment_register <= counter_increments;
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge gated_clk) begin
      if (!core_rst_n) begin
        counter[i] <= '0;
      end else begin
        counter[i] <= counter[i] + 32'(increment_register[i]);
      end
    end
  end

  // Raise the interrupt events
  assign csr_event = {|increment_register[EVENT_OVERFLOW], |increment_register[EVENT_LOCK_LOSS],
                      |increment_register[EVENT_SEQUENCE_GAP]};

endmodule
