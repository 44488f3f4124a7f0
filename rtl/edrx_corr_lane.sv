// ============================================================================
// edrx_corr_lane.sv : correlation rings and peak of one hypothesis
// ============================================================================

module edrx_corr_lane
  import edrx_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic [CODE_LEN-1:0]       code_mag,

  // step control, common to every lane
  input  logic                      lane_run,
  input  logic                      lane_pass_next,
  input  logic                      lane_feedback,
  input  logic                      peak_load,
  input  logic                      peak_update,
  input  logic [4:0]                peak_step,

  // combined bins 4c to 4c+3
  input  logic [3:0][PROF_W-1:0]    profile,

  // sums leaving the rings
  output logic [3:0][CORR_W-1:0]    tail,

  // lane peak, index {step, tap, ring}
  output logic [CORR_W-1:0]         peak_value,
  output logic [8:0]                peak_index
);

  localparam int NUM_SLOTS = NUM_BINS / 4;
  localparam int TAP_SPACE = NUM_SLOTS / 4;

  // ==========================================================================
  // Lane clock
  // ==========================================================================

  logic lane_clk;

  edrx_clk_gate u_clk_gate (
    .clk       (clk),
    .enable    (lane_run),
    .test_mode (test_mode),
    .gclk      (lane_clk)
  );

  // ==========================================================================
  // Rings
  // ==========================================================================

  function automatic logic [CORR_W-1:0] add_saturate(
    input logic [CORR_W-1:0] sum,
    input logic [PROF_W-1:0] bin
  );
    logic [CORR_W:0] total;
    total = (CORR_W+1)'(sum) + (CORR_W+1)'(bin);
    return total[CORR_W-1:0] | {CORR_W{total[CORR_W]}};
  endfunction

  logic [3:0][NUM_SLOTS-1:0][CORR_W-1:0] ring;
  logic [3:0][NUM_SLOTS-1:0][CORR_W-1:0] ring_next;
  logic [CODE_LEN-1:0]                   tap_on;
  logic                                  feedback_on;

  // Both run on the free clock to keep the lane controls off the adders'
  // paths. The feedback is cut one cycle late, which is still ahead of the
  // first clearing step.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_on      <= '0;
      feedback_on <= 1'b0;
    end else begin
      tap_on      <= code_mag & {CODE_LEN{lane_pass_next}};
      feedback_on <= lane_feedback;
    end
  end

  // The register after slot 4k-1 adds tap k, so slot 0 takes the wrap.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      ring_next[i] = {ring[i][NUM_SLOTS-2:0], ring[i][NUM_SLOTS-1] & {CORR_W{feedback_on}}};
      for (int k = 0; k < CODE_LEN; k++) begin
        ring_next[i][4*k] = add_saturate(ring_next[i][4*k], profile[i] & {PROF_W{tap_on[k]}});
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    ring <= ring_next;
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      tail[i] = ring[i][NUM_SLOTS-1];
    end
  end

  // ==========================================================================
  // Unload into the maximum tree
  // ==========================================================================

  // Tap j reads slot 123 - 31j, so input 4j + i orders the offsets of one
  // step, and the left input wins every tie.
  logic [15:0][CORR_W-1:0] unload_value;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 4; i++) begin
        unload_value[4*j+i] = ring[i][NUM_SLOTS-1-TAP_SPACE*j];
      end
    end
  end

  logic [7:0][CORR_W-1:0] level1_value;
  logic [7:0]             level1_index;
  logic [3:0][CORR_W-1:0] level2_value;
  logic [3:0][1:0]        level2_index;
  logic [1:0][CORR_W-1:0] level3_value;
  logic [1:0][2:0]        level3_index;
  logic [CORR_W-1:0]      level4_value;
  logic [3:0]             level4_index;
  logic                   level1_right[8];
  logic                   level2_right[4];
  logic                   level3_right[2];
  logic                   level4_right;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      level1_right[p] = unload_value[2*p+1] > unload_value[2*p];
    end
    for (int p = 0; p < 4; p++) begin
      level2_right[p] = level1_value[2*p+1] > level1_value[2*p];
    end
    for (int p = 0; p < 2; p++) begin
      level3_right[p] = level2_value[2*p+1] > level2_value[2*p];
    end
    level4_right = level3_value[1] > level3_value[0];
  end

  always_ff @(posedge lane_clk) begin
    for (int p = 0; p < 8; p++) begin
      level1_value[p] <= level1_right[p] ? unload_value[2*p+1] : unload_value[2*p];
      level1_index[p] <= level1_right[p];
    end
    for (int p = 0; p < 4; p++) begin
      level2_value[p] <= level2_right[p] ? level1_value[2*p+1] : level1_value[2*p];
      level2_index[p] <= level2_right[p] ? {1'b1, level1_index[2*p+1]} : {1'b0, level1_index[2*p]};
    end
    for (int p = 0; p < 2; p++) begin
      level3_value[p] <= level3_right[p] ? level2_value[2*p+1] : level2_value[2*p];
      level3_index[p] <= level3_right[p] ? {1'b1, level2_index[2*p+1]} : {1'b0, level2_index[2*p]};
    end
    level4_value <= level4_right ? level3_value[1] : level3_value[0];
    level4_index <= level4_right ? {1'b1, level3_index[1]} : {1'b0, level3_index[0]};
  end

  // ==========================================================================
  // Running peak
  // ==========================================================================

  // A later step holds a lower offset only when it comes from a lower tap.
  logic peak_take;

  assign peak_take = (level4_value > peak_value)
                   | ((level4_value == peak_value) & (level4_index[3:2] < peak_index[3:2]));

  always_ff @(posedge lane_clk) begin
    if (peak_load | (peak_update & peak_take)) begin
      peak_value <= level4_value;
      peak_index <= {peak_step, level4_index};
    end
  end

endmodule
