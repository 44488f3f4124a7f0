// ============================================================================
// edrx_combine.sv : drift shifts and sum of four segments
// ============================================================================

module edrx_combine
  import edrx_pkg::*;
(
  input  logic                          clk,
  input  logic                          enable,
  input  logic                          test_mode,
  input  logic signed [DRIFT_W-1:0]     drift,

  // 20-bin window of each segment, bins 4c-8 to 4c+11, lowest first
  input  logic [3:0][159:0]             window,

  // combined bins 4c to 4c+3
  output logic [3:0][PROF_W-1:0]        profile
);

  // ==========================================================================
  // Clock
  // ==========================================================================

  logic combine_clk;

  edrx_clk_gate u_clk_gate (
    .clk       (clk),
    .enable    (enable),
    .test_mode (test_mode),
    .gclk      (combine_clk)
  );

  // ==========================================================================
  // Shifts
  // ==========================================================================

  // r(s) = floor((s d + 8) / 16) lies within -2s to 2s. Each segment keeps
  // the offset r(s) + 2s into the part of the window that it can reach.
  logic signed [9:0] scaled1;
  logic signed [9:0] scaled2;
  logic signed [9:0] scaled3;
  logic [2:0]        offset1;
  logic [3:0]        offset2;
  logic [3:0]        offset3;

  assign scaled1 = 10'(drift) + 10'sd8;
  assign scaled2 = 10'(drift) * 10'sd2 + 10'sd8;
  assign scaled3 = 10'(drift) * 10'sd3 + 10'sd8;

  always_ff @(posedge combine_clk) begin
    offset1 <= 3'(scaled1 >>> 4) + 3'd2;
    offset2 <= 4'(scaled2 >>> 4) + 4'd4;
    offset3 <= 4'(scaled3 >>> 4) + 4'd6;
  end

  // ==========================================================================
  // Selected bins
  // ==========================================================================

  logic [3:0][31:0] selected;

  assign selected[0] = window[0][64 +: 32];
  assign selected[1] = 32'(window[1][48 +: 64] >> {offset1, 3'b000});
  assign selected[2] = 32'(window[2][32 +: 96] >> {offset2, 3'b000});
  assign selected[3] = 32'(window[3][16 +: 128] >> {offset3, 3'b000});

  // ==========================================================================
  // Sums
  // ==========================================================================

  logic [3:0][8:0] pair_low;
  logic [3:0][8:0] pair_high;

  always_ff @(posedge combine_clk) begin
    for (int i = 0; i < 4; i++) begin
      pair_low[i]  <= 9'(selected[0][8*i +: 8]) + 9'(selected[1][8*i +: 8]);
      pair_high[i] <= 9'(selected[2][8*i +: 8]) + 9'(selected[3][8*i +: 8]);
    end
  end

  always_ff @(posedge combine_clk) begin
    for (int i = 0; i < 4; i++) begin
      profile[i] <= 10'(pair_low[i]) + 10'(pair_high[i]);
    end
  end

endmodule
