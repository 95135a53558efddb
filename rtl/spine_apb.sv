// APB slave

module spine_apb
  import suva_pkg::*;
(
  input  logic        apb_pclk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  // Core domain status
  input  logic        core_reset_status,
  input  logic        core_irq,

  // Register handshake toward the core domain
  output logic        request,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_strobe,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    WAIT
  } state_t;

  state_t      state;
  logic        acknowledge_sync;
  logic        irq_sync;
  logic        ready;
  logic        answered;
  logic        start;
  logic        select_id;
  logic        select_status;
  logic        select_core;
  logic [31:0] local_rdata;

  // Synchronize the acknowledge and the interrupt level
  suva_sync #(
    .WIDTH (2)
  ) u_core_sync (
    .clock    (apb_pclk),
    .data_in  ({acknowledge, core_irq}),
    .data_out ({acknowledge_sync, irq_sync})
  );

  // Start a transfer on its first cycle with PSEL, also when the setup phase fell in reset
  assign start = apb_psel && !answered;

  // Hold PREADY low in an access phase that has not been started
  assign apb_pready = ready && !(apb_psel && apb_penable && !answered);

  // Decode the address
  assign select_id = (apb_paddr[15:2] == 14'h0000);
  assign select_status = (apb_paddr[15:2] == 14'h0001);
  assign select_core = (apb_paddr[15:8] == 8'h01 && apb_paddr[7:2] <= 6'h05)
                    || (apb_paddr[15:10] == 6'b000100)
                    || (apb_paddr[15:12] == 4'h2);

  always_comb begin
    local_rdata = 32'h0;
    if (select_id) begin
      local_rdata = ID_VALUE;
    end
    if (select_status) begin
      local_rdata = {31'h0, core_reset_status};
    end
  end

  // Run the transfer and the handshake
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      ready <= 1'b1;
      answered <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      if (start) begin
        answered <= 1'b1;
      end else if (apb_psel && apb_penable && apb_pready) begin
        answered <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (start) begin
            if (select_core && !core_reset_status) begin
              ready <= 1'b0;
              apb_pslverr <= 1'b0;
              if (acknowledge_sync) begin
                state <= HOLD;
              end else begin
                request <= 1'b1;
                state <= WAIT;
              end
            end else begin
              apb_pslverr <= !(select_id || select_status);
            end
          end
        end
        HOLD: begin
          if (core_reset_status) begin
            ready <= 1'b1;
            apb_pslverr <= 1'b1;
            state <= IDLE;
          end else if (!acknowledge_sync) begin
            request <= 1'b1;
            state <= WAIT;
          end
        end
        default: begin
          if (core_reset_status || acknowledge_sync) begin
            request <= 1'b0;
            ready <= 1'b1;
            apb_pslverr <= core_reset_status || response_error;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Hold the request fields for the core domain
  always_ff @(posedge apb_pclk) begin
    if (start) begin
      request_write <= apb_pwrite;
      request_address <= apb_paddr[13:2];
      request_wdata <= apb_pwdata;
      request_strobe <= apb_pstrb;
    end
  end

  // Load the read data, which has no reset so that a core reset cannot clear an acknowledged read
  always_ff @(posedge apb_pclk) begin
    if (start) begin
      apb_prdata <= local_rdata;
    end else if (state == HOLD && core_reset_status) begin
      apb_prdata <= 32'h0;
    end else if (state == WAIT && acknowledge_sync) begin
      apb_prdata <= response_rdata;
    end else if (state == WAIT && core_reset_status) begin
      apb_prdata <= 32'h0;
    end
  end

  // Drive the interrupt from a register
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_sync;
    end
  end

endmodule
