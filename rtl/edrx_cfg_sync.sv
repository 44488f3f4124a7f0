// ============================================================================
// edrx_cfg_sync.sv : configuration and enable transfer to clk
// ============================================================================

module edrx_cfg_sync
  import edrx_pkg::*;
(
  // pclk side
  input  logic       pclk,
  input  logic       apb_rst_n,
  input  logic       core_ready_apb,
  input  edrx_cfg_t  cfg_apb,
  input  logic       enable_apb,
  input  logic       cfg_write_apb,
  output logic       cfg_pending_apb,
  output logic       enable_core_apb,

  // clk side
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       test_mode,
  input  logic       core_idle,
  input  logic       link_up_core,
  output edrx_cfg_t  cfg,
  output logic       cfg_enable,
  output logic       cfg_busy
);


  // ==========================================================================
  // Request, pclk side
  // ==========================================================================

  // core_ready_apb is the core reset as seen on pclk, so every register here
  // follows the core reset on a pclk edge. The handshake toggles are cleared
  // by it and never by presetn. An APB reset then lets a transfer in flight
  // finish with the holding copy it started with.
  logic       link_up;
  logic       pending;
  logic       req_apb;
  logic       ack_sync;
  logic       ack_apb;
  logic       req_core;
  logic       ack_core;
  logic       in_flight;
  logic       launch;
  edrx_cfg_t  hold;

  assign in_flight = req_apb ^ ack_apb;
  assign launch    = pending && link_up && !in_flight;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      link_up <= 1'b0;
    end else begin
      link_up <= core_ready_apb;
    end
  end

  // pending is held set through either reset and cleared when the holding
  // copy is loaded. A write in that cycle or later sets it again, which
  // starts a second transfer.
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      pending <= 1'b1;
    end else if (!core_ready_apb || cfg_write_apb) begin
      pending <= 1'b1;
    end else if (launch) begin
      pending <= 1'b0;
    end
  end

  // The holding copy has no reset because it is read only after a launch
  // has loaded it.
  always_ff @(posedge pclk) begin
    if (launch) begin
      hold <= cfg_apb;
    end
  end

  always_ff @(posedge pclk) begin
    if (!core_ready_apb) begin
      req_apb <= 1'b0;
    end else if (launch) begin
      req_apb <= !req_apb;
    end
  end

  // The acknowledge passes one register more than the core reset, so that
  // an acknowledge cleared by the core reset never ends a transfer before
  // the pclk side sees the reset.
  edrx_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (ack_core),
    .q     (ack_sync)
  );

  always_ff @(posedge pclk) begin
    ack_apb <= ack_sync;
  end

  assign cfg_pending_apb = pending || in_flight || !core_ready_apb;

  // Hold the core in IDLE while anything is pending or in flight. Otherwise
  // a write made during a transfer lets the core start between the two
  // transfers with a set the registers no longer hold.
  logic busy_send;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      busy_send <= 1'b1;
    end else begin
      busy_send <= cfg_pending_apb;
    end
  end

  // ==========================================================================
  // Enable, pclk side
  // ==========================================================================

  // A rising enable waits until no transfer is pending or in flight, a
  // falling one passes at once. Either reset clears it.
  logic enable_send;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      enable_send <= 1'b0;
    end else begin
      enable_send <= core_ready_apb && enable_apb && (enable_send || !cfg_pending_apb);
    end
  end

  assign enable_core_apb = enable_send && core_ready_apb;

  // ==========================================================================
  // Capture, clk side
  // ==========================================================================

  logic busy_core;
  logic requested;
  logic capture;

  edrx_sync u_req_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (req_apb),
    .q     (req_core)
  );

  // The core leaves reset held in IDLE until the link is up again and the
  // pclk side reports that nothing is pending.
  edrx_sync #(
    .RESET_VALUE (1'b1)
  ) u_busy_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (busy_send),
    .q     (busy_core)
  );

  assign requested = req_core ^ ack_core;
  assign capture   = requested && core_idle && link_up_core;
  assign cfg_busy  = requested || busy_core || !link_up_core;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ack_core <= 1'b0;
    end else if (capture) begin
      ack_core <= req_core;
    end
  end

  // hold was loaded with the request toggle and is stable for at least two
  // clk edges before req_core shows it, so this crossing needs only the
  // one-period bound.
  logic cfg_clk;

  edrx_clk_gate u_cfg_gate (
    .clk       (clk),
    .enable    (capture),
    .test_mode (test_mode),
    .gclk      (cfg_clk)
  );

  always_ff @(posedge cfg_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg <= CFG_RESET;
    end else begin
      cfg <= hold;
    end
  end

  edrx_sync u_enable_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (enable_send),
    .q     (cfg_enable)
  );

endmodule
