// ============================================================================
// edrx.sv : energy-detection receiver, top level
// ============================================================================

module edrx
  import edrx_pkg::*;
(
  // west: core clock and samples
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 sample_valid,
  input  logic [WORD_W-1:0]    sample_energy,

  // east: results
  output logic [7:0]           rx_data,
  output logic                 rx_valid,
  output logic                 rx_last,
  output logic                 rx_error,
  output logic                 rx_sfd,
  output logic [CHIP_W-1:0]    rx_timestamp,

  // north: APB3
  input  logic                 pclk,
  input  logic                 presetn,
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,

  // south: test
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic apb_rst_n;

  edrx_rst_sync u_core_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  edrx_rst_sync u_apb_rst_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // ==========================================================================
  // Sample bus
  // ==========================================================================

  logic                 bus_valid;
  logic [WORD_W-1:0]    bus_energy;
  logic [CHIP_W-1:0]    bus_chip;
  logic                 dly_valid;
  logic [WORD_W-1:0]    dly_energy;
  logic [CHIP_W-1:0]    dly_chip;

  edrx_sample_in u_sample_in (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .sample_valid  (sample_valid),
    .sample_energy (sample_energy),
    .bus_valid     (bus_valid),
    .bus_energy    (bus_energy),
    .bus_chip      (bus_chip),
    .dly_valid     (dly_valid),
    .dly_energy    (dly_energy),
    .dly_chip      (dly_chip)
  );

  // ==========================================================================
  // Configuration and status crossings
  // ==========================================================================

  edrx_cfg_t     cfg_apb;
  logic          enable_apb;
  logic          cfg_write_apb;
  logic          cfg_pending_apb;
  logic          enable_core_apb;
  edrx_cfg_t     cfg;
  logic          cfg_enable;
  logic          cfg_busy;
  logic          core_idle;
  edrx_status_t  status;
  edrx_status_t  status_apb;
  logic          core_ready_apb;
  logic          link_up_core;

  edrx_apb_regs u_apb_regs (
    .pclk           (pclk),
    .rst_n          (apb_rst_n),
    .psel           (apb_psel),
    .penable        (apb_penable),
    .pwrite         (apb_pwrite),
    .paddr          (apb_paddr),
    .pwdata         (apb_pwdata),
    .prdata         (apb_prdata),
    .pready         (apb_pready),
    .pslverr        (apb_pslverr),
    .cfg            (cfg_apb),
    .enable         (enable_apb),
    .cfg_write      (cfg_write_apb),
    .cfg_pending    (cfg_pending_apb),
    .enable_core    (enable_core_apb),
    .status         (status_apb),
    .core_ready     (core_ready_apb)
  );

  edrx_cfg_sync u_cfg_sync (
    .pclk           (pclk),
    .apb_rst_n      (apb_rst_n),
    .core_ready_apb (core_ready_apb),
    .cfg_apb        (cfg_apb),
    .enable_apb     (enable_apb),
    .cfg_write_apb  (cfg_write_apb),
    .cfg_pending_apb(cfg_pending_apb),
    .enable_core_apb(enable_core_apb),
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .core_idle      (core_idle),
    .link_up_core   (link_up_core),
    .cfg            (cfg),
    .cfg_enable     (cfg_enable),
    .cfg_busy       (cfg_busy)
  );

  edrx_status_sync u_status_sync (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .status         (status),
    .link_up_core   (link_up_core),
    .pclk           (pclk),
    .apb_rst_n      (apb_rst_n),
    .test_mode      (test_mode),
    .status_apb     (status_apb),
    .core_ready_apb (core_ready_apb)
  );

  // ==========================================================================
  // Search datapath
  // ==========================================================================

  logic                 srch_run;
  logic                 grp_last;
  logic                 det_valid;
  logic                 det_hit;
  logic [BIN_W-1:0]     det_phase;
  logic [HYP_W-1:0]     det_hyp;
  logic [CORR_W-1:0]    det_peak;
  logic [SUM_W-1:0]     det_sum;
  logic [7:0]           det_cycles;
  logic [CHIP_W-1:0]    det_grp_chip;
  logic                 win_valid;
  logic [7:0]           win_addr;
  logic [31:0]          win_data;
  logic                 win_last;

  logic [7:0]           seg_p0_en;
  logic [7:0]           seg_p0_we;
  logic [7:0][7:0]      seg_p0_addr;
  logic [7:0][31:0]     seg_p0_wdata;
  logic [7:0][31:0]     seg_p0_rdata;
  logic [7:0]           seg_p1_en;
  logic [7:0][7:0]      seg_p1_addr;
  logic [7:0][31:0]     seg_p1_rdata;

  edrx_search u_search (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .cfg           (cfg),
    .srch_run      (srch_run),
    .bus_valid     (bus_valid),
    .bus_energy    (bus_energy),
    .bus_chip      (bus_chip),
    .seg_p0_en     (seg_p0_en),
    .seg_p0_we     (seg_p0_we),
    .seg_p0_addr   (seg_p0_addr),
    .seg_p0_wdata  (seg_p0_wdata),
    .seg_p0_rdata  (seg_p0_rdata),
    .seg_p1_en     (seg_p1_en),
    .seg_p1_addr   (seg_p1_addr),
    .seg_p1_rdata  (seg_p1_rdata),
    .grp_last      (grp_last),
    .det_valid     (det_valid),
    .det_hit       (det_hit),
    .det_phase     (det_phase),
    .det_hyp       (det_hyp),
    .det_peak      (det_peak),
    .det_sum       (det_sum),
    .det_cycles    (det_cycles),
    .det_grp_chip  (det_grp_chip),
    .win_valid     (win_valid),
    .win_addr      (win_addr),
    .win_data      (win_data),
    .win_last      (win_last)
  );

  // ==========================================================================
  // Frame datapath
  // ==========================================================================

  logic [1:0]           prof_p0_en;
  logic [1:0]           prof_p0_we;
  logic [1:0][7:0]      prof_p0_addr;
  logic [1:0][31:0]     prof_p0_wdata;
  logic [1:0][31:0]     prof_p0_rdata;
  logic [1:0]           prof_p1_en;
  logic [1:0][7:0]      prof_p1_addr;
  logic [1:0][31:0]     prof_p1_rdata;

  edrx_frame u_frame (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .cfg           (cfg),
    .cfg_enable    (cfg_enable),
    .cfg_busy      (cfg_busy),
    .core_idle     (core_idle),
    .srch_run      (srch_run),
    .bus_valid     (bus_valid),
    .bus_energy    (bus_energy),
    .bus_chip      (bus_chip),
    .dly_valid     (dly_valid),
    .dly_energy    (dly_energy),
    .dly_chip      (dly_chip),
    .grp_last      (grp_last),
    .det_valid     (det_valid),
    .det_hit       (det_hit),
    .det_phase     (det_phase),
    .det_hyp       (det_hyp),
    .det_peak      (det_peak),
    .det_sum       (det_sum),
    .det_cycles    (det_cycles),
    .det_grp_chip  (det_grp_chip),
    .win_valid     (win_valid),
    .win_addr      (win_addr),
    .win_data      (win_data),
    .win_last      (win_last),
    .prof_p0_en    (prof_p0_en),
    .prof_p0_we    (prof_p0_we),
    .prof_p0_addr  (prof_p0_addr),
    .prof_p0_wdata (prof_p0_wdata),
    .prof_p0_rdata (prof_p0_rdata),
    .prof_p1_en    (prof_p1_en),
    .prof_p1_addr  (prof_p1_addr),
    .prof_p1_rdata (prof_p1_rdata),
    .status        (status),
    .rx_data       (rx_data),
    .rx_valid      (rx_valid),
    .rx_last       (rx_last),
    .rx_error      (rx_error),
    .rx_sfd        (rx_sfd),
    .rx_timestamp  (rx_timestamp)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================

  edrx_sram u_seg_a0 (
    .clk       (clk),
    .test_mode (test_mode),
    .p0_en     (seg_p0_en[0]),
    .p0_we     (seg_p0_we[0]),
    .p0_mask   (4'b1111),
    .p0_addr   (seg_p0_addr[0]),
    .p0_wdata  (seg_p0_wdata[0]),
    .p0_rdata  (seg_p0_rdata[0]),
    .p1_en     (seg_p1_en[0]),
    .p1_addr   (seg_p1_addr[0]),
    .p1_rdata  (seg_p1_rdata[0])
  );

  edrx_sram u_seg_a1 (
    .clk       (clk),
    .test_mode (test_mode),
    .p0_en     (seg_p0_en[1]),
    .p0_we     (seg_p0_we[1]),
    .p0_mask   (4'b1111),
    .p0_addr   (seg_p0_addr[1]),
    .p0_wdata  (seg_p0_wdata[1]),
    .p0_rdata  (seg_p0_rdata[1]),
    .p1_en     (seg_p1_en[1]),
    .p1_addr   (seg_p1_addr[1]),
    .p1_rdata  (seg_p1_rdata[1])
  );

  edrx_sram u_seg_a2 (
    .clk       (clk),
    .test_mode (test_mode),
    .p0_en     (seg_p0_en[2]),
    .p0_we     (seg_p0_we[2]),
    .p0_mask   (4'b1111),
    .p0_addr   (seg_p0_addr[2]),
    .p0_wdata  (seg_p0_wdata[2]),
    .p0_rdata  (seg_p0_rdata[2]),
    .p1_en     (seg_p1_en[2]),
    .p1_addr   (seg_p1_addr[2]),
    .p1_rdata  (seg_p1_rdata[2])
  );

  edrx_sram u_seg_a3 (
    .clk       (clk),
    .test_mode (test_mode),
    .p0_en     (seg_p0_en[3]),
    .p0_we     (seg_p0_we[3]),
    .p0_mask   (4'b1111),
    .p0_addr   (seg_p0_addr[3]),
    .p0_wdata  (seg_p0_wdata[3]),
    .p0_rdata  (seg_p0_rdata[3]),
    .p1_en     (seg_p1_en[3]),
    .p1_addr   (seg_p1_addr[3]),
    .p1_rdata  (seg_p1_rdata[3])
  );

  edrx_sram u_seg_b0 (
    .clk       (clk),
    .test_mode (test_mode),
    .p0_en     (seg_p0_en[4]),
    .p0_we     (seg_p0_we[4]),
    .p0_mask   (4'b1111),
    .p0_addr   (seg_p0_addr[4]),
    .p0_wdata  (seg_p0_wdata[4]),
    .p0_rdata  (seg_p0_rdata[4]),
    .p1_en     (seg_p1_en[4]),
    .p1_addr   (seg_p1_addr[4]),
    .p1_rdata  (seg_p1_rdata[4])
  );

  edrx_sram u_seg_b1 (
    .clk       (clk),
    .test_mode (test_mode),
    .p0_en     (seg_p0_en[5]),
    .p0_we     (seg_p0_we[5]),
    .p0_mask   (4'b1111),
    .p0_addr   (seg_p0_addr[5]),
    .p0_wdata  (seg_p0_wdata[5]),
    .p0_rdata  (seg_p0_rdata[5]),
    .p1_en     (seg_p1_en[5]),
    .p1_addr   (seg_p1_addr[5]),
    .p1_rdata  (seg_p1_rdata[5])
  );

  edrx_sram u_seg_b2 (
    .clk       (clk),
    .test_mode (test_mode),
    .p0_en     (seg_p0_en[6]),
    .p0_we     (seg_p0_we[6]),
    .p0_mask   (4'b1111),
    .p0_addr   (seg_p0_addr[6]),
    .p0_wdata  (seg_p0_wdata[6]),
    .p0_rdata  (seg_p0_rdata[6]),
    .p1_en     (seg_p1_en[6]),
    .p1_addr   (seg_p1_addr[6]),
    .p1_rdata  (seg_p1_rdata[6])
  );

  edrx_sram u_seg_b3 (
    .clk       (clk),
    .test_mode (test_mode),
    .p0_en     (seg_p0_en[7]),
    .p0_we     (seg_p0_we[7]),
    .p0_mask   (4'b1111),
    .p0_addr   (seg_p0_addr[7]),
    .p0_wdata  (seg_p0_wdata[7]),
    .p0_rdata  (seg_p0_rdata[7]),
    .p1_en     (seg_p1_en[7]),
    .p1_addr   (seg_p1_addr[7]),
    .p1_rdata  (seg_p1_rdata[7])
  );

  edrx_sram u_prof_0 (
    .clk       (clk),
    .test_mode (test_mode),
    .p0_en     (prof_p0_en[0]),
    .p0_we     (prof_p0_we[0]),
    .p0_mask   (4'b1111),
    .p0_addr   (prof_p0_addr[0]),
    .p0_wdata  (prof_p0_wdata[0]),
    .p0_rdata  (prof_p0_rdata[0]),
    .p1_en     (prof_p1_en[0]),
    .p1_addr   (prof_p1_addr[0]),
    .p1_rdata  (prof_p1_rdata[0])
  );

  edrx_sram u_prof_1 (
    .clk       (clk),
    .test_mode (test_mode),
    .p0_en     (prof_p0_en[1]),
    .p0_we     (prof_p0_we[1]),
    .p0_mask   (4'b1111),
    .p0_addr   (prof_p0_addr[1]),
    .p0_wdata  (prof_p0_wdata[1]),
    .p0_rdata  (prof_p0_rdata[1]),
    .p1_en     (prof_p1_en[1]),
    .p1_addr   (prof_p1_addr[1]),
    .p1_rdata  (prof_p1_rdata[1])
  );
  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched into the layout, which drives these outputs.
  assign scan_out = '0;

endmodule
