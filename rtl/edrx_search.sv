// ============================================================================
// edrx_search.sv : search datapath
// ============================================================================

module edrx_search
  import edrx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  edrx_cfg_t             cfg,
  input  logic                  srch_run,

  // bus stage
  input  logic                  bus_valid,
  input  logic [WORD_W-1:0]     bus_energy,
  input  logic [CHIP_W-1:0]     bus_chip,

  // segment banks, group A in 0 to 3, group B in 4 to 7
  output logic [7:0]            seg_p0_en,
  output logic [7:0]            seg_p0_we,
  output logic [7:0][7:0]       seg_p0_addr,
  output logic [7:0][31:0]      seg_p0_wdata,
  input  logic [7:0][31:0]      seg_p0_rdata,
  output logic [7:0]            seg_p1_en,
  output logic [7:0][7:0]       seg_p1_addr,
  input  logic [7:0][31:0]      seg_p1_rdata,

  // group results
  output logic                  grp_last,
  output logic                  det_valid,
  output logic                  det_hit,
  output logic [BIN_W-1:0]      det_phase,
  output logic [HYP_W-1:0]      det_hyp,
  output logic [CORR_W-1:0]     det_peak,
  output logic [SUM_W-1:0]      det_sum,
  output logic [7:0]            det_cycles,
  output logic [CHIP_W-1:0]     det_grp_chip,

  // winner's sums
  output logic                  win_valid,
  output logic [7:0]            win_addr,
  output logic [31:0]           win_data,
  output logic                  win_last
);

  localparam int NUM_SLOTS = NUM_BINS / 4;

  // Pass timing in cycles after the group's last word left the bus stage.
  // Read step 0 reaches the macros at 2, and combined chunk c reaches the
  // lanes at 13 + c (capture, select, window, two chunks ahead, combine).
  localparam int SEQ_READ_START = 1;
  localparam int SEQ_PASS_FIRST = 13;
  localparam int SEQ_PASS_LAST  = SEQ_PASS_FIRST + NUM_SLOTS - 1;
  localparam int SEQ_PEAK_LOAD  = SEQ_PASS_LAST + 5;
  localparam int SEQ_PEAK_LAST  = SEQ_PEAK_LOAD + NUM_SLOTS / 4 - 1;
  localparam int SEQ_DET_START  = SEQ_PEAK_LAST + 1;

  // ==========================================================================
  // Search position
  // ==========================================================================

  logic       run_q;
  logic       run_fall;
  logic       word_accept;
  logic [5:0] word_index;
  logic [2:0] symbol_index;
  logic [1:0] segment_index;
  logic       group_odd;
  logic       word_last;
  logic       group_start;
  logic       group_end;

  assign run_fall    = run_q & ~srch_run;
  assign word_accept = bus_valid & srch_run;
  assign word_last   = word_index == 6'(WORDS_PER_SYM - 1);
  assign group_start = word_accept & (word_index == 6'd0) & (symbol_index == 3'd0) & (segment_index == 2'd0);
  assign group_end   = word_accept & word_last & (symbol_index == 3'd7) & (segment_index == 2'd3);

  // A stopped search holds the position at zero, so the first word after a
  // start is bin 0 of group A.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q         <= 1'b0;
      word_index    <= '0;
      symbol_index  <= '0;
      segment_index <= '0;
      group_odd     <= 1'b0;
    end else begin
      run_q <= srch_run;
      if (!srch_run) begin
        word_index    <= '0;
        symbol_index  <= '0;
        segment_index <= '0;
        group_odd     <= 1'b0;
      end else if (word_accept) begin
        word_index <= word_last ? 6'd0 : word_index + 6'd1;
        if (word_last) begin
          symbol_index <= symbol_index + 3'd1;
          if (symbol_index == 3'd7) begin
            segment_index <= segment_index + 2'd1;
          end
        end
        if (group_end) begin
          group_odd <= ~group_odd;
        end
      end
    end
  end

  logic [CHIP_W-1:0] group_chip;
  logic [CHIP_W-1:0] pass_chip;

  always_ff @(posedge clk) begin
    if (group_start) begin
      group_chip <= bus_chip;
    end
    if (group_end) begin
      pass_chip <= group_chip;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grp_last <= 1'b0;
    end else begin
      grp_last <= group_end;
    end
  end

  // ==========================================================================
  // Pass sequencer
  // ==========================================================================

  typedef enum logic [1:0] {
    SEQ_IDLE  = 2'd0,
    SEQ_PASS  = 2'd1,
    SEQ_CLEAR = 2'd2
  } seq_state_e;

  seq_state_e       seq_state;
  logic [8:0]       seq_count;
  logic [6:0]       clear_step;
  logic             clear_phase;
  logic             stream_on;
  logic [HYP_W-1:0] stream_hyp;
  logic             pass_odd;
  logic             in_pass;

  assign in_pass = (seq_state == SEQ_PASS) & ~run_fall;

  // Reset starts with a clearing revolution. A stop during a pass or a
  // clearing revolution starts a full one again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_state   <= SEQ_CLEAR;
      seq_count   <= '0;
      clear_step  <= '0;
      clear_phase <= 1'b0;
      stream_on   <= 1'b0;
      stream_hyp  <= '0;
      pass_odd    <= 1'b0;
    end else if (run_fall & (seq_state != SEQ_IDLE)) begin
      seq_state   <= SEQ_CLEAR;
      clear_step  <= '0;
      clear_phase <= 1'b0;
      stream_on   <= 1'b0;
    end else begin
      case (seq_state)
        SEQ_IDLE: begin
          if (group_end) begin
            seq_state <= SEQ_PASS;
            seq_count <= '0;
            pass_odd  <= group_odd;
          end
        end
        SEQ_PASS: begin
          seq_count <= seq_count + 9'd1;
          if (det_valid) begin
            seq_state   <= SEQ_CLEAR;
            clear_step  <= '0;
            clear_phase <= 1'b0;
            stream_on   <= det_hit;
            stream_hyp  <= det_hyp;
          end
        end
        default: begin
          clear_phase <= ~clear_phase;
          if (clear_phase) begin
            clear_step <= clear_step + 7'd1;
            if (clear_step == 7'(NUM_SLOTS - 1)) begin
              seq_state <= SEQ_IDLE;
              stream_on <= 1'b0;
            end
          end
        end
      endcase
    end
  end

  // A group takes at least 1,984 cycles, far longer than a pass and its
  // clearing revolution.
  assert property (@(posedge clk) disable iff (!rst_n) !group_end | (seq_state == SEQ_IDLE));

  // ==========================================================================
  // Pass strobes
  // ==========================================================================

  logic       read_start;
  logic       lane_pass_next;
  logic       lane_pass;
  logic       sum_first;
  logic       peak_load;
  logic       peak_update;
  logic [4:0] peak_step;
  logic       det_start;
  logic       lane_run;
  logic       lane_feedback;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_start     <= 1'b0;
      lane_pass_next <= 1'b0;
      lane_pass      <= 1'b0;
      sum_first      <= 1'b0;
      peak_load      <= 1'b0;
      peak_update    <= 1'b0;
      peak_step      <= '0;
      det_start      <= 1'b0;
    end else begin
      read_start     <= in_pass & (seq_count == 9'(SEQ_READ_START - 1));
      lane_pass_next <= in_pass & (seq_count >= 9'(SEQ_PASS_FIRST - 2)) & (seq_count <= 9'(SEQ_PASS_LAST - 2));
      lane_pass      <= lane_pass_next & ~run_fall;
      sum_first      <= in_pass & (seq_count == 9'(SEQ_PASS_FIRST - 1));
      peak_load      <= in_pass & (seq_count == 9'(SEQ_PEAK_LOAD - 1));
      peak_update    <= in_pass & (seq_count >= 9'(SEQ_PEAK_LOAD)) & (seq_count <= 9'(SEQ_PEAK_LAST - 1));
      peak_step      <= 5'(seq_count - 9'(SEQ_PEAK_LOAD - 1));
      det_start      <= in_pass & (seq_count == 9'(SEQ_DET_START - 1));
    end
  end

  // The lanes step every cycle from the first combined chunk until the
  // result is known, and every other cycle while clearing.
  assign lane_run      = ((seq_state == SEQ_PASS) & (seq_count >= 9'(SEQ_PASS_FIRST)))
                       | ((seq_state == SEQ_CLEAR) & clear_phase);
  assign lane_feedback = seq_state != SEQ_CLEAR;

  // Unit u of the sums (offsets 4u to 4u+3) in the last slot of each ring.
  logic [6:0] tail_unit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_unit <= '0;
    end else if (lane_pass) begin
      tail_unit <= '0;
    end else if (lane_run) begin
      tail_unit <= (tail_unit == 7'(NUM_SLOTS - 1)) ? 7'd0 : tail_unit + 7'd1;
    end
  end

  logic [7:0] latency_count;

  // Cycles since the group's last word was at the pins, counted one ahead
  // because the result register adds the last cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_count <= '0;
    end else if (group_end) begin
      latency_count <= 8'd4;
    end else if (latency_count != 8'hff) begin
      latency_count <= latency_count + 8'd1;
    end
  end

  // ==========================================================================
  // Bank groups
  // ==========================================================================

  logic [1:0]            acc_on;
  logic [1:0][1:0]       acc_hold;
  logic [1:0]            group_enable;
  logic [1:0]            group_clk;
  logic [1:0]            group_read_start;
  logic [1:0]            group_read_busy;
  logic [1:0][3:0]       read0_en;
  logic [1:0][3:0][7:0]  read0_addr;
  logic [1:0][3:0]       read1_en;
  logic [1:0][3:0][7:0]  read1_addr;
  logic [1:0][3:0][31:0] read0_data;
  logic [1:0][3:0][31:0] read1_data;
  logic [1:0][3:0][31:0] group_chunk;

  assign acc_on[0]           = srch_run & ~group_odd;
  assign acc_on[1]           = srch_run & group_odd;
  assign group_read_start[0] = read_start & ~pass_odd;
  assign group_read_start[1] = read_start & pass_odd;

  // The accumulate pipeline drains for two cycles after its group closes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_hold <= '0;
    end else begin
      for (int g = 0; g < 2; g++) begin
        acc_hold[g] <= {acc_hold[g][0], acc_on[g]};
      end
    end
  end

  for (genvar g = 0; g < 2; g++) begin : g_group
    assign group_enable[g] = acc_on[g] | (|acc_hold[g]) | group_read_start[g] | group_read_busy[g];

    edrx_clk_gate u_clk_gate (
      .clk       (clk),
      .enable    (group_enable[g]),
      .test_mode (test_mode),
      .gclk      (group_clk[g])
    );

    for (genvar b = 0; b < 4; b++) begin : g_bank
      edrx_seg_acc u_seg_acc (
        .clk        (group_clk[g]),
        .rst_n      (rst_n),
        .acc_valid  (word_accept & (group_odd == 1'(g))),
        .acc_clear  (symbol_index == 3'd0),
        .acc_addr   ({segment_index, word_index}),
        .acc_energy (bus_energy[10*b +: 10]),
        .read0_en   (read0_en[g][b]),
        .read0_addr (read0_addr[g][b]),
        .read1_en   (read1_en[g][b]),
        .read1_addr (read1_addr[g][b]),
        .p0_en      (seg_p0_en[4*g+b]),
        .p0_we      (seg_p0_we[4*g+b]),
        .p0_addr    (seg_p0_addr[4*g+b]),
        .p0_wdata   (seg_p0_wdata[4*g+b]),
        .p0_rdata   (seg_p0_rdata[4*g+b]),
        .p1_en      (seg_p1_en[4*g+b]),
        .p1_addr    (seg_p1_addr[4*g+b]),
        .p1_rdata   (seg_p1_rdata[4*g+b]),
        .read0_data (read0_data[g][b]),
        .read1_data (read1_data[g][b])
      );
    end

    edrx_seg_read u_seg_read (
      .clk           (group_clk[g]),
      .rst_n         (rst_n),
      .start         (group_read_start[g]),
      .abort         (~srch_run),
      .busy          (group_read_busy[g]),
      .read0_en      (read0_en[g]),
      .read0_addr    (read0_addr[g]),
      .read1_en      (read1_en[g]),
      .read1_addr    (read1_addr[g]),
      .read0_data    (read0_data[g]),
      .read1_data    (read1_data[g]),
      .segment_chunk (group_chunk[g])
    );
  end

  // ==========================================================================
  // Segment windows
  // ==========================================================================

  // Segments 2 and 3 arrive one chunk ahead, so their windows are one chunk
  // deeper and use the older five.
  logic [1:0][4:0][31:0] window_low;
  logic [1:0][5:0][31:0] window_high;
  logic [3:0][159:0]     window;
  logic                  pass_on;
  logic                  window_clk;

  // The windows and combiners feed the lanes only through tap_on, which is
  // zero outside a pass, so they are clocked only while a pass runs.
  assign pass_on = seq_state == SEQ_PASS;

  edrx_clk_gate u_window_gate (
    .clk       (clk),
    .enable    (pass_on),
    .test_mode (test_mode),
    .gclk      (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int s = 0; s < 2; s++) begin
      window_low[s]  <= {window_low[s][3:0], group_chunk[pass_odd][s]};
      window_high[s] <= {window_high[s][4:0], group_chunk[pass_odd][s+2]};
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      window[s]   = {window_low[s][0], window_low[s][1], window_low[s][2], window_low[s][3], window_low[s][4]};
      window[s+2] = {window_high[s][1], window_high[s][2], window_high[s][3], window_high[s][4], window_high[s][5]};
    end
  end

  // ==========================================================================
  // Combiners and lanes
  // ==========================================================================

  logic [NUM_HYP-1:0][3:0][PROF_W-1:0]  combined;
  logic [NUM_HYP-1:0][3:0][CORR_W-1:0]  lane_tail;
  logic [NUM_HYP-1:0][CORR_W-1:0]       lane_peak_value;
  logic [NUM_HYP-1:0][8:0]              lane_peak_index;

  for (genvar h = 0; h < NUM_HYP; h++) begin : g_hyp
    edrx_combine u_combine (
      .clk       (clk),
      .enable    (pass_on),
      .test_mode (test_mode),
      .drift     (cfg.drift[h]),
      .window    (window),
      .profile   (combined[h])
    );

    edrx_corr_lane u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_mode      (test_mode),
      .code_mag       (cfg.code_mag),
      .lane_run       (lane_run),
      .lane_pass_next (lane_pass_next),
      .lane_feedback  (lane_feedback),
      .peak_load      (peak_load),
      .peak_update    (peak_update),
      .peak_step      (peak_step),
      .profile        (combined[h]),
      .tail           (lane_tail[h]),
      .peak_value     (lane_peak_value[h]),
      .peak_index     (lane_peak_index[h])
    );
  end

  // ==========================================================================
  // Detection
  // ==========================================================================

  edrx_detect u_detect (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .abort        (~srch_run),
    .sum_valid    (lane_pass),
    .sum_first    (sum_first),
    .sum_bins     (combined[0]),
    .det_ratio    (cfg.det_ratio),
    .drift        (cfg.drift[NUM_HYP-1:0]),
    .start        (det_start),
    .peak_value   (lane_peak_value),
    .peak_index   (lane_peak_index),
    .grp_chip     (pass_chip),
    .cycles       (latency_count),
    .det_valid    (det_valid),
    .det_hit      (det_hit),
    .det_phase    (det_phase),
    .det_hyp      (det_hyp),
    .det_peak     (det_peak),
    .det_sum      (det_sum),
    .det_cycles   (det_cycles),
    .det_grp_chip (det_grp_chip)
  );

  // ==========================================================================
  // Winner's sums
  // ==========================================================================

  // A clearing step holds one unit of four sums at the ring tails for two
  // cycles and shifts at the end of the second. Rings 0 and 1 fill the even
  // word, rings 2 and 3 the odd one.
  logic [3:0][CORR_W-1:0] winner_tail;

  always_comb begin
    winner_tail = '0;
    for (int h = 0; h < NUM_HYP; h++) begin
      if (stream_hyp == HYP_W'(h)) begin
        winner_tail = lane_tail[h];
      end
    end
  end

  logic streaming;

  assign streaming = (seq_state == SEQ_CLEAR) & stream_on & ~run_fall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
      win_addr  <= '0;
      win_data  <= '0;
      win_last  <= 1'b0;
    end else begin
      win_valid <= streaming;
      win_last  <= streaming & clear_phase & (clear_step == 7'(NUM_SLOTS - 1));
      if (streaming) begin
        win_addr <= {tail_unit, clear_phase};
        win_data <= clear_phase ? {2'b00, winner_tail[3], 2'b00, winner_tail[2]}
                                : {2'b00, winner_tail[1], 2'b00, winner_tail[0]};
      end
    end
  end

endmodule
