// Spine core-domain registers

module spine_csr
  import suva_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        scan_en,
  input  logic                        core_in_reset,

  // Register handshake from the APB domain
  input  logic                        request,
  input  logic                        request_write,
  input  logic [11:0]                 request_address,
  input  logic [31:0]                 request_wdata,
  input  logic [3:0]                  request_strobe,
  output logic                        acknowledge,
  output logic                        response_error,
  output logic [31:0]                 response_rdata,

  // Queue registers
  output logic                        cfg_valid,
  output logic                        cfg_write,
  output logic [5:0]                  cfg_queue,
  output logic [1:0]                  cfg_register,
  output logic [31:0]                 cfg_wdata,
  output logic [3:0]                  cfg_strobe,
  input  logic                        cfg_done,
  input  logic                        cfg_error,
  input  logic [31:0]                 cfg_rdata,
  output logic                        flush_valid,
  output logic [5:0]                  flush_queue,

  // Link registers
  output logic [LINKS-1:0]            csr_valid,
  output logic [LINKS-1:0]            csr_write,
  output logic [LINKS-1:0][7:0]       csr_address,
  output logic [LINKS-1:0][31:0]      csr_wdata,
  output logic [LINKS-1:0][3:0]       csr_strobe,
  input  logic [LINKS-1:0]            csr_done,
  input  logic [LINKS-1:0]            csr_error,
  input  logic [LINKS-1:0][31:0]      csr_rdata,
  input  logic [LINKS-1:0][2:0]       csr_event,
  output logic [LINKS-1:0][15:0]      csr_retry_timeout,
  output logic [LINKS-1:0][3:0]       csr_retry_limit,
  output logic [LINKS-1:0][15:0]      csr_flush_time,

  output logic                        core_irq
);

  typedef enum logic [2:0] {
    WAIT_LOW,
    IDLE,
    CAPTURE,
    ISSUE,
    BUSY,
    ACKED
  } state_t;

  localparam int IRQ_BITS = 3 * LINKS;
  localparam int PAIRS = LINKS / 2;

  state_t              state;
  state_t              state_next;
  logic                request_sync;
  logic                abandoned;
  logic                respond;
  logic                gate_enable;
  logic                gated_clk;

  logic                access_write;
  logic [11:0]         access_address;
  logic [31:0]         access_wdata;
  logic [3:0]          access_strobe;
  logic [31:0]         write_mask;
  logic                select_link;
  logic                select_queue;
  logic [1:0]          link_number;
  logic [2:0]          register_index;
  logic                target_done;
  logic [31:0]         local_rdata;

  logic [15:0]         flush_time;
  logic [15:0]         retry_timeout;
  logic [3:0]          retry_limit;
  logic [IRQ_BITS-1:0] irq_status;
  logic [IRQ_BITS-1:0] irq_enable;
  logic [IRQ_BITS-1:0] event_register;
  logic [IRQ_BITS-1:0] event_bits;
  logic [31:0]         written_value;
  logic                local_write;

  logic [LINKS-1:0]    link_issue;
  logic                link_done;
  logic                link_error;
  logic [31:0]         link_rdata;
  logic [PAIRS-1:0]    pair_write;
  logic [PAIRS-1:0][7:0] pair_address;
  logic [PAIRS-1:0][31:0] pair_wdata;
  logic [PAIRS-1:0][3:0] pair_strobe;
  logic [PAIRS-1:0][15:0] pair_flush_time;
  logic [PAIRS-1:0][15:0] pair_retry_timeout;
  logic [PAIRS-1:0][3:0] pair_retry_limit;
  logic [PAIRS-1:0]    pair_done;
  logic [PAIRS-1:0]    pair_error;
  logic [PAIRS-1:0][31:0] pair_rdata;

  // Synchronize the request
  suva_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clock    (core_clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // Decode the captured access
  assign select_link = access_address[11];
  assign select_queue = access_address[10];
  assign link_number = access_address[9:8];
  assign register_index = access_address[2:0];
  assign target_done = select_link ? link_done : cfg_done;
  assign respond = (state == ISSUE && !select_link && !select_queue) || (state == BUSY && target_done);
  assign local_write = state == ISSUE && !select_link && !select_queue && access_write;

  for (genvar i = 0; i < 4; i++) begin : g_mask
    assign write_mask[8*i+7:8*i] = {8{access_strobe[i]}};
  end

  assign written_value = access_wdata & write_mask;

  // Step the core half of the handshake
  always_comb begin
    state_next = state;
    case (state)
      WAIT_LOW: begin
        if (!request_sync) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (request_sync) begin
          state_next = CAPTURE;
        end
      end
      CAPTURE: begin
        state_next = ISSUE;
      end
      ACKED: begin
        if (!request_sync) begin
          state_next = IDLE;
        end
      end
      default: begin
        if (respond) begin
          state_next = (abandoned || !request_sync) ? IDLE : ACKED;
        end else if (state == ISSUE) begin
          state_next = BUSY;
        end
      end
    endcase
  end

  // Refuse requests until the hold-off after a core reset ends, since the APB side may not have seen the reset yet
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || core_in_reset) begin
      state <= WAIT_LOW;
      acknowledge <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      state <= state_next;
      acknowledge <= (state_next == ACKED);
      abandoned <= (state != IDLE) && (state_next != IDLE) && (abandoned || !request_sync);
    end
  end

  // Enable the register clock one cycle ahead of each access step, and always in reset
  // It also runs in the cycle after a spine write, so that the staged settings take the new value.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= (state_next == CAPTURE) || (state_next == ISSUE) || (state_next == BUSY) || local_write;
    end
  end

  suva_clock_gate u_gate (
    .clock       (core_clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clock (gated_clk)
  );

  // Capture the access from the APB domain
  always_ff @(posedge gated_clk) begin
    if (state == CAPTURE) begin
      access_write <= request_write;
      access_address <= request_address;
      access_wdata <= request_wdata;
      access_strobe <= request_strobe;
    end
  end

  // Issue the access to the queues or a link
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_valid <= 1'b0;
      link_issue <= '0;
    end else begin
      cfg_valid <= (state == ISSUE) && select_queue && !select_link;
      for (int link = 0; link < LINKS; link++) begin
        link_issue[link] <= (state == ISSUE) && select_link && (link_number == 2'(link));
      end
    end
  end

  assign cfg_write = access_write;
  assign cfg_queue = access_address[7:2];
  assign cfg_register = access_address[1:0];
  assign cfg_wdata = access_wdata;
  assign cfg_strobe = access_strobe;

  // Stage the link bus on its way to and from the partitions
  // The bus runs about 200 um between these registers and the lower partitions, so each way has
  // one register stage. Each pair of partitions that face each other across the spine has its own
  // copy, which the placer can put beside that pair's pins.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      csr_valid <= '0;
    end else begin
      csr_valid <= link_issue;
    end
  end

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    // Copy the request fields in every access cycle, from the edge that ends ISSUE on
    always_ff @(posedge gated_clk) begin
      pair_write[pair] <= access_write;
      pair_address[pair] <= access_address[7:0];
      pair_wdata[pair] <= access_wdata;
      pair_strobe[pair] <= access_strobe;
    end

    // Copy the settings, also in the cycle after a spine write
    always_ff @(posedge gated_clk) begin
      if (!core_rst_n) begin
        pair_flush_time[pair] <= FLUSH_TIME_RESET;
        pair_retry_timeout[pair] <= RETRY_TIMEOUT_RESET;
        pair_retry_limit[pair] <= RETRY_LIMIT_RESET;
      end else begin
        pair_flush_time[pair] <= flush_time;
        pair_retry_timeout[pair] <= retry_timeout;
        pair_retry_limit[pair] <= retry_limit;
      end
    end

    // Take the response of either link, since only the addressed one answers
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        pair_done[pair] <= 1'b0;
      end else begin
        pair_done[pair] <= csr_done[2*pair] | csr_done[2*pair+1];
      end
    end

    always_ff @(posedge gated_clk) begin
      pair_error[pair] <= (csr_done[2*pair] & csr_error[2*pair]) | (csr_done[2*pair+1] & csr_error[2*pair+1]);
      pair_rdata[pair] <= (csr_rdata[2*pair] & {32{csr_done[2*pair]}}) | (csr_rdata[2*pair+1] & {32{csr_done[2*pair+1]}});
    end
  end

  for (genvar link = 0; link < LINKS; link++) begin : g_link
    assign csr_write[link] = pair_write[link/2];
    assign csr_address[link] = pair_address[link/2];
    assign csr_wdata[link] = pair_wdata[link/2];
    assign csr_strobe[link] = pair_strobe[link/2];
    assign csr_flush_time[link] = pair_flush_time[link/2];
    assign csr_retry_timeout[link] = pair_retry_timeout[link/2];
    assign csr_retry_limit[link] = pair_retry_limit[link/2];
  end

  // Merge the pairs' responses
  assign link_done = |pair_done;
  assign link_error = |pair_error;
  assign link_rdata = pair_rdata[0] | pair_rdata[1];

  // Read the spine registers
  always_comb begin
    case (register_index)
      3'd0: local_rdata = {16'h0, flush_time};
      3'd2: local_rdata = {16'h0, retry_timeout};
      3'd3: local_rdata = {28'h0, retry_limit};
      3'd4: local_rdata = {{(32 - IRQ_BITS){1'b0}}, irq_status};
      3'd5: local_rdata = {{(32 - IRQ_BITS){1'b0}}, irq_enable};
      default: local_rdata = 32'h0;
    endcase
  end

  // Write the spine settings
  always_ff @(posedge gated_clk) begin
    if (!core_rst_n) begin
      flush_time <= FLUSH_TIME_RESET;
      retry_timeout <= RETRY_TIMEOUT_RESET;
      retry_limit <= RETRY_LIMIT_RESET;
      irq_enable <= '0;
    end else if (local_write) begin
      case (register_index)
        3'd0: flush_time <= (flush_time & ~write_mask[15:0]) | written_value[15:0];
        3'd2: retry_timeout <= (retry_timeout & ~write_mask[15:0]) | written_value[15:0];
        3'd3: retry_limit <= (retry_limit & ~write_mask[3:0]) | written_value[3:0];
        3'd5: irq_enable <= (irq_enable & ~write_mask[IRQ_BITS-1:0]) | written_value[IRQ_BITS-1:0];
        default: ;
      endcase
    end
  end

  // Request a flush
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      flush_valid <= 1'b0;
    end else begin
      flush_valid <= local_write && register_index == 3'd1 && written_value[31];
    end
  end

  assign flush_queue = written_value[5:0];

  // Load the response
  always_ff @(posedge gated_clk) begin
    if (state == ISSUE && !select_link && !select_queue) begin
      response_rdata <= local_rdata;
      response_error <= 1'b0;
    end else if (state == BUSY && target_done) begin
      response_rdata <= select_link ? link_rdata : cfg_rdata;
      response_error <= select_link ? link_error : cfg_error;
    end
  end

  // Gather the link events, sequence gap in bits 3:0, lock lost in 7:4, overflow drop in 11:8
  for (genvar link = 0; link < LINKS; link++) begin : g_event
    assign event_bits[link] = csr_event[link][0];
    assign event_bits[LINKS + link] = csr_event[link][1];
    assign event_bits[2 * LINKS + link] = csr_event[link][2];
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      event_register <= '0;
    end else begin
      event_register <= event_bits;
    end
  end

  // Set status on events, clear on a write of ones, and let a new event win
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      irq_status <= '0;
      core_irq <= 1'b0;
    end else begin
      if (local_write && register_index == 3'd4) begin
        irq_status <= (irq_status & ~written_value[IRQ_BITS-1:0]) | event_register;
      end else begin
        irq_status <= irq_status | event_register;
      end
      core_irq <= |(irq_status & irq_enable);
    end
  end

endmodule
