// ============================================================================
// edrx_frame.sv : frame datapath
// ============================================================================

module edrx_frame
  import edrx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  // configuration and control
  input  edrx_cfg_t            cfg,
  input  logic                 cfg_enable,
  input  logic                 cfg_busy,
  output logic                 core_idle,
  output logic                 srch_run,

  // sample bus and delayed copy
  input  logic                 bus_valid,
  input  logic [WORD_W-1:0]    bus_energy,
  input  logic [CHIP_W-1:0]    bus_chip,
  input  logic                 dly_valid,
  input  logic [WORD_W-1:0]    dly_energy,
  input  logic [CHIP_W-1:0]    dly_chip,

  // search results
  input  logic                 grp_last,
  input  logic                 det_valid,
  input  logic                 det_hit,
  input  logic [BIN_W-1:0]     det_phase,
  input  logic [HYP_W-1:0]     det_hyp,
  input  logic [CORR_W-1:0]    det_peak,
  input  logic [SUM_W-1:0]     det_sum,
  input  logic [7:0]           det_cycles,
  input  logic [CHIP_W-1:0]    det_grp_chip,
  input  logic                 win_valid,
  input  logic [7:0]           win_addr,
  input  logic [31:0]          win_data,
  input  logic                 win_last,

  // profile banks
  output logic [1:0]           prof_p0_en,
  output logic [1:0]           prof_p0_we,
  output logic [1:0][7:0]      prof_p0_addr,
  output logic [1:0][31:0]     prof_p0_wdata,
  input  logic [1:0][31:0]     prof_p0_rdata,
  output logic [1:0]           prof_p1_en,
  output logic [1:0][7:0]      prof_p1_addr,
  input  logic [1:0][31:0]     prof_p1_rdata,

  // status and east outputs
  output edrx_status_t         status,
  output logic [7:0]           rx_data,
  output logic                 rx_valid,
  output logic                 rx_last,
  output logic                 rx_error,
  output logic                 rx_sfd,
  output logic [CHIP_W-1:0]    rx_timestamp
);

  // ==========================================================================
  // Receiver control
  // ==========================================================================

  edrx_state_e          state;
  logic                 sfd_entry;
  logic                 sfd_expiry;
  logic                 sfd_arm;
  logic                 data_clk_en;
  logic                 demod_abort;
  logic                 phr_bit_valid;
  logic                 rs_start;
  logic                 rs_abort;
  logic                 rs_bit_valid;
  logic                 rate_hi;
  logic                 payload;
  logic                 term_req;
  logic                 stream_busy;
  logic                 fp_done;
  logic                 ref_load;

  logic                 sfd_match;
  logic                 sfd_mark;
  logic                 sfd_near;
  logic [CHIP_W-1:0]    sfd_bound;
  logic [CHIP_W-1:0]    sfd_stamp;
  logic [15:0][WEIGHT_W-1:0] act_weight;
  logic [DRIFT_W-1:0]   act_drift;
  logic [BIN_W-1:0]     act_first;

  logic                 bit_valid;
  logic                 bit_value;
  logic                 phr_done;
  logic                 phr_ok;
  logic                 phr_corrected;
  logic [18:0]          phr_bits;
  logic                 phr_rate_hi;
  logic [6:0]           phr_length;
  logic                 byte_valid;
  logic [7:0]           byte_data;
  logic                 byte_last;
  logic                 byte_error;

  assign ref_load = fp_done && srch_run;

  edrx_ctrl u_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_enable      (cfg_enable),
    .cfg_busy        (cfg_busy),
    .sfd_timeout     (cfg.sfd_timeout),
    .bus_valid       (bus_valid),
    .det_hit_valid   (det_valid && det_hit),
    .fp_done         (ref_load),
    .sfd_match       (sfd_match),
    .sfd_near        (sfd_near),
    .demod_bit_valid (bit_valid),
    .phr_done        (phr_done),
    .phr_ok          (phr_ok),
    .phr_rate_hi     (phr_rate_hi),
    .phr_length      (phr_length),
    .stream_busy     (stream_busy),
    .state           (state),
    .sfd_entry       (sfd_entry),
    .sfd_expiry      (sfd_expiry),
    .srch_run        (srch_run),
    .core_idle       (core_idle),
    .sfd_arm         (sfd_arm),
    .data_clk_en     (data_clk_en),
    .demod_abort     (demod_abort),
    .phr_bit_valid   (phr_bit_valid),
    .rs_start        (rs_start),
    .rs_abort        (rs_abort),
    .rs_bit_valid    (rs_bit_valid),
    .rate_hi         (rate_hi),
    .payload         (payload),
    .term_req        (term_req)
  );

  // ==========================================================================
  // Channel profile and first path
  // ==========================================================================

  logic                 prof_new;
  logic [BIN_W-1:0]     act_phase;
  logic [CHIP_W-1:0]    act_grp_chip;
  logic [DRIFT_W-1:0]   prof_drift;
  logic                 fp_rd_en;
  logic [7:0]           fp_rd_addr;
  logic [31:0]          fp_rd_data;
  logic [BIN_W-1:0]     fp_first;
  logic [15:0][WEIGHT_W-1:0] fp_weight;

  edrx_chan_prof u_chan_prof (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .run           (srch_run),
    .drift         (cfg.drift),
    .det_valid     (det_valid),
    .det_hit       (det_hit),
    .det_phase     (det_phase),
    .det_hyp       (det_hyp),
    .det_grp_chip  (det_grp_chip),
    .win_valid     (win_valid),
    .win_addr      (win_addr),
    .win_data      (win_data),
    .win_last      (win_last),
    .prof_p0_en    (prof_p0_en),
    .prof_p0_we    (prof_p0_we),
    .prof_p0_addr  (prof_p0_addr),
    .prof_p0_wdata (prof_p0_wdata),
    .prof_p1_en    (prof_p1_en),
    .prof_p1_addr  (prof_p1_addr),
    .prof_p1_rdata (prof_p1_rdata),
    .rd_en         (fp_rd_en),
    .rd_addr       (fp_rd_addr),
    .rd_data       (fp_rd_data),
    .prof_new      (prof_new),
    .act_phase     (act_phase),
    .act_grp_chip  (act_grp_chip),
    .act_drift     (prof_drift)
  );

  edrx_first_path u_first_path (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (prof_new),
    .abort     (!srch_run),
    .phase     (act_phase),
    .fp_frac   (cfg.fp_frac),
    .fp_floor  (cfg.fp_floor),
    .rd_en     (fp_rd_en),
    .rd_addr   (fp_rd_addr),
    .rd_data   (fp_rd_data),
    .done      (fp_done),
    .first     (fp_first),
    .weight    (fp_weight)
  );

  // ==========================================================================
  // SFD detector
  // ==========================================================================

  edrx_sfd u_sfd (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .code_mag     (cfg.code_mag),
    .fp_frac      (cfg.fp_frac),
    .arm          (sfd_arm),
    .enable       (cfg_enable),
    .ref_load     (ref_load),
    .ref_grp_chip (act_grp_chip),
    .ref_first    (fp_first),
    .ref_phase    (act_phase),
    .ref_drift    (prof_drift),
    .ref_weight   (fp_weight),
    .bus_valid    (bus_valid),
    .bus_energy   (bus_energy),
    .bus_chip     (bus_chip),
    .sfd_match    (sfd_match),
    .sfd_mark     (sfd_mark),
    .sfd_near     (sfd_near),
    .sfd_bound    (sfd_bound),
    .sfd_stamp    (sfd_stamp),
    .act_weight   (act_weight),
    .act_drift    (act_drift),
    .act_first    (act_first)
  );

  // ==========================================================================
  // Data phase, on its own gated clock
  // ==========================================================================

  logic   data_clk;

  edrx_clk_gate u_data_gate (
    .clk       (clk),
    .enable    (data_clk_en),
    .test_mode (test_mode),
    .gclk      (data_clk)
  );

  edrx_demod u_demod (
    .clk        (data_clk),
    .rst_n      (rst_n),
    .start      (sfd_match),
    .start_chip (sfd_bound),
    .abort      (demod_abort),
    .scr_seed   (cfg.scr_seed),
    .drift      (act_drift),
    .weight     (act_weight),
    .rate_hi    (rate_hi),
    .dly_valid  (dly_valid),
    .dly_energy (dly_energy),
    .dly_chip   (dly_chip),
    .bit_valid  (bit_valid),
    .bit_value  (bit_value)
  );

  edrx_phr u_phr (
    .clk        (data_clk),
    .rst_n      (rst_n),
    .start      (sfd_mark),
    .bit_valid  (phr_bit_valid),
    .bit_value  (bit_value),
    .done       (phr_done),
    .ok         (phr_ok),
    .corrected  (phr_corrected),
    .bits       (phr_bits),
    .rate_hi    (phr_rate_hi),
    .length     (phr_length)
  );

  edrx_rs_dec u_rs_dec (
    .clk        (data_clk),
    .rst_n      (rst_n),
    .start      (rs_start),
    .length     (phr_length),
    .abort      (rs_abort),
    .bit_valid  (rs_bit_valid),
    .bit_value  (bit_value),
    .byte_valid (byte_valid),
    .byte_data  (byte_data),
    .byte_last  (byte_last),
    .byte_error (byte_error)
  );

  // ==========================================================================
  // Byte output
  // ==========================================================================

  edrx_byte_out u_byte_out (
    .clk          (clk),
    .rst_n        (rst_n),
    .sfd_mark     (sfd_mark),
    .sfd_stamp    (sfd_stamp),
    .payload      (payload),
    .byte_valid   (byte_valid),
    .byte_data    (byte_data),
    .byte_last    (byte_last),
    .byte_error   (byte_error),
    .term_req     (term_req),
    .stream_busy  (stream_busy),
    .rx_data      (rx_data),
    .rx_valid     (rx_valid),
    .rx_last      (rx_last),
    .rx_error     (rx_error),
    .rx_sfd       (rx_sfd),
    .rx_timestamp (rx_timestamp)
  );

  // ==========================================================================
  // Status
  // ==========================================================================

  logic                 stat_det_hit;
  logic [BIN_W-1:0]     stat_det_phase;
  logic [HYP_W-1:0]     stat_det_hyp;
  logic [CORR_W-1:0]    stat_det_peak;
  logic [SUM_W-1:0]     stat_det_sum;
  logic [7:0]           stat_search_last;
  logic [7:0]           stat_search_max;
  logic [18:0]          stat_phr_bits;
  logic                 stat_phr_ok;
  logic                 stat_phr_corrected;
  logic [15:0]          stat_frames;
  logic [15:0]          stat_errors;
  logic [15:0]          stat_detections;
  logic [15:0]          stat_sfd_timeouts;
  logic                 stat_sfd_entry;
  logic                 stat_sfd_expiry;

  // The detection fields load once a pass, behind a gate of their own
  logic stat_clk;

  edrx_clk_gate u_stat_gate (
    .clk       (clk),
    .enable    (det_valid),
    .test_mode (test_mode),
    .gclk      (stat_clk)
  );

  always_ff @(posedge stat_clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_det_hit     <= 1'b0;
      stat_det_phase   <= '0;
      stat_det_hyp     <= '0;
      stat_det_peak    <= '0;
      stat_det_sum     <= '0;
      stat_search_last <= '0;
      stat_search_max  <= '0;
    end else begin
      stat_det_hit     <= det_hit;
      stat_det_phase   <= det_phase;
      stat_det_hyp     <= det_hyp;
      stat_det_peak    <= det_peak;
      stat_det_sum     <= det_sum;
      stat_search_last <= det_cycles;
      if (det_cycles > stat_search_max) begin
        stat_search_max <= det_cycles;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_phr_bits      <= '0;
      stat_phr_ok        <= 1'b0;
      stat_phr_corrected <= 1'b0;
      stat_frames        <= '0;
      stat_errors        <= '0;
      stat_detections    <= '0;
      stat_sfd_timeouts  <= '0;
      stat_sfd_entry     <= 1'b0;
      stat_sfd_expiry    <= 1'b0;
    end else begin
      if ((state == STATE_PHR) && phr_done) begin
        stat_phr_bits      <= phr_bits;
        stat_phr_ok        <= phr_ok;
        stat_phr_corrected <= phr_corrected;
      end

      if (rx_valid && rx_last) begin
        stat_frames <= stat_frames + 16'd1;
        if (rx_error) begin
          stat_errors <= stat_errors + 16'd1;
        end
      end

      // The timeout's next state waits for the SFD match compare, which
      // leaves no room for the increment in the same cycle, so each state
      // change is counted one cycle after it.
      stat_sfd_entry  <= sfd_entry;
      stat_sfd_expiry <= sfd_expiry;

      if (stat_sfd_entry) begin
        stat_detections <= stat_detections + 16'd1;
      end

      if (stat_sfd_expiry) begin
        stat_sfd_timeouts <= stat_sfd_timeouts + 16'd1;
      end
    end
  end

  always_comb begin
    status               = '0;
    status.state         = state;
    status.det_hit       = stat_det_hit;
    status.det_phase     = stat_det_phase;
    status.det_hyp       = stat_det_hyp;
    status.det_peak      = stat_det_peak;
    status.det_sum       = stat_det_sum;
    status.search_last   = stat_search_last;
    status.search_max    = stat_search_max;
    status.fp_bin        = act_first;
    status.timestamp     = rx_timestamp;
    status.phr_bits      = stat_phr_bits;
    status.phr_ok        = stat_phr_ok;
    status.phr_corrected = stat_phr_corrected;
    status.frame_count   = stat_frames;
    status.error_count   = stat_errors;
    status.detections    = stat_detections;
    status.sfd_timeouts  = stat_sfd_timeouts;
  end

endmodule
