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
  output logic          link_up_core,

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

  // The core reset reaches pclk as a level, core_down, that stays set until
  // the pclk side has answered it, so a reset of any width is seen there.
  // Every pclk register then clears on a pclk edge, and none that the APB
  // slave reads is cleared asynchronously by the core reset.
  logic core_down;
  logic core_down_apb;
  logic ready_core;

  edrx_sync u_down_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_down),
    .q     (core_down_apb)
  );

  assign core_ready_apb = !core_down_apb;

  // Reset value one, so that only a sample taken after the reset can clear
  // core_down.
  edrx_sync #(
    .RESET_VALUE (1'b1)
  ) u_ready_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (core_ready_apb),
    .q     (ready_core)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_down <= 1'b1;
    end else if (!ready_core) begin
      core_down <= 1'b0;
    end
  end

  // The clk side runs neither handshake until the pclk side has cleared its
  // half and come back up. Until then a short core reset could meet pclk
  // toggles from before it.
  assign link_up_core = !core_down && ready_core;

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
  assign send = (report_core == taken_core) && link_up_core;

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

  // The toggle passes one register more than core_down, so that a toggle
  // cleared by the core reset is never taken before the pclk side sees the
  // reset.
  logic report_sync;
  logic report_apb;

  edrx_sync u_report_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (report_core),
    .q     (report_sync)
  );

  always_ff @(posedge pclk) begin
    report_apb <= report_sync;
  end

  always_ff @(posedge pclk) begin
    if (!core_ready_apb) begin
      taken_apb  <= 1'b0;
      status_apb <= '0;
    end else if (report_apb != taken_apb) begin
      taken_apb  <= report_apb;
      status_apb <= held;
    end
  end

endmodule
