// SUVA-TDF top level

module suva_tdf
  import suva_pkg::*;
(
  input  logic          core_clk,
  input  logic          core_rst_n,

  // PHY receive and retry
  input  logic          phy0_rx_valid,
  input  logic [527:0]  phy0_rx_data,
  output logic          phy0_retry_valid,
  input  logic          phy0_retry_ready,
  output logic [15:0]   phy0_retry_seq,
  input  logic          phy1_rx_valid,
  input  logic [527:0]  phy1_rx_data,
  output logic          phy1_retry_valid,
  input  logic          phy1_retry_ready,
  output logic [15:0]   phy1_retry_seq,
  input  logic          phy2_rx_valid,
  input  logic [527:0]  phy2_rx_data,
  output logic          phy2_retry_valid,
  input  logic          phy2_retry_ready,
  output logic [15:0]   phy2_retry_seq,
  input  logic          phy3_rx_valid,
  input  logic [527:0]  phy3_rx_data,
  output logic          phy3_retry_valid,
  input  logic          phy3_retry_ready,
  output logic [15:0]   phy3_retry_seq,

  // Drain
  output logic          drain_valid,
  input  logic          drain_ready,
  output logic [1023:0] drain_data,
  output logic [5:0]    drain_queue,
  output logic [7:0]    drain_bytes,

  // APB4
  input  logic          apb_pclk,
  input  logic          apb_presetn,
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [15:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  input  logic [3:0]    apb_pstrb,
  input  logic [2:0]    apb_pprot,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,
  output logic          irq,

  // Scan
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [39:0]   scan_in,
  output logic [39:0]   scan_out
);

  // Resets
  logic                      spine_rst_n;
  logic [LINKS-1:0]          link_rst_n;
  logic                      apb_rst_n;
  logic                      core_in_reset;
  logic                      core_reset_status;

  // Register handshake
  logic                      request;
  logic                      request_write;
  logic [11:0]               request_address;
  logic [31:0]               request_wdata;
  logic [3:0]                request_strobe;
  logic                      acknowledge;
  logic                      response_error;
  logic [31:0]               response_rdata;
  logic                      core_irq;

  // Queue registers
  logic                      cfg_valid;
  logic                      cfg_write;
  logic [5:0]                cfg_queue;
  logic [1:0]                cfg_register;
  logic [31:0]               cfg_wdata;
  logic [3:0]                cfg_strobe;
  logic                      cfg_done;
  logic                      cfg_error;
  logic [31:0]               cfg_rdata;
  logic                      flush_valid;
  logic [5:0]                flush_queue;

  // Link registers
  logic [LINKS-1:0]          csr_valid;
  logic [LINKS-1:0]          csr_write;
  logic [LINKS-1:0][7:0]     csr_address;
  logic [LINKS-1:0][31:0]    csr_wdata;
  logic [LINKS-1:0][3:0]     csr_strobe;
  logic [LINKS-1:0]          csr_done;
  logic [LINKS-1:0]          csr_error;
  logic [LINKS-1:0][31:0]    csr_rdata;
  logic [LINKS-1:0][2:0]     csr_event;
  logic [LINKS-1:0][15:0]    csr_retry_timeout;
  logic [LINKS-1:0][3:0]     csr_retry_limit;
  logic [LINKS-1:0][15:0]    csr_flush_time;

  // Crossbar
  logic [LINKS-1:0][1:0]     xbar_slot;
  logic [LINKS-1:0]          xbar_wr_valid;
  logic [LINKS-1:0][9:0]     xbar_wr_row;
  logic [LINKS-1:0][3:0]     xbar_wr_source;
  logic [LINKS-1:0][255:0]   xbar_wr_data;
  logic [LINKS-1:0]          xbar_commit_valid;
  logic [LINKS-1:0][1:0]     xbar_commit_kind;
  logic [LINKS-1:0][3:0]     xbar_commit_source;
  logic [LINKS-1:0][16:0]    xbar_commit_tail;
  logic [LINKS-1:0][31:0]    xbar_commit_marks;
  logic [LINKS-1:0]          xbar_credit_valid;
  logic [LINKS-1:0][1:0]     xbar_credit_kind;
  logic [LINKS-1:0][3:0]     xbar_credit_source;
  logic [LINKS-1:0][10:0]    xbar_credit_rows;
  logic [LINKS-1:0][9:0]     xbar_credit_base;

  // Bank commands
  logic [LINKS-1:0]          bank_wr_valid;
  logic [LINKS-1:0][9:0]     bank_wr_row;
  logic [LINKS-1:0][255:0]   bank_wr_data;
  logic [LINKS-1:0]          bank_rd_valid;
  logic [LINKS-1:0][9:0]     bank_rd_row;
  logic [LINKS-1:0][255:0]   bank_rd_data;

  // Reset synchronizers and pipeline
  spine_reset u_reset (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .apb_pclk          (apb_pclk),
    .apb_presetn       (apb_presetn),
    .scan_mode         (scan_mode),
    .spine_rst_n       (spine_rst_n),
    .link_rst_n        (link_rst_n),
    .apb_rst_n         (apb_rst_n),
    .core_in_reset     (core_in_reset),
    .core_reset_status (core_reset_status)
  );

  // APB slave
  spine_apb u_apb (
    .apb_pclk          (apb_pclk),
    .apb_rst_n         (apb_rst_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_pstrb         (apb_pstrb),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .irq               (irq),
    .core_reset_status (core_reset_status),
    .core_irq          (core_irq),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .request_strobe    (request_strobe),
    .acknowledge       (acknowledge),
    .response_error    (response_error),
    .response_rdata    (response_rdata)
  );

  // Core-domain registers
  spine_csr u_csr (
    .core_clk          (core_clk),
    .core_rst_n        (spine_rst_n),
    .scan_en           (scan_en),
    .core_in_reset     (core_in_reset),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .request_strobe    (request_strobe),
    .acknowledge       (acknowledge),
    .response_error    (response_error),
    .response_rdata    (response_rdata),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_queue         (cfg_queue),
    .cfg_register      (cfg_register),
    .cfg_wdata         (cfg_wdata),
    .cfg_strobe        (cfg_strobe),
    .cfg_done          (cfg_done),
    .cfg_error         (cfg_error),
    .cfg_rdata         (cfg_rdata),
    .flush_valid       (flush_valid),
    .flush_queue       (flush_queue),
    .csr_valid         (csr_valid),
    .csr_write         (csr_write),
    .csr_address       (csr_address),
    .csr_wdata         (csr_wdata),
    .csr_strobe        (csr_strobe),
    .csr_done          (csr_done),
    .csr_error         (csr_error),
    .csr_rdata         (csr_rdata),
    .csr_event         (csr_event),
    .csr_retry_timeout (csr_retry_timeout),
    .csr_retry_limit   (csr_retry_limit),
    .csr_flush_time    (csr_flush_time),
    .core_irq          (core_irq)
  );

  // Crossbar, queues, bank scheduler and drain
  spine_buffer u_buffer (
    .clock              (core_clk),
    .reset_n            (spine_rst_n),
    .scan_en            (scan_en),
    .xbar_slot          (xbar_slot),
    .xbar_wr_valid      (xbar_wr_valid),
    .xbar_wr_row        (xbar_wr_row),
    .xbar_wr_source     (xbar_wr_source),
    .xbar_wr_data       (xbar_wr_data),
    .xbar_commit_valid  (xbar_commit_valid),
    .xbar_commit_kind   (xbar_commit_kind),
    .xbar_commit_source (xbar_commit_source),
    .xbar_commit_tail   (xbar_commit_tail),
    .xbar_commit_marks  (xbar_commit_marks),
    .xbar_credit_valid  (xbar_credit_valid),
    .xbar_credit_kind   (xbar_credit_kind),
    .xbar_credit_source (xbar_credit_source),
    .xbar_credit_rows   (xbar_credit_rows),
    .xbar_credit_base   (xbar_credit_base),
    .bank_wr_valid      (bank_wr_valid),
    .bank_wr_row        (bank_wr_row),
    .bank_wr_data       (bank_wr_data),
    .bank_rd_valid      (bank_rd_valid),
    .bank_rd_row        (bank_rd_row),
    .bank_rd_data       (bank_rd_data),
    .drain_valid        (drain_valid),
    .drain_ready        (drain_ready),
    .drain_data         (drain_data),
    .drain_queue        (drain_queue),
    .drain_bytes        (drain_bytes),
    .cfg_valid          (cfg_valid),
    .cfg_write          (cfg_write),
    .cfg_queue          (cfg_queue),
    .cfg_register       (cfg_register),
    .cfg_wdata          (cfg_wdata),
    .cfg_strobe         (cfg_strobe),
    .cfg_done           (cfg_done),
    .cfg_error          (cfg_error),
    .cfg_rdata          (cfg_rdata),
    .flush_valid        (flush_valid),
    .flush_queue        (flush_queue)
  );

  // Link 0
  suva_link u_link0 (
    .core_clk           (core_clk),
    .core_rst_n         (link_rst_n[0]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[15:8]),
    .scan_out           (scan_out[15:8]),
    .phy_rx_valid       (phy0_rx_valid),
    .phy_rx_data        (phy0_rx_data),
    .phy_retry_valid    (phy0_retry_valid),
    .phy_retry_ready    (phy0_retry_ready),
    .phy_retry_seq      (phy0_retry_seq),
    .xbar_slot          (xbar_slot[0]),
    .xbar_wr_valid      (xbar_wr_valid[0]),
    .xbar_wr_row        (xbar_wr_row[0]),
    .xbar_wr_source     (xbar_wr_source[0]),
    .xbar_wr_data       (xbar_wr_data[0]),
    .xbar_commit_valid  (xbar_commit_valid[0]),
    .xbar_commit_kind   (xbar_commit_kind[0]),
    .xbar_commit_source (xbar_commit_source[0]),
    .xbar_commit_tail   (xbar_commit_tail[0]),
    .xbar_commit_marks  (xbar_commit_marks[0]),
    .xbar_credit_valid  (xbar_credit_valid[0]),
    .xbar_credit_kind   (xbar_credit_kind[0]),
    .xbar_credit_source (xbar_credit_source[0]),
    .xbar_credit_rows   (xbar_credit_rows[0]),
    .xbar_credit_base   (xbar_credit_base[0]),
    .bank_wr_valid      (bank_wr_valid[0]),
    .bank_wr_row        (bank_wr_row[0]),
    .bank_wr_data       (bank_wr_data[0]),
    .bank_rd_valid      (bank_rd_valid[0]),
    .bank_rd_row        (bank_rd_row[0]),
    .bank_rd_data       (bank_rd_data[0]),
    .csr_valid          (csr_valid[0]),
    .csr_write          (csr_write[0]),
    .csr_address        (csr_address[0]),
    .csr_wdata          (csr_wdata[0]),
    .csr_strobe         (csr_strobe[0]),
    .csr_done           (csr_done[0]),
    .csr_error          (csr_error[0]),
    .csr_rdata          (csr_rdata[0]),
    .csr_retry_timeout  (csr_retry_timeout[0]),
    .csr_retry_limit    (csr_retry_limit[0]),
    .csr_flush_time     (csr_flush_time[0]),
    .csr_event          (csr_event[0])
  );

  // Link 1
  suva_link u_link1 (
    .core_clk           (core_clk),
    .core_rst_n         (link_rst_n[1]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[23:16]),
    .scan_out           (scan_out[23:16]),
    .phy_rx_valid       (phy1_rx_valid),
    .phy_rx_data        (phy1_rx_data),
    .phy_retry_valid    (phy1_retry_valid),
    .phy_retry_ready    (phy1_retry_ready),
    .phy_retry_seq      (phy1_retry_seq),
    .xbar_slot          (xbar_slot[1]),
    .xbar_wr_valid      (xbar_wr_valid[1]),
    .xbar_wr_row        (xbar_wr_row[1]),
    .xbar_wr_source     (xbar_wr_source[1]),
    .xbar_wr_data       (xbar_wr_data[1]),
    .xbar_commit_valid  (xbar_commit_valid[1]),
    .xbar_commit_kind   (xbar_commit_kind[1]),
    .xbar_commit_source (xbar_commit_source[1]),
    .xbar_commit_tail   (xbar_commit_tail[1]),
    .xbar_commit_marks  (xbar_commit_marks[1]),
    .xbar_credit_valid  (xbar_credit_valid[1]),
    .xbar_credit_kind   (xbar_credit_kind[1]),
    .xbar_credit_source (xbar_credit_source[1]),
    .xbar_credit_rows   (xbar_credit_rows[1]),
    .xbar_credit_base   (xbar_credit_base[1]),
    .bank_wr_valid      (bank_wr_valid[1]),
    .bank_wr_row        (bank_wr_row[1]),
    .bank_wr_data       (bank_wr_data[1]),
    .bank_rd_valid      (bank_rd_valid[1]),
    .bank_rd_row        (bank_rd_row[1]),
    .bank_rd_data       (bank_rd_data[1]),
    .csr_valid          (csr_valid[1]),
    .csr_write          (csr_write[1]),
    .csr_address        (csr_address[1]),
    .csr_wdata          (csr_wdata[1]),
    .csr_strobe         (csr_strobe[1]),
    .csr_done           (csr_done[1]),
    .csr_error          (csr_error[1]),
    .csr_rdata          (csr_rdata[1]),
    .csr_retry_timeout  (csr_retry_timeout[1]),
    .csr_retry_limit    (csr_retry_limit[1]),
    .csr_flush_time     (csr_flush_time[1]),
    .csr_event          (csr_event[1])
  );

  // Link 2
  suva_link u_link2 (
    .core_clk           (core_clk),
    .core_rst_n         (link_rst_n[2]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[31:24]),
    .scan_out           (scan_out[31:24]),
    .phy_rx_valid       (phy2_rx_valid),
    .phy_rx_data        (phy2_rx_data),
    .phy_retry_valid    (phy2_retry_valid),
    .phy_retry_ready    (phy2_retry_ready),
    .phy_retry_seq      (phy2_retry_seq),
    .xbar_slot          (xbar_slot[2]),
    .xbar_wr_valid      (xbar_wr_valid[2]),
    .xbar_wr_row        (xbar_wr_row[2]),
    .xbar_wr_source     (xbar_wr_source[2]),
    .xbar_wr_data       (xbar_wr_data[2]),
    .xbar_commit_valid  (xbar_commit_valid[2]),
    .xbar_commit_kind   (xbar_commit_kind[2]),
    .xbar_commit_source (xbar_commit_source[2]),
    .xbar_commit_tail   (xbar_commit_tail[2]),
    .xbar_commit_marks  (xbar_commit_marks[2]),
    .xbar_credit_valid  (xbar_credit_valid[2]),
    .xbar_credit_kind   (xbar_credit_kind[2]),
    .xbar_credit_source (xbar_credit_source[2]),
    .xbar_credit_rows   (xbar_credit_rows[2]),
    .xbar_credit_base   (xbar_credit_base[2]),
    .bank_wr_valid      (bank_wr_valid[2]),
    .bank_wr_row        (bank_wr_row[2]),
    .bank_wr_data       (bank_wr_data[2]),
    .bank_rd_valid      (bank_rd_valid[2]),
    .bank_rd_row        (bank_rd_row[2]),
    .bank_rd_data       (bank_rd_data[2]),
    .csr_valid          (csr_valid[2]),
    .csr_write          (csr_write[2]),
    .csr_address        (csr_address[2]),
    .csr_wdata          (csr_wdata[2]),
    .csr_strobe         (csr_strobe[2]),
    .csr_done           (csr_done[2]),
    .csr_error          (csr_error[2]),
    .csr_rdata          (csr_rdata[2]),
    .csr_retry_timeout  (csr_retry_timeout[2]),
    .csr_retry_limit    (csr_retry_limit[2]),
    .csr_flush_time     (csr_flush_time[2]),
    .csr_event          (csr_event[2])
  );

  // Link 3
  suva_link u_link3 (
    .core_clk           (core_clk),
    .core_rst_n         (link_rst_n[3]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[39:32]),
    .scan_out           (scan_out[39:32]),
    .phy_rx_valid       (phy3_rx_valid),
    .phy_rx_data        (phy3_rx_data),
    .phy_retry_valid    (phy3_retry_valid),
    .phy_retry_ready    (phy3_retry_ready),
    .phy_retry_seq      (phy3_retry_seq),
    .xbar_slot          (xbar_slot[3]),
    .xbar_wr_valid      (xbar_wr_valid[3]),
    .xbar_wr_row        (xbar_wr_row[3]),
    .xbar_wr_source     (xbar_wr_source[3]),
    .xbar_wr_data       (xbar_wr_data[3]),
    .xbar_commit_valid  (xbar_commit_valid[3]),
    .xbar_commit_kind   (xbar_commit_kind[3]),
    .xbar_commit_source (xbar_commit_source[3]),
    .xbar_commit_tail   (xbar_commit_tail[3]),
    .xbar_commit_marks  (xbar_commit_marks[3]),
    .xbar_credit_valid  (xbar_credit_valid[3]),
    .xbar_credit_kind   (xbar_credit_kind[3]),
    .xbar_credit_source (xbar_credit_source[3]),
    .xbar_credit_rows   (xbar_credit_rows[3]),
    .xbar_credit_base   (xbar_credit_base[3]),
    .bank_wr_valid      (bank_wr_valid[3]),
    .bank_wr_row        (bank_wr_row[3]),
    .bank_wr_data       (bank_wr_data[3]),
    .bank_rd_valid      (bank_rd_valid[3]),
    .bank_rd_row        (bank_rd_row[3]),
    .bank_rd_data       (bank_rd_data[3]),
    .csr_valid          (csr_valid[3]),
    .csr_write          (csr_write[3]),
    .csr_address        (csr_address[3]),
    .csr_wdata          (csr_wdata[3]),
    .csr_strobe         (csr_strobe[3]),
    .csr_done           (csr_done[3]),
    .csr_error          (csr_error[3]),
    .csr_rdata          (csr_rdata[3]),
    .csr_retry_timeout  (csr_retry_timeout[3]),
    .csr_retry_limit    (csr_retry_limit[3]),
    .csr_flush_time     (csr_flush_time[3]),
    .csr_event          (csr_event[3])
  );

  // Spine scan chains are stitched after synthesis
  assign scan_out[7:0] = 8'h00;

endmodule
