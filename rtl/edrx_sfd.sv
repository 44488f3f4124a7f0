// ============================================================================
// edrx_sfd.sv : SFD symbol energies, decisions and marker
// ============================================================================

module edrx_sfd
  import edrx_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic [CODE_LEN-1:0]         code_mag,
  input  logic [7:0]                  fp_frac,
  input  logic                        arm,
  input  logic                        enable,

  // reference of the newly active profile
  input  logic                        ref_load,
  input  logic [CHIP_W-1:0]           ref_grp_chip,
  input  logic [BIN_W-1:0]            ref_first,
  input  logic [BIN_W-1:0]            ref_phase,
  input  logic [DRIFT_W-1:0]          ref_drift,
  input  logic [15:0][WEIGHT_W-1:0]   ref_weight,

  // bus stage
  input  logic                        bus_valid,
  input  logic [WORD_W-1:0]           bus_energy,
  input  logic [CHIP_W-1:0]           bus_chip,

  // match and frame reference
  output logic                        sfd_match,
  output logic                        sfd_mark,
  output logic                        sfd_near,
  output logic [CHIP_W-1:0]           sfd_bound,
  output logic [CHIP_W-1:0]           sfd_stamp,
  output logic [15:0][WEIGHT_W-1:0]   act_weight,
  output logic [DRIFT_W-1:0]          act_drift,
  output logic [BIN_W-1:0]            act_first
);

  localparam int                 POS_W        = 10;
  localparam int                 WSUM_W       = 12;
  localparam int                 ESUM_W       = 17;
  localparam int                 AVG_W        = 18;
  localparam logic [CHIP_W-1:0]  SWITCH_CHIPS = CHIP_W'(248);
  localparam logic [4:0]         LEAD_CYCLES  = 5'd16;
  localparam logic [6:0]         SFD_HISTORY  = 7'b0101100;
  localparam int                 TOTAL_W      = 8;
  localparam int                 WORK_W       = ESUM_W + TOTAL_W + 1;
  localparam logic [4:0]         SCALE_MUL    = 5'd8;
  localparam logic [4:0]         SCALE_DIV    = 5'd25;
  localparam int                 CARRY_LIMIT  = 4;
  localparam logic [CHIP_W-1:0]  ARM_REACH    = CHIP_W'(NUM_BINS);
  localparam logic [CHIP_W-1:0]  SWITCH_REACH = CHIP_W'(NUM_BINS);
  localparam int                 PATH_W       = 10;
  localparam int                 ZERO_W       = 14;
  localparam int                 ZWORD_W      = 8;

  // ==========================================================================
  // Boundary steppers
  // ==========================================================================

  // w3_bound, w3_frac and w3_drift hold the end of the symbol in progress on
  // the grid in use. The walker follows the grid of a newly active profile
  // until it takes over.
  logic [CHIP_W-1:0]    w3_bound;
  logic [6:0]           w3_frac;
  logic [DRIFT_W-1:0]   w3_drift;
  logic [CHIP_W-1:0]    walk_bound;
  logic [6:0]           walk_frac;
  logic [DRIFT_W-1:0]   walk_drift;

  logic signed [8:0]    grid_sum;
  logic [CHIP_W-1:0]    grid_len;
  logic [CHIP_W-1:0]    grid_next;
  logic signed [8:0]    walk_sum;
  logic [CHIP_W-1:0]    walk_len;
  logic [CHIP_W-1:0]    walk_next;

  assign grid_sum = $signed({2'b00, w3_frac}) + $signed({{2{w3_drift[DRIFT_W-1]}}, w3_drift});
  assign walk_sum = $signed({2'b00, walk_frac}) + $signed({{2{walk_drift[DRIFT_W-1]}}, walk_drift});

  always_comb begin
    if (grid_sum[8]) begin
      grid_len = CHIP_W'(NUM_BINS - 1);
    end else if (grid_sum[7]) begin
      grid_len = CHIP_W'(NUM_BINS + 1);
    end else begin
      grid_len = CHIP_W'(NUM_BINS);
    end

    if (walk_sum[8]) begin
      walk_len = CHIP_W'(NUM_BINS - 1);
    end else if (walk_sum[7]) begin
      walk_len = CHIP_W'(NUM_BINS + 1);
    end else begin
      walk_len = CHIP_W'(NUM_BINS);
    end
  end

  assign grid_next = w3_bound + grid_len;
  assign walk_next = walk_bound + walk_len;

  // The walk starts at symbol 32, the first after the group, with
  // o(32) = floor((28d + 64) / 128).
  logic signed [11:0]   init_acc;
  logic [CHIP_W-1:0]    init_offset;
  logic [CHIP_W-1:0]    init_bound;

  assign init_acc    = 12'sd64 + ($signed({{5{ref_drift[DRIFT_W-1]}}, ref_drift}) <<< 5) - ($signed({{5{ref_drift[DRIFT_W-1]}}, ref_drift}) <<< 2);
  assign init_offset = CHIP_W'($signed(init_acc >>> 7));
  assign init_bound  = ref_grp_chip + CHIP_W'(SYMS_PER_SEG * SEGS_PER_GRP * NUM_BINS) + CHIP_W'(ref_first) + init_offset;

  // ==========================================================================
  // Word pipeline, stage D3: symbol in progress
  // ==========================================================================

  // D3, D2 and D1 describe the third, second and first word still to come on
  // the bus, and all three advance with every bus word. A boundary is fixed
  // once its word leaves D3.
  logic [CHIP_W-1:0]    w3_chip;
  logic [CHIP_W-1:0]    w3_chip_next;
  logic [CHIP_W-1:0]    w3_start;
  logic [CHIP_W-1:0]    w3_hold_end;
  logic                 w3_track;
  logic                 w3_bound_ok;
  logic                 switch_pending;
  logic                 w3_stepped;
  logic                 w3_step_late;
  logic [CHIP_W-1:0]    closing_bound;
  logic [CHIP_W-1:0]    closing_start;
  logic                 closing_fresh;

  logic [CHIP_W-1:0]    w3_rem;
  logic [CHIP_W-1:0]    chip_step;
  logic                 w3_close;
  logic                 w3_advance_close;

  // w3_rem holds w3_bound - w3_chip as a register of its own, so that the
  // close test, which loads most of the stage, reads no subtraction.
  assign w3_close         = w3_bound_ok && (w3_rem[CHIP_W-1:4] == '0) && (w3_rem[3:0] <= 4'd8);
  assign w3_advance_close = bus_valid && w3_close;

  // Profile switch
  logic                 walk_busy;
  logic [4:0]           walk_count;
  logic                 walk_waited;
  logic                 switch_defer;
  logic                 move_late;
  logic                 move_early;

  logic [CHIP_W-1:0]    open_chip;
  logic [CHIP_W-1:0]    walk_target;
  logic [CHIP_W-1:0]    walk_gap;
  logic [CHIP_W-1:0]    walk_ahead;
  logic [CHIP_W-1:0]    next_ahead;
  logic [CHIP_W-1:0]    end_ahead;
  logic                 walk_behind;
  logic                 walk_open;
  logic                 end_open;
  logic                 decide;
  logic                 install_arm;
  logic                 install_now;
  logic                 install_late;
  logic                 defer_now;
  logic                 move_ok;
  logic                 move_late_ok;
  logic                 move_early_ok;
  logic                 ahead_late;
  logic                 ahead_early;
  logic                 carry_ok;
  logic                 carry_install;
  logic                 fresh_install;
  logic                 switch_carried;

  // First chip whose word has not left D3 by the next cycle. Both targets
  // are registered sums, so that each compare is one subtraction deep.
  assign open_chip   = bus_valid ? w3_chip_next : w3_chip;
  assign chip_step   = bus_valid ? CHIP_W'(CHIPS_PER_WORD) : '0;
  assign walk_target = w3_track ? w3_hold_end : w3_chip;
  assign walk_gap    = walk_bound - walk_target;
  assign walk_behind = walk_gap[CHIP_W-1];
  assign walk_ahead  = walk_bound - open_chip;
  assign next_ahead  = walk_next - open_chip;
  assign walk_open   = !walk_ahead[CHIP_W-1];

  // A switch boundary ends the symbol in progress, so it is in time only
  // while the word that holds the chip before it is still open. Otherwise
  // that word would leave D3 unclosed and the match would come a word late.
  assign end_ahead   = walk_bound + ~open_chip;
  assign end_open    = !end_ahead[CHIP_W-1];

  // The walk must have settled by the lead. While tracking, a symbol that
  // closes just then restarts it, and its new target is far in time.
  assign decide        = walk_busy && !switch_defer && (walk_count == LEAD_CYCLES) && !ref_load;
  assign install_arm   = decide && !w3_track;
  assign install_now   = decide && w3_track && !w3_advance_close && !walk_behind && end_open;
  assign defer_now     = decide && w3_track && !w3_advance_close && !walk_behind && !end_open;
  assign install_late  = walk_busy && switch_defer && !w3_bound_ok && !walk_behind && !ref_load;
  assign carry_install = (install_now || install_late) && carry_ok;
  assign fresh_install = (install_now || install_late) && !carry_ok;

  // A move lands on the end of the symbol in progress, which a carried
  // switch keeps and a fresh one replaces.
  assign move_ok       = w3_track && (w3_bound_ok || carry_install) && !fresh_install &&
                         !(switch_pending && !switch_carried);
  assign move_late_ok  = move_ok && !ahead_late;
  assign move_early_ok = move_ok && !ahead_early;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w3_chip        <= CHIP_W'(2 * CHIPS_PER_WORD);
      w3_chip_next   <= CHIP_W'(3 * CHIPS_PER_WORD);
      w3_track       <= 1'b0;
      w3_bound_ok    <= 1'b0;
      switch_pending <= 1'b0;
      switch_carried <= 1'b0;
      switch_defer   <= 1'b0;
      walk_busy      <= 1'b0;
      walk_count     <= '0;
      walk_waited    <= 1'b0;
    end else begin
      if (bus_valid) begin
        w3_chip      <= w3_chip_next;
        w3_chip_next <= w3_chip_next + CHIP_W'(CHIPS_PER_WORD);
      end

      if (!arm && !ref_load) begin
        w3_track       <= 1'b0;
        w3_bound_ok    <= 1'b0;
        switch_pending <= 1'b0;
        switch_carried <= 1'b0;
        switch_defer   <= 1'b0;
        walk_busy      <= 1'b0;
        walk_count     <= '0;
        walk_waited    <= 1'b0;
      end else begin
        if (ref_load) begin
          walk_busy   <= 1'b1;
          walk_count  <= 5'd1;
          walk_waited <= 1'b0;
        end else if (walk_busy && (walk_count != LEAD_CYCLES)) begin
          walk_count <= walk_count + 5'd1;
        end

        if (decide) begin
          walk_waited <= 1'b1;
        end

        if (install_arm || install_now || install_late) begin
          walk_busy      <= 1'b0;
          switch_defer   <= 1'b0;
          w3_bound_ok    <= 1'b1;
          switch_pending <= 1'b1;
          switch_carried <= carry_install;
        end else if (defer_now) begin
          switch_defer <= 1'b1;
        end else if (w3_advance_close) begin
          w3_track       <= 1'b1;
          w3_bound_ok    <= !switch_defer;
          switch_pending <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ref_load) begin
      walk_bound <= init_bound;
      walk_frac  <= init_acc[6:0];
      walk_drift <= ref_drift;
    end else if (walk_busy && (walk_behind || (install_arm && !walk_open))) begin
      walk_bound <= walk_next;
      walk_frac  <= walk_sum[6:0];
    end

    if (install_arm && !walk_open) begin
      w3_bound <= walk_next;
      w3_rem   <= next_ahead;
      w3_frac  <= walk_sum[6:0];
      w3_drift <= walk_drift;
    end else if (install_arm || fresh_install) begin
      w3_bound <= walk_bound;
      w3_rem   <= walk_ahead;
      w3_frac  <= walk_frac;
      w3_drift <= walk_drift;
    end else if (w3_advance_close) begin
      w3_bound <= grid_next;
      w3_rem   <= w3_rem + grid_len - chip_step;
      w3_frac  <= grid_sum[6:0];
    end else begin
      if (carry_install) begin
        w3_frac  <= walk_frac;
        w3_drift <= walk_drift;
      end
      if (move_late_ok && move_late) begin
        w3_bound <= w3_bound + CHIP_W'(1);
        w3_rem   <= w3_rem + CHIP_W'(1) - chip_step;
      end else if (move_early_ok && move_early) begin
        w3_bound <= w3_bound - CHIP_W'(1);
        w3_rem   <= w3_rem - CHIP_W'(1) - chip_step;
      end else begin
        w3_rem <= w3_rem - chip_step;
      end
    end

    if (install_arm || install_now || install_late) begin
      w3_stepped   <= 1'b0;
      w3_step_late <= 1'b0;
    end else if (w3_advance_close) begin
      w3_stepped   <= grid_len != CHIP_W'(NUM_BINS);
      w3_step_late <= grid_len == CHIP_W'(NUM_BINS + 1);
    end
  end

  // Registers that load only at a close, behind a gate of their own
  logic close_clk;

  edrx_clk_gate u_close_gate (
    .clk       (clk),
    .enable    (w3_advance_close),
    .test_mode (test_mode),
    .gclk      (close_clk)
  );

  always_ff @(posedge close_clk) begin
    w3_start      <= w3_bound;
    w3_hold_end   <= w3_bound + SWITCH_CHIPS;
    closing_bound <= w3_bound;
    closing_start <= w3_start;
    closing_fresh <= switch_pending && !switch_carried;
  end

  assign sfd_bound = closing_bound;

  // ==========================================================================
  // Lookahead of the loop and timing carried across a switch
  // ==========================================================================

  // A move decided after symbol m lands on the end of symbol m + 1. The
  // flags say whether one of symbols m + 1 to m + 3 ends with a drift step,
  // from the grid of the last close. An install does not change them, so
  // that a move taken into the carry is judged on the old grid.
  logic                 close_seen;
  logic signed [9:0]    ahead_sum;

  assign ahead_sum = $signed({3'b000, w3_frac}) + ($signed({{3{w3_drift[DRIFT_W-1]}}, w3_drift}) <<< 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_seen  <= 1'b0;
      ahead_late  <= 1'b0;
      ahead_early <= 1'b0;
    end else begin
      close_seen <= w3_advance_close;
      if (close_seen) begin
        ahead_late  <= (w3_stepped && w3_step_late) || (!ahead_sum[9] && (ahead_sum[8:7] != 2'b00));
        ahead_early <= (w3_stepped && !w3_step_late) || ahead_sum[9];
      end
    end
  end

  // The carry test reads the end that the symbol in progress had when it
  // started, before a move decided after the symbol before it, and the
  // decisions known then, which are those of the three symbols before that.
  logic [CHIP_W-1:0]    start_end;
  logic [2:0]           decided;
  logic                 locked;
  logic [CHIP_W-1:0]    carry_gap;
  logic                 carry_fit;
  logic [3:0]           ref_lead;
  logic [3:0]           act_lead;
  logic signed [4:0]    lead_change;
  logic                 lead_kept;

  assign carry_gap   = start_end - walk_bound;
  assign carry_fit   = (carry_gap[CHIP_W-1:3] == '0) ? (carry_gap[2:0] <= 3'(CARRY_LIMIT)) :
                       (carry_gap[CHIP_W-1:3] == '1) && (carry_gap[2:0] >= 3'(8 - CARRY_LIMIT));
  assign ref_lead    = 4'(ref_phase - ref_first);
  assign lead_change = $signed({1'b0, ref_lead}) - $signed({1'b0, act_lead});
  assign lead_kept   = (lead_change >= -5'sd1) && (lead_change <= 5'sd1);
  assign carry_ok    = locked && carry_fit && lead_kept;

  always_ff @(posedge close_clk) begin
    start_end <= grid_next;
  end

  // ==========================================================================
  // Stage D2: position of chip 0 and code bits
  // ==========================================================================

  logic [CHIP_W-1:0]    w3_offset;
  logic                 w3_far;
  logic [5:0]           w3_code_pos;
  logic [6:0]           w3_code_next;
  logic [5:0]           w3_code_prev;
  logic [63:0]          code_ext;

  logic [3:0]           d2_phase;
  logic                 d2_sig_prev;
  logic                 d2_sig0;
  logic                 d2_sig1;
  logic                 d2_count0;
  logic                 d2_count1;
  logic                 d2_bound;
  logic                 d2_track;
  logic [3:0]           d2_rem;
  logic                 d2_switch;
  logic                 d2_step;
  logic                 d2_step_late;

  assign w3_offset    = w3_chip - w3_start;
  assign w3_far       = |w3_offset[CHIP_W-1:POS_W];
  assign w3_code_pos  = w3_offset[POS_W-1:4];
  assign w3_code_next = {1'b0, w3_code_pos} + 7'd1;
  assign w3_code_prev = w3_code_pos - 6'd1;
  assign code_ext     = {{(64-CODE_LEN){1'b0}}, code_mag};

  // Word clock of D2, D1 and stage 3
  logic word_clk;

  edrx_clk_gate u_word_gate (
    .clk       (clk),
    .enable    (bus_valid),
    .test_mode (test_mode),
    .gclk      (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      d2_bound  <= 1'b0;
      d2_track  <= 1'b0;
      d2_switch <= 1'b0;
      d2_step   <= 1'b0;
      d2_step_late <= 1'b0;
      d2_count0 <= 1'b0;
      d2_count1 <= 1'b0;
    end else begin
      d2_bound  <= w3_close;
      d2_track  <= w3_track;
      d2_switch <= w3_close && switch_pending;
      d2_step   <= w3_close && w3_stepped;
      d2_step_late <= w3_step_late;
      d2_count0 <= w3_track && !w3_far && (w3_code_pos < 6'(CODE_LEN));
      d2_count1 <= w3_track && !w3_far && (w3_code_next < 7'(CODE_LEN));
    end
  end

  always_ff @(posedge word_clk) begin
    d2_phase    <= w3_offset[3:0];
    d2_sig_prev <= (w3_code_pos != '0) && code_ext[w3_code_prev];
    d2_sig0     <= code_ext[w3_code_pos];
    d2_sig1     <= code_ext[w3_code_next[5:0]];
    d2_rem      <= w3_rem[3:0];
  end

  // ==========================================================================
  // Stage D1: chip weights and classes
  // ==========================================================================

  // Beside its own weight, each chip takes the signal weights of the offsets
  // one and two chips on either side, for the windows moved early and late.
  logic [7:0][WEIGHT_W-1:0]   d1_weight;
  logic [7:0][WEIGHT_W-1:0]   d1_early;
  logic [7:0][WEIGHT_W-1:0]   d1_late;
  logic [7:0][WEIGHT_W-1:0]   d1_early2;
  logic [7:0][WEIGHT_W-1:0]   d1_late2;
  logic [7:0]                 d1_sig;
  logic [7:0]                 d1_partb;
  logic [7:0][4:0]            d1_path;
  logic [7:0]                 d1_zero;
  logic                       d1_bound;
  logic                       d1_close;

  logic [7:0][WEIGHT_W-1:0]   chip_weight;
  logic [7:0][WEIGHT_W-1:0]   chip_early;
  logic [7:0][WEIGHT_W-1:0]   chip_late;
  logic [7:0][WEIGHT_W-1:0]   chip_early2;
  logic [7:0][WEIGHT_W-1:0]   chip_late2;
  logic [7:0]                 chip_sig;
  logic [7:0]                 chip_partb;
  logic [7:0][4:0]            chip_path;
  logic [7:0]                 chip_zero;
  logic [15:0][WEIGHT_W-1:0]  next_weight;

  assign next_weight = d2_switch ? ref_weight : act_weight;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [4:0] phase_sum;
      logic [4:0] phase_prev;
      logic [4:0] phase_next;
      logic [4:0] phase_prev2;
      logic [4:0] phase_next2;
      logic [2:0] partb_pos;
      logic       counted;
      logic       sig_prev;
      logic       sig_next;
      logic       sig_prev2;
      logic       sig_next2;
      phase_sum     = {1'b0, d2_phase} + 5'(i);
      phase_prev    = phase_sum - 5'd1;
      phase_next    = phase_sum + 5'd1;
      phase_prev2   = phase_sum - 5'd2;
      phase_next2   = phase_sum + 5'd2;
      partb_pos     = 3'(4'(i) - d2_rem);
      counted       = phase_sum[4] ? d2_count1 : d2_count0;
      sig_next      = phase_next[4] ? d2_sig1 : d2_sig0;
      sig_next2     = phase_next2[4] ? d2_sig1 : d2_sig0;
      if (phase_sum == '0) begin
        sig_prev = d2_sig_prev;
      end else begin
        sig_prev = phase_prev[4] ? d2_sig1 : d2_sig0;
      end
      if (phase_sum < 5'd2) begin
        sig_prev2 = d2_sig_prev;
      end else begin
        sig_prev2 = phase_prev2[4] ? d2_sig1 : d2_sig0;
      end
      chip_partb[i] = d2_bound && (4'(i) >= d2_rem);
      if (chip_partb[i]) begin
        chip_weight[i] = next_weight[partb_pos];
        chip_sig[i]    = code_mag[0];
        chip_early[i]  = code_mag[0] ? next_weight[4'(partb_pos) + 4'd1] : '0;
        chip_late[i]   = (code_mag[0] && (partb_pos != '0)) ? next_weight[partb_pos - 3'd1] : '0;
        chip_early2[i] = code_mag[0] ? next_weight[4'(partb_pos) + 4'd2] : '0;
        chip_late2[i]  = (code_mag[0] && (partb_pos >= 3'd2)) ? next_weight[partb_pos - 3'd2] : '0;
        chip_zero[i]   = !code_mag[0];
        chip_path[i]   = '0;
        for (int j = 0; j <= 2; j++) begin
          chip_path[i][j+2] = code_mag[0] && (partb_pos == 3'(j));
        end
      end else begin
        chip_weight[i] = counted ? act_weight[phase_sum[3:0]] : '0;
        chip_sig[i]    = phase_sum[4] ? d2_sig1 : d2_sig0;
        chip_early[i]  = (counted && sig_next) ? act_weight[phase_next[3:0]] : '0;
        chip_late[i]   = (counted && sig_prev) ? act_weight[phase_prev[3:0]] : '0;
        chip_early2[i] = (counted && sig_next2) ? act_weight[phase_next2[3:0]] : '0;
        chip_late2[i]  = (counted && sig_prev2) ? act_weight[phase_prev2[3:0]] : '0;
        chip_zero[i]   = counted && !chip_sig[i];
        chip_path[i]   = '0;
        for (int j = 0; j <= 2; j++) begin
          chip_path[i][j+2] = counted && chip_sig[i] && (phase_sum[3:0] == 4'(j));
        end
        chip_path[i][0] = d2_count1 && d2_sig1 && (phase_sum == 5'd14);
        chip_path[i][1] = d2_count1 && d2_sig1 && (phase_sum == 5'd15);
      end
    end
  end

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      d1_bound <= 1'b0;
      d1_close <= 1'b0;
    end else begin
      d1_bound <= d2_bound;
      d1_close <= d2_bound && d2_track;
    end
  end

  always_ff @(posedge word_clk) begin
    d1_weight <= chip_weight;
    d1_early  <= chip_early;
    d1_late   <= chip_late;
    d1_early2 <= chip_early2;
    d1_late2  <= chip_late2;
    d1_sig    <= chip_sig;
    d1_partb  <= chip_partb;
  end

  // The path and zero sums are read only by the stamp of a match. A match
  // needs the first decision and seven more in the history, which clears
  // whenever arm is low, so arm has then been high for seven symbols, far
  // longer than these four stages take to fill. Their stages are therefore
  // clocked only under arm.
  logic path_word_clk;
  logic path_sum_clk;
  logic path_acc_clk;

  edrx_clk_gate u_path_word_gate (
    .clk       (clk),
    .enable    (bus_valid && arm),
    .test_mode (test_mode),
    .gclk      (path_word_clk)
  );

  always_ff @(posedge path_word_clk) begin
    d1_path <= chip_path;
    d1_zero <= chip_zero;
  end

  // Active profile
  logic act_load;
  logic act_clk;

  assign act_load = bus_valid && d2_switch;

  edrx_clk_gate u_act_gate (
    .clk       (clk),
    .enable    (act_load),
    .test_mode (test_mode),
    .gclk      (act_clk)
  );

  always_ff @(posedge act_clk) begin
    act_weight <= ref_weight;
    act_drift  <= w3_drift;
  end

  always_ff @(posedge act_clk or negedge rst_n) begin
    if (!rst_n) begin
      act_first <= '0;
      act_lead  <= '0;
    end else begin
      act_first <= ref_first;
      act_lead  <= ref_lead;
    end
  end

  // ==========================================================================
  // Weight sums
  // ==========================================================================

  logic [7:0][4:0]       pair_total;
  logic [3:0][5:0]       quad_total;
  logic [1:0][6:0]       half_total;
  logic [TOTAL_W-1:0]    ref_total;
  logic [TOTAL_W-1:0]    act_total;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      pair_total[j] = 5'(ref_weight[2*j]) + 5'(ref_weight[2*j+1]);
    end
    for (int j = 0; j < 4; j++) begin
      quad_total[j] = 6'(pair_total[2*j]) + 6'(pair_total[2*j+1]);
    end
    for (int j = 0; j < 2; j++) begin
      half_total[j] = 7'(quad_total[2*j]) + 7'(quad_total[2*j+1]);
    end
  end

  // ref_weight holds from ref_load until the switch, which comes at least
  // three cycles later, so the registered sum has settled by then.
  always_ff @(posedge clk) begin
    ref_total <= TOTAL_W'(half_total[0]) + TOTAL_W'(half_total[1]);
  end

  always_ff @(posedge act_clk) begin
    act_total <= ref_total;
  end

  // ==========================================================================
  // Stage 3: weighted chip energies
  // ==========================================================================

  logic [7:0][8:0]          s3_product;
  logic [7:0][8:0]          s3_early;
  logic [7:0][8:0]          s3_late;
  logic [7:0][8:0]          s3_early2;
  logic [7:0][8:0]          s3_late2;
  logic [7:0]               s3_sig;
  logic [7:0]               s3_partb;
  logic [7:0][ENERGY_W-1:0] s3_zero;
  logic [4:0][ENERGY_W-1:0] s3_path_a;
  logic [4:0][ENERGY_W-1:0] s3_path_b;
  logic [4:0][ENERGY_W-1:0] chip_path_a;
  logic [4:0][ENERGY_W-1:0] chip_path_b;
  logic                     s3_valid;
  logic                     s3_bound;
  logic                     s3_close;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_bound <= 1'b0;
      s3_close <= 1'b0;
    end else begin
      s3_valid <= bus_valid;
      s3_bound <= bus_valid && d1_bound;
      s3_close <= bus_valid && d1_close;
    end
  end

  // Path chips of one offset are 16 apart, so each part of a word holds at
  // most one, and a plain OR selects it.
  always_comb begin
    chip_path_a = '0;
    chip_path_b = '0;
    for (int j = 0; j < 5; j++) begin
      for (int i = 0; i < 8; i++) begin
        if (d1_path[i][j] && !d1_partb[i]) begin
          chip_path_a[j] = chip_path_a[j] | bus_energy[ENERGY_W*i +: ENERGY_W];
        end
        if (d1_path[i][j] && d1_partb[i]) begin
          chip_path_b[j] = chip_path_b[j] | bus_energy[ENERGY_W*i +: ENERGY_W];
        end
      end
    end
  end

  // Stage 3 loads with its bus word and stage 4 one cycle later. Outside a
  // word both hold, which is safe because their data is read only under
  // s3_valid and s4_valid.
  always_ff @(posedge word_clk) begin
    for (int i = 0; i < 8; i++) begin
      s3_product[i] <= 9'(d1_weight[i]) * 9'(bus_energy[ENERGY_W*i +: ENERGY_W]);
      s3_early[i]   <= 9'(d1_early[i]) * 9'(bus_energy[ENERGY_W*i +: ENERGY_W]);
      s3_late[i]    <= 9'(d1_late[i]) * 9'(bus_energy[ENERGY_W*i +: ENERGY_W]);
      s3_early2[i]  <= 9'(d1_early2[i]) * 9'(bus_energy[ENERGY_W*i +: ENERGY_W]);
      s3_late2[i]   <= 9'(d1_late2[i]) * 9'(bus_energy[ENERGY_W*i +: ENERGY_W]);
    end
    s3_sig   <= d1_sig;
    s3_partb <= d1_partb;
  end

  always_ff @(posedge path_word_clk) begin
    for (int i = 0; i < 8; i++) begin
      s3_zero[i] <= d1_zero[i] ? bus_energy[ENERGY_W*i +: ENERGY_W] : '0;
    end
    s3_path_a <= chip_path_a;
    s3_path_b <= chip_path_b;
  end

  // ==========================================================================
  // Stage 4: word sums by symbol part and code position
  // ==========================================================================

  logic [WSUM_W-1:0]   s4_sig_a;
  logic [WSUM_W-1:0]   s4_sig_b;
  logic [WSUM_W-1:0]   s4_noise_a;
  logic [WSUM_W-1:0]   s4_noise_b;
  logic [WSUM_W-1:0]   s4_early_a;
  logic [WSUM_W-1:0]   s4_early_b;
  logic [WSUM_W-1:0]   s4_late_a;
  logic [WSUM_W-1:0]   s4_late_b;
  logic [WSUM_W-1:0]   s4_early2_a;
  logic [WSUM_W-1:0]   s4_early2_b;
  logic [WSUM_W-1:0]   s4_late2_a;
  logic [WSUM_W-1:0]   s4_late2_b;
  logic [4:0][ENERGY_W-1:0] s4_path_a;
  logic [4:0][ENERGY_W-1:0] s4_path_b;
  logic [ZWORD_W-1:0]  s4_zero_a;
  logic [ZWORD_W-1:0]  s4_zero_b;
  logic                s4_valid;
  logic                s4_bound;
  logic                s4_close;

  logic [WSUM_W-1:0]   word_sig_a;
  logic [WSUM_W-1:0]   word_sig_b;
  logic [WSUM_W-1:0]   word_noise_a;
  logic [WSUM_W-1:0]   word_noise_b;
  logic [WSUM_W-1:0]   word_early_a;
  logic [WSUM_W-1:0]   word_early_b;
  logic [WSUM_W-1:0]   word_late_a;
  logic [WSUM_W-1:0]   word_late_b;
  logic [WSUM_W-1:0]   word_early2_a;
  logic [WSUM_W-1:0]   word_early2_b;
  logic [WSUM_W-1:0]   word_late2_a;
  logic [WSUM_W-1:0]   word_late2_b;
  logic [ZWORD_W-1:0]  word_zero_a;
  logic [ZWORD_W-1:0]  word_zero_b;

  always_comb begin
    word_sig_a   = '0;
    word_sig_b   = '0;
    word_noise_a = '0;
    word_noise_b = '0;
    word_early_a = '0;
    word_early_b = '0;
    word_late_a  = '0;
    word_late_b  = '0;
    word_early2_a = '0;
    word_early2_b = '0;
    word_late2_a  = '0;
    word_late2_b  = '0;
    word_zero_a   = '0;
    word_zero_b   = '0;
    for (int i = 0; i < 8; i++) begin
      if (s3_partb[i]) begin
        word_zero_b = word_zero_b + ZWORD_W'(s3_zero[i]);
      end else begin
        word_zero_a = word_zero_a + ZWORD_W'(s3_zero[i]);
      end
      if (s3_partb[i]) begin
        word_early_b  = word_early_b + WSUM_W'(s3_early[i]);
        word_late_b   = word_late_b + WSUM_W'(s3_late[i]);
        word_early2_b = word_early2_b + WSUM_W'(s3_early2[i]);
        word_late2_b  = word_late2_b + WSUM_W'(s3_late2[i]);
      end else begin
        word_early_a  = word_early_a + WSUM_W'(s3_early[i]);
        word_late_a   = word_late_a + WSUM_W'(s3_late[i]);
        word_early2_a = word_early2_a + WSUM_W'(s3_early2[i]);
        word_late2_a  = word_late2_a + WSUM_W'(s3_late2[i]);
      end
      if (s3_sig[i] && !s3_partb[i]) begin
        word_sig_a = word_sig_a + WSUM_W'(s3_product[i]);
      end
      if (s3_sig[i] && s3_partb[i]) begin
        word_sig_b = word_sig_b + WSUM_W'(s3_product[i]);
      end
      if (!s3_sig[i] && !s3_partb[i]) begin
        word_noise_a = word_noise_a + WSUM_W'(s3_product[i]);
      end
      if (!s3_sig[i] && s3_partb[i]) begin
        word_noise_b = word_noise_b + WSUM_W'(s3_product[i]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_bound <= 1'b0;
      s4_close <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_bound <= s3_bound;
      s4_close <= s3_close;
    end
  end

  logic sum_clk;

  edrx_clk_gate u_sum_gate (
    .clk       (clk),
    .enable    (s3_valid),
    .test_mode (test_mode),
    .gclk      (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    s4_sig_a   <= word_sig_a;
    s4_sig_b   <= word_sig_b;
    s4_noise_a <= word_noise_a;
    s4_noise_b <= word_noise_b;
    s4_early_a <= word_early_a;
    s4_early_b <= word_early_b;
    s4_late_a  <= word_late_a;
    s4_late_b  <= word_late_b;
    s4_early2_a <= word_early2_a;
    s4_early2_b <= word_early2_b;
    s4_late2_a  <= word_late2_a;
    s4_late2_b  <= word_late2_b;
  end

  edrx_clk_gate u_path_sum_gate (
    .clk       (clk),
    .enable    (s3_valid && arm),
    .test_mode (test_mode),
    .gclk      (path_sum_clk)
  );

  always_ff @(posedge path_sum_clk) begin
    s4_path_a <= s3_path_a;
    s4_path_b <= s3_path_b;
    s4_zero_a <= word_zero_a;
    s4_zero_b <= word_zero_b;
  end

  // ==========================================================================
  // Stage 5: symbol energy, decision and marker
  // ==========================================================================

  logic [ESUM_W-1:0]   acc_sig;
  logic [ESUM_W-1:0]   acc_noise;
  logic [ESUM_W-1:0]   acc_early;
  logic [ESUM_W-1:0]   acc_late;
  logic [ESUM_W-1:0]   acc_early2;
  logic [ESUM_W-1:0]   acc_late2;
  logic [ESUM_W-1:0]   sym_sig;
  logic [ESUM_W-1:0]   sym_early;
  logic [ESUM_W-1:0]   sym_late;
  logic [ESUM_W-1:0]   sym_early2;
  logic [ESUM_W-1:0]   sym_late2;
  logic [ESUM_W-1:0]   sym_noise;
  logic [AVG_W-1:0]    threshold;
  logic [ESUM_W-1:0]   ref_avg;
  logic [ESUM_W-1:0]   noise_avg;
  logic                preamble_clear;
  logic                sym_bit;
  logic                sig_bit;
  logic                early_bit;
  logic                late_bit;
  logic                early2_bit;
  logic                late2_bit;
  logic [4:0][PATH_W-1:0] acc_path;
  logic [4:0][PATH_W-1:0] sym_path;
  logic [ZERO_W-1:0]   acc_zero;
  logic [ZERO_W-1:0]   sym_zero;

  assign sym_sig   = acc_sig + ESUM_W'(s4_sig_a);
  assign sym_noise = acc_noise + ESUM_W'(s4_noise_a);
  assign sym_early = acc_early + ESUM_W'(s4_early_a);
  assign sym_late  = acc_late + ESUM_W'(s4_late_a);
  assign sym_early2 = acc_early2 + ESUM_W'(s4_early2_a);
  assign sym_late2  = acc_late2 + ESUM_W'(s4_late2_a);
  assign sig_bit   = {1'b0, sym_sig} > threshold;
  assign early_bit = {1'b0, sym_early} > threshold;
  assign late_bit  = {1'b0, sym_late} > threshold;
  assign early2_bit = {1'b0, sym_early2} > threshold;
  assign late2_bit  = {1'b0, sym_late2} > threshold;
  assign sym_bit   = sig_bit || early_bit || late_bit || early2_bit || late2_bit;
  assign sfd_match = s4_close && sfd_near && arm && enable && sym_bit && preamble_clear;
  assign sym_zero  = acc_zero + ZERO_W'(s4_zero_a);

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      sym_path[j] = acc_path[j] + PATH_W'(s4_path_a[j]);
    end
  end

  // Symbol sums
  logic acc_clk;

  edrx_clk_gate u_acc_gate (
    .clk       (clk),
    .enable    (s4_valid),
    .test_mode (test_mode),
    .gclk      (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    if (s4_bound) begin
      acc_sig   <= ESUM_W'(s4_sig_b);
      acc_noise <= ESUM_W'(s4_noise_b);
      acc_early <= ESUM_W'(s4_early_b);
      acc_late  <= ESUM_W'(s4_late_b);
      acc_early2 <= ESUM_W'(s4_early2_b);
      acc_late2  <= ESUM_W'(s4_late2_b);
    end else begin
      acc_sig   <= sym_sig;
      acc_noise <= sym_noise;
      acc_early <= sym_early;
      acc_late  <= sym_late;
      acc_early2 <= sym_early2;
      acc_late2  <= sym_late2;
    end
  end

  edrx_clk_gate u_path_acc_gate (
    .clk       (clk),
    .enable    (s4_valid && arm),
    .test_mode (test_mode),
    .gclk      (path_acc_clk)
  );

  always_ff @(posedge path_acc_clk) begin
    if (s4_bound) begin
      acc_zero <= ZERO_W'(s4_zero_b);
      for (int j = 0; j < 5; j++) begin
        acc_path[j] <= PATH_W'(s4_path_b[j]);
      end
    end else begin
      acc_zero <= sym_zero;
      acc_path <= sym_path;
    end
  end

  // ==========================================================================
  // First path of the matching symbol
  // ==========================================================================

  // The stamp registers load at every close and are read only with the
  // marker, so their clock gate follows s4_close rather than the deeper
  // sfd_match. Index j holds the path at offset j - 2.
  logic [4:0][PATH_W-1:0] stamp_path;
  logic [PATH_W:0]      stamp_zero;
  logic [PATH_W-1:0]    stamp_limit;
  logic [PATH_W+7:0]    path_limit;
  logic [CHIP_W-1:0]    stamp_base;
  logic                 stamp_fresh;
  logic [4:0][4:0]      path_ge;
  logic [4:0]           path_top;
  logic [PATH_W-1:0]    path_max;
  logic [4:0]           path_ok;
  logic signed [2:0]    path_offset;

  // Largest path sum, from all pairs at once
  always_comb begin
    path_ge  = '0;
    path_max = '0;
    for (int j = 0; j < 5; j++) begin
      for (int k = j + 1; k < 5; k++) begin
        path_ge[j][k] = sym_path[j] >= sym_path[k];
      end
    end
    for (int j = 0; j < 5; j++) begin
      path_top[j] = 1'b1;
      for (int k = 0; k < 5; k++) begin
        if (k > j) begin
          path_top[j] = path_top[j] && path_ge[j][k];
        end
        if (k < j) begin
          path_top[j] = path_top[j] && !path_ge[k][j];
        end
      end
      if (path_top[j]) begin
        path_max = path_max | sym_path[j];
      end
    end
  end

  // A sum P passes when 256 P > FP_FRAC x Pmax, so the product's low byte
  // never decides and is dropped.
  assign path_limit = (PATH_W+8)'(fp_frac) * (PATH_W+8)'(path_max);

  logic stamp_load;
  logic stamp_clk;

  assign stamp_load = s4_close;

  edrx_clk_gate u_stamp_gate (
    .clk       (clk),
    .enable    (stamp_load),
    .test_mode (test_mode),
    .gclk      (stamp_clk)
  );

  // A symbol that closed on a new grid without carried timing is stamped
  // with that grid's boundary.
  always_ff @(posedge stamp_clk) begin
    stamp_path  <= sym_path;
    stamp_zero  <= (PATH_W+1)'(sym_zero >> 3);
    stamp_limit <= PATH_W'(path_limit >> 8);
    stamp_base  <= closing_fresh ? closing_bound : closing_start + CHIP_W'(NUM_BINS);
    stamp_fresh <= closing_fresh;
  end

  // First qualifying offset, earliest first
  always_comb begin
    path_offset = '0;
    for (int j = 0; j < 5; j++) begin
      path_ok[j] = (stamp_path[j] > stamp_limit) && ({1'b0, stamp_path[j]} > stamp_zero);
    end
    for (int j = 4; j >= 0; j--) begin
      if (path_ok[j] && !stamp_fresh) begin
        path_offset = 3'(j - 2);
      end
    end
  end

  assign sfd_stamp = stamp_base + {{(CHIP_W-3){path_offset[2]}}, path_offset};

  logic                dec_load;
  logic                dec_clk;
  logic                dec_valid;
  logic                dec_bit;
  logic [ESUM_W-1:0]   dec_sig;
  logic [ESUM_W-1:0]   dec_noise;
  logic [ESUM_W-1:0]   dec_early;
  logic [ESUM_W-1:0]   dec_late;
  logic [ESUM_W-1:0]   dec_early2;
  logic [ESUM_W-1:0]   dec_late2;
  logic                dec_early2_top;
  logic                dec_late2_top;
  logic [ESUM_W-1:0]   dec_early_side;
  logic [ESUM_W-1:0]   dec_late_side;
  logic                dec_early_top;
  logic                dec_late_top;
  logic [ESUM_W:0]     dec_bar;
  logic [ESUM_W-1:0]   dec_peak;

  assign dec_load = s4_close && arm;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sfd_mark  <= 1'b0;
      dec_valid <= 1'b0;
    end else begin
      sfd_mark  <= sfd_match;
      dec_valid <= dec_load;
    end
  end

  // The decision registers load only for a decision, the cycle before
  // dec_valid. They are read under dec_valid and, through loop_up and
  // loop_down, under loop_valid one cycle later.
  edrx_clk_gate u_dec_gate (
    .clk       (clk),
    .enable    (dec_load),
    .test_mode (test_mode),
    .gclk      (dec_clk)
  );

  always_ff @(posedge dec_clk) begin
    dec_bit       <= sym_bit;
    dec_sig       <= sym_sig;
    dec_noise     <= sym_noise;
    dec_early     <= sym_early;
    dec_late      <= sym_late;
    dec_early2    <= sym_early2;
    dec_late2     <= sym_late2;
    dec_early2_top <= sym_early2 > sym_early;
    dec_late2_top  <= sym_late2 > sym_late;
  end

  // Each side is the larger of its two windows, and R follows the largest
  // of the five energies.
  assign dec_early_side = dec_early2_top ? dec_early2 : dec_early;
  assign dec_late_side  = dec_late2_top ? dec_late2 : dec_late;
  assign dec_early_top  = dec_early_side > dec_sig;
  assign dec_late_top   = (dec_late_side > dec_sig) && (dec_late_side > dec_early_side);
  assign dec_bar        = (ESUM_W+1)'(dec_sig) + (ESUM_W+1)'(dec_sig >> 4);

  always_comb begin
    if (dec_late_top) begin
      dec_peak = dec_late_side;
    end else if (dec_early_top) begin
      dec_peak = dec_early_side;
    end else begin
      dec_peak = dec_sig;
    end
  end

  // ==========================================================================
  // Rescale at a profile switch
  // ==========================================================================

  // The scale starts after the last symbol under the old weights has updated
  // the averages. It multiplies by W' in 8 cycles and divides by W in 17
  // (restoring, remainder in the upper bits), so the threshold and guard have
  // settled 30 cycles after that decision, and the next one is 61 words away.
  logic                 scale_armed;
  logic [4:0]           scale_count;
  logic [TOTAL_W-1:0]   scale_factor;
  logic [TOTAL_W-1:0]   scale_divisor;
  logic [WORK_W-1:0]    ref_work;
  logic [WORK_W-1:0]    noise_work;

  logic                 scale_mul;
  logic                 scale_div;
  logic                 scale_done;
  logic [WORK_W-1:0]    ref_addend;
  logic [WORK_W-1:0]    noise_addend;
  logic [TOTAL_W:0]     ref_shifted;
  logic [TOTAL_W:0]     noise_shifted;
  logic [TOTAL_W+1:0]   ref_trial;
  logic [TOTAL_W+1:0]   noise_trial;

  assign scale_mul     = (scale_count != '0) && (scale_count <= SCALE_MUL);
  assign scale_div     = (scale_count > SCALE_MUL) && (scale_count <= SCALE_DIV);
  assign scale_done    = scale_count == SCALE_DIV + 5'd1;
  assign ref_addend    = scale_factor[TOTAL_W-1] ? WORK_W'(ref_avg) : '0;
  assign noise_addend  = scale_factor[TOTAL_W-1] ? WORK_W'(noise_avg) : '0;
  assign ref_shifted   = ref_work[WORK_W-2:ESUM_W-1];
  assign noise_shifted = noise_work[WORK_W-2:ESUM_W-1];
  assign ref_trial     = {1'b0, ref_shifted} - {2'b00, scale_divisor};
  assign noise_trial   = {1'b0, noise_shifted} - {2'b00, scale_divisor};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_armed <= 1'b0;
      scale_count <= '0;
    end else if (!arm) begin
      scale_armed <= 1'b0;
      scale_count <= '0;
    end else begin
      if (bus_valid && d2_switch && d2_track) begin
        scale_armed <= 1'b1;
      end else if (dec_valid) begin
        scale_armed <= 1'b0;
      end

      if (dec_valid && scale_armed) begin
        scale_count <= 5'd1;
      end else if (scale_done) begin
        scale_count <= '0;
      end else if (scale_count != '0) begin
        scale_count <= scale_count + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bus_valid && d2_switch && d2_track) begin
      scale_factor  <= ref_total;
      scale_divisor <= act_total;
    end else if (scale_mul) begin
      scale_factor <= {scale_factor[TOTAL_W-2:0], 1'b0};
    end

    if (scale_count == 5'd1) begin
      ref_work   <= ref_addend;
      noise_work <= noise_addend;
    end else if (scale_mul) begin
      ref_work   <= {ref_work[WORK_W-2:0], 1'b0} + ref_addend;
      noise_work <= {noise_work[WORK_W-2:0], 1'b0} + noise_addend;
    end else if (scale_div) begin
      ref_work[ESUM_W-1:0]   <= {ref_work[ESUM_W-2:0], !ref_trial[TOTAL_W+1]};
      noise_work[ESUM_W-1:0] <= {noise_work[ESUM_W-2:0], !noise_trial[TOTAL_W+1]};
      ref_work[WORK_W-1:ESUM_W]   <= ref_trial[TOTAL_W+1] ? ref_shifted : ref_trial[TOTAL_W:0];
      noise_work[WORK_W-1:ESUM_W] <= noise_trial[TOTAL_W+1] ? noise_shifted : noise_trial[TOTAL_W:0];
    end
  end

  // ==========================================================================
  // Running averages, threshold and guard
  // ==========================================================================

  logic [AVG_W-1:0]    noise_scaled;
  logic [AVG_W:0]      noise_guard;
  logic                have_ref;
  logic [6:0]          history;
  logic signed [AVG_W-1:0] noise_diff;
  logic signed [AVG_W-1:0] ref_diff;

  assign noise_diff = $signed({1'b0, dec_noise}) - $signed({1'b0, noise_avg});
  assign ref_diff   = $signed({1'b0, dec_peak}) - $signed({1'b0, ref_avg});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_ref <= 1'b0;
      history  <= '1;
      sfd_near <= 1'b0;
    end else begin
      if (!arm) begin
        have_ref <= 1'b0;
        history  <= '1;
      end else if (dec_valid) begin
        have_ref <= 1'b1;
        if (have_ref) begin
          history <= {history[5:0], dec_bit};
        end
      end
      sfd_near <= arm && have_ref && (history == SFD_HISTORY);
    end
  end

  // Decisions for the carry test of a switch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided <= '0;
      locked  <= 1'b0;
    end else if (!arm) begin
      decided <= '0;
      locked  <= 1'b0;
    end else begin
      if (dec_valid && have_ref) begin
        decided <= {decided[1:0], dec_bit};
      end
      if (w3_advance_close) begin
        locked <= |decided;
      end
    end
  end

  logic avg_load;
  logic avg_clk;

  assign avg_load = dec_valid || scale_done;

  edrx_clk_gate u_avg_gate (
    .clk       (clk),
    .enable    (avg_load),
    .test_mode (test_mode),
    .gclk      (avg_clk)
  );

  always_ff @(posedge avg_clk) begin
    if (dec_valid && !have_ref) begin
      ref_avg   <= dec_sig;
      noise_avg <= dec_noise;
    end else if (dec_valid) begin
      noise_avg <= ESUM_W'($signed({1'b0, noise_avg}) + (noise_diff >>> 3));
      if (dec_bit) begin
        ref_avg <= ESUM_W'($signed({1'b0, ref_avg}) + (ref_diff >>> 3));
      end
    end else begin
      ref_avg   <= ref_work[ESUM_W-1:0];
      noise_avg <= noise_work[ESUM_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    noise_scaled <= AVG_W'(noise_avg) + AVG_W'(noise_avg >> 4) + AVG_W'(noise_avg >> 8);
    threshold    <= (AVG_W'(ref_avg) + noise_scaled) >> 1;
    noise_guard  <= (AVG_W+1)'(noise_scaled) + (AVG_W+1)'(noise_scaled >> 2) + (AVG_W+1)'(noise_scaled >> 3);
  end

  // The guard settles one cycle after the threshold. The averages change
  // only after a decision and at the end of a scale, both at least 30 cycles
  // before the next decision, so that decision sees both from the same values.
  always_ff @(posedge clk) begin
    preamble_clear <= (AVG_W+1)'(ref_avg) > noise_guard;
  end

  // ==========================================================================
  // Early/late loop
  // ==========================================================================

  // The count starts again after a symbol that ends at a profile switch,
  // which casts no vote. After a symbol that ends with a drift step, a count
  // that leans the step's way starts again too, because the step moves the
  // window itself. A move is dropped when a drift step the same way in one
  // of the next three symbols already makes it.
  logic                 loop_skip;
  logic                 loop_restart;
  logic                 loop_valid;
  logic                 loop_up;
  logic                 loop_down;
  logic                 step_seen;
  logic                 step_seen_late;
  logic                 loop_stepped;
  logic                 loop_step_late;
  logic signed [2:0]    loop_count;
  logic signed [2:0]    loop_sum;
  logic                 loop_clear;

  assign loop_restart = bus_valid && d2_switch;
  assign loop_sum     = loop_count + (loop_up ? 3'sd1 : (loop_down ? -3'sd1 : 3'sd0));
  assign loop_clear   = loop_stepped && ((loop_sum == '0) || (loop_sum[2] != loop_step_late));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_skip      <= 1'b0;
      loop_valid     <= 1'b0;
      loop_count     <= '0;
      step_seen      <= 1'b0;
      step_seen_late <= 1'b0;
      loop_stepped   <= 1'b0;
      loop_step_late <= 1'b0;
      move_late      <= 1'b0;
      move_early     <= 1'b0;
    end else begin
      if (!arm) begin
        loop_skip <= 1'b0;
      end else if (loop_restart) begin
        loop_skip <= 1'b1;
      end else if (dec_valid) begin
        loop_skip <= 1'b0;
      end

      if (!arm || dec_valid) begin
        step_seen <= 1'b0;
      end else if (bus_valid && d2_step) begin
        step_seen      <= 1'b1;
        step_seen_late <= d2_step_late;
      end

      if (dec_valid) begin
        loop_stepped   <= step_seen;
        loop_step_late <= step_seen_late;
      end

      loop_valid <= arm && dec_valid && have_ref && !loop_skip;
      move_late  <= 1'b0;
      move_early <= 1'b0;

      if (!arm || loop_restart) begin
        loop_count <= '0;
      end else if (loop_valid) begin
        if (loop_clear) begin
          loop_count <= '0;
        end else if (loop_sum == 3'sd3) begin
          loop_count <= '0;
          move_late  <= 1'b1;
        end else if (loop_sum == -3'sd3) begin
          loop_count <= '0;
          move_early <= 1'b1;
        end else begin
          loop_count <= loop_sum;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    loop_up   <= dec_bit && ({1'b0, dec_late_side} > dec_bar) && (dec_late_side > dec_early_side);
    loop_down <= dec_bit && ({1'b0, dec_early_side} > dec_bar) && (dec_early_side > dec_late_side);
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The word pipeline counts chips on its own and must stay with the bus.
  a_word_step: assert property (@(posedge clk) disable iff (!rst_n)
    bus_valid |-> (w3_chip == bus_chip + CHIP_W'(2 * CHIPS_PER_WORD)));
  a_word_next: assert property (@(posedge clk) disable iff (!rst_n)
    w3_chip_next == w3_chip + CHIP_W'(CHIPS_PER_WORD));
  a_word_rem: assert property (@(posedge clk) disable iff (!rst_n)
    w3_bound_ok |-> (w3_rem == w3_bound - w3_chip));

  // A symbol closes on the word that holds its last chip, never on the word
  // that starts at its end.
  a_close_word: assert property (@(posedge clk) disable iff (!rst_n)
    (w3_advance_close && w3_track) |-> (w3_rem[3:0] != '0));

  // The first boundary after arming is the first in time, so the walk must
  // stand within one symbol of the words still open. A symbol is up to 497
  // chips long, and the open chip lies after the walk's last boundary.
  a_arm_first: assert property (@(posedge clk) disable iff (!rst_n)
    install_arm |-> (walk_open ? (walk_ahead <= ARM_REACH) : (next_ahead <= ARM_REACH)));

  // A switch boundary is the first of the new grid 248 chips after the start
  // of the symbol in progress, and it is still ahead of D3. The boundary
  // before it can lie one chip short of that mark, and a symbol is up to 497
  // chips long.
  a_switch_first: assert property (@(posedge clk) disable iff (!rst_n)
    (install_now || install_late) |-> (walk_gap <= SWITCH_REACH) && walk_open);

  // The walk settles within the lead, unless a symbol has just closed and
  // moved its target on by one step, and a switch is deferred only in the
  // cycle that the lead names.
  a_walk_lead: assert property (@(posedge clk) disable iff (!rst_n)
    (decide && !walk_waited && w3_track && !w3_advance_close && !$past(w3_advance_close)) |-> !walk_behind);
  a_defer_cycle: assert property (@(posedge clk) disable iff (!rst_n)
    defer_now |-> !walk_waited);

  // A refresh never arrives while a switch is still in flight.
  a_refresh_apart: assert property (@(posedge clk) disable iff (!rst_n)
    (ref_load && arm && w3_track) |-> !walk_busy && !switch_pending);

  // A loop move lands in the symbol after its decision, far from its end.
  a_move_apart: assert property (@(posedge clk) disable iff (!rst_n)
    (move_late || move_early) |-> !w3_advance_close);
  a_skip_apart: assert property (@(posedge clk) disable iff (!rst_n)
    loop_restart |-> !dec_valid);
  a_ahead_settled: assert property (@(posedge clk) disable iff (!rst_n)
    (move_late || move_early) |-> !close_seen);

  // Every move lands on w3_bound or in the carry, never between a deferred
  // close and its install.
  a_move_kept: assert property (@(posedge clk) disable iff (!rst_n)
    ((move_late || move_early) && w3_track) |-> (w3_bound_ok || install_late));

  // Each part of a word holds at most one chip of a path offset, which the
  // OR select of stage 3 relies on. The path bits of stage D1 hold while arm
  // is low, so the check starts with the first decision.
  logic [4:0][7:0] path_chips_a;
  logic [4:0][7:0] path_chips_b;

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      for (int i = 0; i < 8; i++) begin
        path_chips_a[j][i] = d1_path[i][j] && !d1_partb[i];
        path_chips_b[j][i] = d1_path[i][j] && d1_partb[i];
      end
    end
  end

  for (genvar j = 0; j < 5; j++) begin : g_path_check
    a_path_once: assert property (@(posedge clk) disable iff (!rst_n)
      (bus_valid && have_ref) |-> $onehot0(path_chips_a[j]) && $onehot0(path_chips_b[j]));
  end

  // The marker reads the stamp of the symbol that it closes.
  a_stamp_load: assert property (@(posedge clk) disable iff (!rst_n)
    sfd_mark |-> $past(stamp_load));

  // A scale must be over before the next decision reads the averages.
  a_scale_done: assert property (@(posedge clk) disable iff (!rst_n)
    dec_valid |-> (scale_count == '0));

  // A quotient wider than the averages would be cut, which the bound of the
  // symbol energies rules out.
  a_scale_range: assert property (@(posedge clk) disable iff (!rst_n)
    (scale_count == SCALE_MUL + 5'd1) |-> (ref_work[WORK_W-1:ESUM_W] < {1'b0, scale_divisor}) && (noise_work[WORK_W-1:ESUM_W] < {1'b0, scale_divisor}));

endmodule
