// ============================================================================
// edrx_chan_prof.sv : channel profile ping-pong banks
// ============================================================================

module edrx_chan_prof
  import edrx_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,
  input  logic                              run,
  input  logic [MAX_HYP-1:0][DRIFT_W-1:0]   drift,

  // detection result and winner's sums
  input  logic                              det_valid,
  input  logic                              det_hit,
  input  logic [BIN_W-1:0]                  det_phase,
  input  logic [HYP_W-1:0]                  det_hyp,
  input  logic [CHIP_W-1:0]                 det_grp_chip,
  input  logic                              win_valid,
  input  logic [7:0]                        win_addr,
  input  logic [31:0]                       win_data,
  input  logic                              win_last,

  // banks
  output logic [1:0]                        prof_p0_en,
  output logic [1:0]                        prof_p0_we,
  output logic [1:0][7:0]                   prof_p0_addr,
  output logic [1:0][31:0]                  prof_p0_wdata,
  output logic [1:0]                        prof_p1_en,
  output logic [1:0][7:0]                   prof_p1_addr,
  input  logic [1:0][31:0]                  prof_p1_rdata,

  // first-path reads
  input  logic                              rd_en,
  input  logic [7:0]                        rd_addr,
  output logic [31:0]                       rd_data,

  // active profile
  output logic                              prof_new,
  output logic [BIN_W-1:0]                  act_phase,
  output logic [CHIP_W-1:0]                 act_grp_chip,
  output logic [DRIFT_W-1:0]                act_drift
);

  // ==========================================================================
  // Pending reference
  // ==========================================================================

  logic                 pend_valid;
  logic [BIN_W-1:0]     pend_phase;
  logic [CHIP_W-1:0]    pend_grp_chip;
  logic [DRIFT_W-1:0]   pend_drift;
  logic                 act_bank;

  logic                 wr_last;
  logic                 wr_bank;
  logic [1:0]           wr_en;
  logic [7:0]           wr_addr;
  logic [31:0]          wr_data;
  logic                 swap;

  assign swap = run && (wr_en != '0) && wr_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
    end else if (!run) begin
      pend_valid <= 1'b0;
    end else if (det_valid && det_hit) begin
      pend_valid <= 1'b1;
    end else if (swap) begin
      pend_valid <= 1'b0;
    end
  end

  logic [DRIFT_W-1:0]   det_drift;

  always_comb begin
    det_drift = '0;
    for (int h = 0; h < MAX_HYP; h++) begin
      if (det_hyp == HYP_W'(h)) begin
        det_drift = drift[h];
      end
    end
  end

  // The pending and active references load once a detection, each behind a
  // gate of its own
  logic pend_clk;

  edrx_clk_gate u_pend_gate (
    .clk       (clk),
    .enable    (det_valid && det_hit),
    .test_mode (test_mode),
    .gclk      (pend_clk)
  );

  always_ff @(posedge pend_clk) begin
    pend_phase    <= det_phase;
    pend_grp_chip <= det_grp_chip;
    pend_drift    <= det_drift;
  end

  // ==========================================================================
  // Profile writes on port 0 of the idle bank
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en    <= '0;
      act_bank <= 1'b0;
      prof_new <= 1'b0;
    end else begin
      wr_en[0] <= run && pend_valid && win_valid && act_bank;
      wr_en[1] <= run && pend_valid && win_valid && !act_bank;
      prof_new <= swap;
      if (swap) begin
        act_bank <= wr_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    wr_addr <= win_addr;
    wr_data <= win_data;
    wr_last <= win_last;
    wr_bank <= !act_bank;
  end

  logic swap_clk;

  edrx_clk_gate u_swap_gate (
    .clk       (clk),
    .enable    (swap),
    .test_mode (test_mode),
    .gclk      (swap_clk)
  );

  always_ff @(posedge swap_clk) begin
    act_phase    <= pend_phase;
    act_grp_chip <= pend_grp_chip;
    act_drift    <= pend_drift;
  end

  assign prof_p0_en       = wr_en;
  assign prof_p0_we       = wr_en;
  assign prof_p0_addr[0]  = wr_addr;
  assign prof_p0_addr[1]  = wr_addr;
  assign prof_p0_wdata[0] = wr_data;
  assign prof_p0_wdata[1] = wr_data;

  // ==========================================================================
  // First-path reads on port 1 of the active bank
  // ==========================================================================

  logic [27:0]   capture_0;
  logic [27:0]   capture_1;

  assign prof_p1_en[0]   = rd_en && !act_bank;
  assign prof_p1_en[1]   = rd_en && act_bank;
  assign prof_p1_addr[0] = rd_addr;
  assign prof_p1_addr[1] = rd_addr;

  // one plain register per bank, placed at its read pins
  always_ff @(posedge clk) begin
    capture_0 <= {prof_p1_rdata[0][29:16], prof_p1_rdata[0][13:0]};
    capture_1 <= {prof_p1_rdata[1][29:16], prof_p1_rdata[1][13:0]};
  end

  always_comb begin
    rd_data = '0;
    if (act_bank) begin
      rd_data[29:16] = capture_1[27:14];
      rd_data[13:0]  = capture_1[13:0];
    end else begin
      rd_data[29:16] = capture_0[27:14];
      rd_data[13:0]  = capture_0[13:0];
    end
  end

endmodule
