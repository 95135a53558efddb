// Spine reset synchronizers and pipeline

module spine_reset
  import suva_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             apb_pclk,
  input  logic             apb_presetn,
  input  logic             scan_mode,
  output logic             spine_rst_n,
  output logic [LINKS-1:0] link_rst_n,
  output logic             apb_rst_n,
  output logic             core_in_reset,
  output logic             core_reset_status
);

  // The partition registers its reset once more at its boundary
  localparam int LINK_STAGES = RESET_PIPELINE_DEPTH - 1;
  localparam int HOLDOFF_BITS = $clog2(CORE_ACCESS_HOLDOFF_CYCLES + 1);

  logic                   core_release_n;
  logic [RESET_PIPELINE_DEPTH-1:0] spine_stage;
  logic [LINK_STAGES-1:0] link_stage [LINKS];
  logic [HOLDOFF_BITS-1:0] holdoff_count;

  // Synchronize both releases
  suva_reset_sync u_core_sync (
    .clock       (core_clk),
    .reset_n     (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (core_release_n)
  );

  suva_reset_sync u_apb_sync (
    .clock       (apb_pclk),
    .reset_n     (apb_presetn),
    .scan_mode   (scan_mode),
    .reset_n_out (apb_rst_n)
  );

  // Pipeline the release to the spine and to each partition with equal depth
  always_ff @(posedge core_clk) begin
    spine_stage <= {spine_stage[RESET_PIPELINE_DEPTH-2:0], core_release_n};
  end

  for (genvar link = 0; link < LINKS; link++) begin : g_link
    if (LINK_STAGES > 1) begin : g_deep
      always_ff @(posedge core_clk) begin
        link_stage[link] <= {link_stage[link][LINK_STAGES-2:0], core_release_n};
      end
    end else begin : g_single
      always_ff @(posedge core_clk) begin
        link_stage[link] <= core_release_n;
      end
    end
    assign link_rst_n[link] = link_stage[link][LINK_STAGES-1] && core_release_n;
  end

  // Assert the region resets at once from the synchronizer so that outputs fall on the first edge
  assign spine_rst_n = spine_stage[RESET_PIPELINE_DEPTH-1] && core_release_n;

  // Hold off core-register accesses until the regions have settled after release
  always_ff @(posedge core_clk) begin
    if (!(core_release_n && spine_rst_n)) begin
      holdoff_count <= '0;
      core_in_reset <= 1'b1;
    end else if (core_in_reset) begin
      holdoff_count <= holdoff_count + 1'b1;
      core_in_reset <= (holdoff_count != HOLDOFF_BITS'(CORE_ACCESS_HOLDOFF_CYCLES - 1));
    end
  end

  // Report the core reset to the APB domain
  suva_sync #(
    .WIDTH (1)
  ) u_status_sync (
    .clock    (apb_pclk),
    .data_in  (core_in_reset),
    .data_out (core_reset_status)
  );

endmodule
