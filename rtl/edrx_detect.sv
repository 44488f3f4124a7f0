// ============================================================================
// edrx_detect.sv : profile sum, winning lane and threshold test
// ============================================================================

module edrx_detect
  import edrx_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,
  input  logic                              abort,

  // profile of hypothesis 0
  input  logic                              sum_valid,
  input  logic                              sum_first,
  input  logic [3:0][PROF_W-1:0]            sum_bins,
  input  logic [7:0]                        det_ratio,
  input  logic [NUM_HYP-1:0][DRIFT_W-1:0]   drift,

  // lane peaks, stable from start on
  input  logic                              start,
  input  logic [NUM_HYP-1:0][CORR_W-1:0]    peak_value,
  input  logic [NUM_HYP-1:0][8:0]           peak_index,
  input  logic [CHIP_W-1:0]                 grp_chip,
  input  logic [7:0]                        cycles,

  // result
  output logic                              det_valid,
  output logic                              det_hit,
  output logic [BIN_W-1:0]                  det_phase,
  output logic [HYP_W-1:0]                  det_hyp,
  output logic [CORR_W-1:0]                 det_peak,
  output logic [SUM_W-1:0]                  det_sum,
  output logic [7:0]                        det_cycles,
  output logic [CHIP_W-1:0]                 det_grp_chip
);

  localparam int LEVELS = (NUM_HYP > 2) ? $clog2(NUM_HYP) : 1;
  localparam int LEAVES = 1 << LEVELS;

  // ==========================================================================
  // Profile sum
  // ==========================================================================

  logic [11:0]      quad_sum;
  logic             quad_valid;
  logic             quad_first;
  logic             quad_last;
  logic [SUM_W-1:0] profile_sum;

  always_ff @(posedge clk) begin
    quad_sum <= 12'(sum_bins[0]) + 12'(sum_bins[1]) + 12'(sum_bins[2]) + 12'(sum_bins[3]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quad_valid <= 1'b0;
      quad_first <= 1'b0;
      quad_last  <= 1'b0;
    end else begin
      quad_valid <= sum_valid;
      quad_first <= sum_first;
      quad_last  <= quad_valid & ~sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (quad_valid) begin
      profile_sum <= (quad_first ? '0 : profile_sum) + SUM_W'(quad_sum);
    end
  end

  // ==========================================================================
  // Ratio times sum
  // ==========================================================================

  // Shift and add, ratio bit 7 first, in the idle cycles of the unload.
  logic [26:0] ratio_product;
  logic [7:0]  ratio_bits;
  logic [3:0]  ratio_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ratio_count <= 4'd0;
    end else if (quad_last) begin
      ratio_count <= 4'd8;
    end else if (ratio_count != 4'd0) begin
      ratio_count <= ratio_count - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (quad_last) begin
      ratio_bits    <= det_ratio;
      ratio_product <= '0;
    end else if (ratio_count != 4'd0) begin
      ratio_bits    <= {ratio_bits[6:0], 1'b0};
      ratio_product <= {ratio_product[25:0], 1'b0} + (27'(profile_sum) & {27{ratio_bits[7]}});
    end
  end

  // ==========================================================================
  // Winning lane
  // ==========================================================================

  typedef struct packed {
    logic [CORR_W-1:0]  value;
    logic [DRIFT_W-2:0] step;
    logic [HYP_W-1:0]   hyp;
    logic [8:0]         index;
  } candidate_t;

  // Drift step magnitudes, stable outside IDLE
  logic [NUM_HYP-1:0][DRIFT_W-2:0] step_size;

  always_comb begin
    for (int h = 0; h < NUM_HYP; h++) begin
      step_size[h] = drift[h][DRIFT_W-1] ? (DRIFT_W-1)'(-drift[h]) : drift[h][DRIFT_W-2:0];
    end
  end

  // Leaves sit at LEAVES-1 onwards, lane 0 leftmost. The right candidate
  // wins when its peak is larger, or equal with a smaller step, so a tie
  // goes to the smallest step and then to the lower hypothesis. Unused
  // leaves hold zero with the largest step and lose every comparison.
  candidate_t tree [2*LEAVES-1];
  candidate_t node [LEAVES-1];

  always_comb begin
    for (int p = 0; p < LEAVES-1; p++) begin
      tree[p] = node[p];
    end
    for (int h = 0; h < LEAVES; h++) begin
      tree[LEAVES-1+h] = {CORR_W'(0), {(DRIFT_W-1){1'b1}}, HYP_W'(h), 9'd0};
    end
    for (int h = 0; h < NUM_HYP; h++) begin
      tree[LEAVES-1+h] = {peak_value[h], step_size[h], HYP_W'(h), peak_index[h]};
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < LEAVES-1; p++) begin
      if ((tree[2*p+2].value > tree[2*p+1].value) ||
          ((tree[2*p+2].value == tree[2*p+1].value) && (tree[2*p+2].step < tree[2*p+1].step))) begin
        node[p] <= tree[2*p+2];
      end else begin
        node[p] <= tree[2*p+1];
      end
    end
  end

  logic [LEVELS-1:0] tree_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tree_valid <= '0;
    end else if (abort) begin
      tree_valid <= '0;
    end else begin
      tree_valid <= (tree_valid << 1) | LEVELS'(start);
    end
  end

  // ==========================================================================
  // Threshold
  // ==========================================================================

  // index = {step v, tap j, ring i}, offset t = 4 (v + 31 j) + i
  logic                   scale_valid;
  logic [22:0]            scaled_peak;
  logic [CORR_W-1:0]      winner_peak;
  logic [HYP_W-1:0]       winner_hyp;
  logic [BIN_W-1:0]       winner_phase;
  logic [6:0]             winner_unit;

  assign winner_unit = 7'(node[0].index[8:4]) + 7'(node[0].index[3:2]) * 7'd31;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= tree_valid[LEVELS-1] & ~abort;
    end
  end

  always_ff @(posedge clk) begin
    scaled_peak  <= {node[0].value, 9'd0} - {5'd0, node[0].value, 4'd0};
    winner_peak  <= node[0].value;
    winner_hyp   <= node[0].hyp;
    winner_phase <= {winner_unit, node[0].index[1:0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_valid <= 1'b0;
    end else begin
      det_valid <= scale_valid & ~abort;
    end
  end

  // The result registers load once a pass, behind a gate of their own
  logic det_clk;

  edrx_clk_gate u_det_gate (
    .clk       (clk),
    .enable    (scale_valid),
    .test_mode (test_mode),
    .gclk      (det_clk)
  );

  always_ff @(posedge det_clk or negedge rst_n) begin
    if (!rst_n) begin
      det_hit      <= 1'b0;
      det_phase    <= '0;
      det_hyp      <= '0;
      det_peak     <= '0;
      det_sum      <= '0;
      det_cycles   <= '0;
      det_grp_chip <= '0;
    end else begin
      det_hit      <= 27'(scaled_peak) > ratio_product;
      det_phase    <= winner_phase;
      det_hyp      <= winner_hyp;
      det_peak     <= winner_peak;
      det_sum      <= profile_sum;
      det_cycles   <= cycles;
      det_grp_chip <= grp_chip;
    end
  end

endmodule
