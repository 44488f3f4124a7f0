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
  input  logic                        arm,
  input  logic                        enable,

  // reference of the newly active profile
  input  logic                        ref_load,
  input  logic [CHIP_W-1:0]           ref_grp_chip,
  input  logic [BIN_W-1:0]            ref_first,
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
  output logic [15:0][WEIGHT_W-1:0]   act_weight,
  output logic [DRIFT_W-1:0]          act_drift
);

  localparam int                 POS_W       = 10;
  localparam int                 WSUM_W      = 12;
  localparam int                 ESUM_W      = 17;
  localparam int                 AVG_W       = 18;
  localparam logic [CHIP_W-1:0]  LEAD_CHIPS  = CHIP_W'(32);
  localparam logic [CHIP_W-1:0]  HOLD_CHIPS  = CHIP_W'(248);
  localparam logic [6:0]         SFD_HISTORY = 7'b0101100;
  localparam int                 TOTAL_W     = 8;
  localparam int                 WORK_W      = ESUM_W + TOTAL_W + 1;
  localparam logic [4:0]         SCALE_MUL   = 5'd8;
  localparam logic [4:0]         SCALE_DIV   = 5'd25;

  // ==========================================================================
  // Boundary stepper
  // ==========================================================================

  // During the catch-up step_bound walks the new reference forward from the
  // end of its group. Afterwards it holds the boundary that follows w3_bound.
  logic [CHIP_W-1:0]    step_bound;
  logic [6:0]           step_frac;
  logic [DRIFT_W-1:0]   step_drift;
  logic                 step_catch;
  logic                 step_ready;
  logic                 catch_act;
  logic                 catch_behind;
  logic                 catch_stale;

  logic signed [8:0]    frac_sum;
  logic [CHIP_W-1:0]    step_len;
  logic [CHIP_W-1:0]    step_next;
  logic signed [11:0]   init_acc;
  logic [CHIP_W-1:0]    init_offset;
  logic [CHIP_W-1:0]    init_bound;

  assign frac_sum = $signed({2'b00, step_frac}) + $signed({{2{step_drift[DRIFT_W-1]}}, step_drift});

  always_comb begin
    if (frac_sum[8]) begin
      step_len = CHIP_W'(NUM_BINS - 1);
    end else if (frac_sum[7]) begin
      step_len = CHIP_W'(NUM_BINS + 1);
    end else begin
      step_len = CHIP_W'(NUM_BINS);
    end
  end

  assign step_next = step_bound + step_len;

  // The walk starts at symbol 32, the first after the group, with
  // o(32) = floor((28d + 64) / 128).
  assign init_acc    = 12'sd64 + ($signed({{5{ref_drift[DRIFT_W-1]}}, ref_drift}) <<< 5) - ($signed({{5{ref_drift[DRIFT_W-1]}}, ref_drift}) <<< 2);
  assign init_offset = CHIP_W'($signed(init_acc >>> 7));
  assign init_bound  = ref_grp_chip + CHIP_W'(SYMS_PER_SEG * SEGS_PER_GRP * NUM_BINS) + CHIP_W'(ref_first) + init_offset;

  // ==========================================================================
  // Word pipeline, stage D3: symbol in progress
  // ==========================================================================

  // D3, D2 and D1 describe the third, second and first word still to come on
  // the bus, and all three advance with every bus word.
  logic [CHIP_W-1:0]    w3_chip;
  logic [CHIP_W-1:0]    w3_start;
  logic [CHIP_W-1:0]    w3_bound;
  logic                 w3_track;
  logic                 w3_bound_ok;
  logic                 switch_pending;
  logic [CHIP_W-1:0]    closing_bound;

  logic [CHIP_W-1:0]    w3_rem;
  logic                 w3_close;
  logic                 w3_advance_close;
  logic [CHIP_W-1:0]    ahead_word;
  logic [CHIP_W-1:0]    ahead_symbol;
  logic                 need_step;
  logic                 install;
  logic                 step_now;

  assign w3_rem           = w3_bound - w3_chip;
  assign w3_close         = w3_bound_ok && (w3_rem[CHIP_W-1:4] == '0) && (w3_rem[3:0] <= 4'd8);
  assign w3_advance_close = bus_valid && w3_close;

  // The catch-up compares in one cycle and steps or installs in the next, so
  // the lead covers two words of bus progress, and a symbol that closes in
  // between makes the comparison stale.
  assign ahead_word   = step_bound - w3_chip - LEAD_CHIPS;
  assign ahead_symbol = step_bound - w3_start - HOLD_CHIPS;
  assign need_step    = ahead_word[CHIP_W-1] || (w3_track && ahead_symbol[CHIP_W-1]);
  assign install      = step_catch && catch_act && !catch_behind && !catch_stale && !w3_advance_close && !ref_load;
  assign step_now     = (step_catch && catch_act && catch_behind && !ref_load) || install || (w3_advance_close && step_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      catch_act    <= 1'b0;
      catch_behind <= 1'b0;
      catch_stale  <= 1'b0;
    end else if (ref_load || !step_catch) begin
      catch_act    <= 1'b0;
      catch_behind <= 1'b0;
      catch_stale  <= 1'b0;
    end else begin
      catch_act <= !catch_act;
      if (!catch_act) begin
        catch_behind <= need_step;
        catch_stale  <= w3_advance_close;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w3_chip        <= CHIP_W'(2 * CHIPS_PER_WORD);
      w3_track       <= 1'b0;
      w3_bound_ok    <= 1'b0;
      step_catch     <= 1'b0;
      step_ready     <= 1'b0;
      switch_pending <= 1'b0;
    end else begin
      if (bus_valid) begin
        w3_chip <= w3_chip + CHIP_W'(CHIPS_PER_WORD);
      end

      if (!arm && !ref_load) begin
        w3_track       <= 1'b0;
        w3_bound_ok    <= 1'b0;
        step_catch     <= 1'b0;
        step_ready     <= 1'b0;
        switch_pending <= 1'b0;
      end else begin
        if (ref_load) begin
          step_catch <= 1'b1;
          step_ready <= 1'b0;
        end else if (install) begin
          step_catch <= 1'b0;
          step_ready <= 1'b1;
        end

        if (install) begin
          w3_bound_ok    <= 1'b1;
          switch_pending <= 1'b1;
        end else if (w3_advance_close) begin
          w3_track       <= 1'b1;
          w3_bound_ok    <= step_ready;
          switch_pending <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ref_load) begin
      step_bound <= init_bound;
      step_frac  <= init_acc[6:0];
      step_drift <= ref_drift;
    end else if (step_now) begin
      step_bound <= step_next;
      step_frac  <= frac_sum[6:0];
    end

    if (install || w3_advance_close) begin
      w3_bound <= step_bound;
    end

    if (w3_advance_close) begin
      w3_start      <= w3_bound;
      closing_bound <= w3_bound;
    end
  end

  assign sfd_bound = closing_bound;

  // ==========================================================================
  // Stage D2: position of chip 0 and code bits
  // ==========================================================================

  logic [CHIP_W-1:0]    w3_offset;
  logic                 w3_far;
  logic [5:0]           w3_code_pos;
  logic [6:0]           w3_code_next;
  logic [63:0]          code_ext;

  logic [3:0]           d2_phase;
  logic                 d2_sig0;
  logic                 d2_sig1;
  logic                 d2_count0;
  logic                 d2_count1;
  logic                 d2_bound;
  logic                 d2_track;
  logic [3:0]           d2_rem;
  logic                 d2_switch;

  assign w3_offset    = w3_chip - w3_start;
  assign w3_far       = |w3_offset[CHIP_W-1:POS_W];
  assign w3_code_pos  = w3_offset[POS_W-1:4];
  assign w3_code_next = {1'b0, w3_code_pos} + 7'd1;
  assign code_ext     = {{(64-CODE_LEN){1'b0}}, code_mag};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d2_bound  <= 1'b0;
      d2_track  <= 1'b0;
      d2_switch <= 1'b0;
      d2_count0 <= 1'b0;
      d2_count1 <= 1'b0;
    end else if (bus_valid) begin
      d2_bound  <= w3_close;
      d2_track  <= w3_track;
      d2_switch <= w3_close && switch_pending;
      d2_count0 <= w3_track && !w3_far && (w3_code_pos < 6'(CODE_LEN));
      d2_count1 <= w3_track && !w3_far && (w3_code_next < 7'(CODE_LEN));
    end
  end

  always_ff @(posedge clk) begin
    if (bus_valid) begin
      d2_phase <= w3_offset[3:0];
      d2_sig0  <= code_ext[w3_code_pos];
      d2_sig1  <= code_ext[w3_code_next[5:0]];
      d2_rem   <= w3_rem[3:0];
    end
  end

  // ==========================================================================
  // Stage D1: chip weights and classes
  // ==========================================================================

  logic [7:0][WEIGHT_W-1:0]   d1_weight;
  logic [7:0]                 d1_sig;
  logic [7:0]                 d1_partb;
  logic                       d1_bound;
  logic                       d1_close;

  logic [7:0][WEIGHT_W-1:0]   chip_weight;
  logic [7:0]                 chip_sig;
  logic [7:0]                 chip_partb;
  logic [15:0][WEIGHT_W-1:0]  next_weight;

  assign next_weight = d2_switch ? ref_weight : act_weight;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [4:0] phase_sum;
      logic [2:0] partb_pos;
      phase_sum     = {1'b0, d2_phase} + 5'(i);
      partb_pos     = 3'(4'(i) - d2_rem);
      chip_partb[i] = d2_bound && (4'(i) >= d2_rem);
      if (chip_partb[i]) begin
        chip_weight[i] = next_weight[partb_pos];
        chip_sig[i]    = code_mag[0];
      end else begin
        chip_weight[i] = act_weight[phase_sum[3:0]];
        chip_sig[i]    = phase_sum[4] ? d2_sig1 : d2_sig0;
        if (!(phase_sum[4] ? d2_count1 : d2_count0)) begin
          chip_weight[i] = '0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d1_bound <= 1'b0;
      d1_close <= 1'b0;
    end else if (bus_valid) begin
      d1_bound <= d2_bound;
      d1_close <= d2_bound && d2_track;
    end
  end

  always_ff @(posedge clk) begin
    if (bus_valid) begin
      d1_weight <= chip_weight;
      d1_sig    <= chip_sig;
      d1_partb  <= chip_partb;
    end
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
    act_drift  <= step_drift;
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
  logic [7:0]               s3_sig;
  logic [7:0]               s3_partb;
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

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      s3_product[i] <= 9'(d1_weight[i]) * 9'(bus_energy[ENERGY_W*i +: ENERGY_W]);
    end
    s3_sig   <= d1_sig;
    s3_partb <= d1_partb;
  end

  // ==========================================================================
  // Stage 4: word sums by symbol part and code position
  // ==========================================================================

  logic [WSUM_W-1:0]   s4_sig_a;
  logic [WSUM_W-1:0]   s4_sig_b;
  logic [WSUM_W-1:0]   s4_noise_a;
  logic [WSUM_W-1:0]   s4_noise_b;
  logic                s4_valid;
  logic                s4_bound;
  logic                s4_close;

  logic [WSUM_W-1:0]   word_sig_a;
  logic [WSUM_W-1:0]   word_sig_b;
  logic [WSUM_W-1:0]   word_noise_a;
  logic [WSUM_W-1:0]   word_noise_b;

  always_comb begin
    word_sig_a   = '0;
    word_sig_b   = '0;
    word_noise_a = '0;
    word_noise_b = '0;
    for (int i = 0; i < 8; i++) begin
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

  always_ff @(posedge clk) begin
    s4_sig_a   <= word_sig_a;
    s4_sig_b   <= word_sig_b;
    s4_noise_a <= word_noise_a;
    s4_noise_b <= word_noise_b;
  end

  // ==========================================================================
  // Stage 5: symbol energy, decision and marker
  // ==========================================================================

  logic [ESUM_W-1:0]   acc_sig;
  logic [ESUM_W-1:0]   acc_noise;
  logic [ESUM_W-1:0]   sym_sig;
  logic [ESUM_W-1:0]   sym_noise;
  logic [AVG_W-1:0]    threshold;
  logic [ESUM_W-1:0]   ref_avg;
  logic [ESUM_W-1:0]   noise_avg;
  logic                preamble_clear;
  logic                sym_bit;

  assign sym_sig   = acc_sig + ESUM_W'(s4_sig_a);
  assign sym_noise = acc_noise + ESUM_W'(s4_noise_a);
  assign sym_bit   = {1'b0, sym_sig} > threshold;
  assign sfd_match = s4_close && sfd_near && arm && enable && sym_bit && preamble_clear;

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      if (s4_bound) begin
        acc_sig   <= ESUM_W'(s4_sig_b);
        acc_noise <= ESUM_W'(s4_noise_b);
      end else begin
        acc_sig   <= sym_sig;
        acc_noise <= sym_noise;
      end
    end
  end

  logic                dec_valid;
  logic                dec_bit;
  logic [ESUM_W-1:0]   dec_sig;
  logic [ESUM_W-1:0]   dec_noise;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sfd_mark  <= 1'b0;
      dec_valid <= 1'b0;
    end else begin
      sfd_mark  <= sfd_match;
      dec_valid <= s4_close && arm;
    end
  end

  always_ff @(posedge clk) begin
    dec_bit   <= sym_bit;
    dec_sig   <= sym_sig;
    dec_noise <= sym_noise;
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
  assign ref_diff   = $signed({1'b0, dec_sig}) - $signed({1'b0, ref_avg});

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

  always_ff @(posedge clk) begin
    if (dec_valid && !have_ref) begin
      ref_avg   <= dec_sig;
      noise_avg <= dec_noise;
    end else if (dec_valid) begin
      noise_avg <= ESUM_W'($signed({1'b0, noise_avg}) + (noise_diff >>> 3));
      if (dec_bit) begin
        ref_avg <= ESUM_W'($signed({1'b0, ref_avg}) + (ref_diff >>> 3));
      end
    end else if (scale_done) begin
      ref_avg   <= ref_work[ESUM_W-1:0];
      noise_avg <= noise_work[ESUM_W-1:0];
    end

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
  // Checks
  // ==========================================================================

  // The word pipeline counts chips on its own and must stay with the bus.
  a_word_step: assert property (@(posedge clk) disable iff (!rst_n)
    bus_valid |-> (w3_chip == bus_chip + CHIP_W'(2 * CHIPS_PER_WORD)));

  // A scale must be over before the next decision reads the averages.
  a_scale_done: assert property (@(posedge clk) disable iff (!rst_n)
    dec_valid |-> (scale_count == '0));

  // A quotient wider than the averages would be cut, which the bound of the
  // symbol energies rules out.
  a_scale_range: assert property (@(posedge clk) disable iff (!rst_n)
    (scale_count == SCALE_MUL + 5'd1) |-> (ref_work[WORK_W-1:ESUM_W] < {1'b0, scale_divisor}) && (noise_work[WORK_W-1:ESUM_W] < {1'b0, scale_divisor}));

endmodule
