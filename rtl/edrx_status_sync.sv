// ============================================================================
// edrx_status_sync.sv : status transfer to pclk
// ============================================================================

module edrx_status_sync
  import edrx_pkg::*;
(
  // clk side
  input  logic          clk,
  input  logic          core_rst_n,
  input  edrx_status_t  status,

  // pclk side
  input  logic          pclk,
  input  logic          apb_rst_n,
  input  logic          test_mode,
  output edrx_status_t  status_apb,
  output logic          core_ready_apb
);

  // ==========================================================================
  // Core reset in pclk
  // ==========================================================================

  // Reset the pclk side of both handshakes with the core, so that neither
  // side takes a toggle cleared by the reset for a report.
  edrx_rst_sync u_core_rst_apb (
    .clk       (pclk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_ready_apb)
  );

  // ==========================================================================
  // Report, clk side
  // ==========================================================================

  logic          report_core;
  logic          taken_core;
  logic          taken_apb;
  logic          send;
  edrx_status_t  held;

  edrx_sync u_taken_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (taken_apb),
    .q     (taken_core)
  );

  // A new report is sent as soon as the previous one was taken.
  assign send = (report_core == taken_core);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      report_core <= 1'b0;
    end else if (send) begin
      report_core <= !report_core;
    end
  end

  logic held_clk;

  edrx_clk_gate u_held_gate (
    .clk       (clk),
    .enable    (send),
    .test_mode (test_mode),
    .gclk      (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= status;
  end

  // ==========================================================================
  // Copy, pclk side
  // ==========================================================================

  logic report_apb;

  edrx_sync u_report_sync (
    .clk   (pclk),
    .rst_n (core_ready_apb),
    .d     (report_core),
    .q     (report_apb)
  );

  always_ff @(posedge pclk or negedge core_ready_apb) begin
    if (!core_ready_apb) begin
      taken_apb  <= 1'b0;
      status_apb <= '0;
    end else if (report_apb != taken_apb) begin
      taken_apb  <= report_apb;
      status_apb <= held;
    end
  end

endmodule
