// ============================================================================
// edrx_first_path.sv : first path and window weights
// ============================================================================

module edrx_first_path
  import edrx_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        start,
  input  logic                        abort,
  input  logic [BIN_W-1:0]            phase,
  input  logic [7:0]                  fp_frac,
  input  logic [CORR_W-1:0]           fp_floor,

  // profile reads, data two cycles after the request
  output logic                        rd_en,
  output logic [7:0]                  rd_addr,
  input  logic [31:0]                 rd_data,

  output logic                        done,
  output logic [BIN_W-1:0]            first,
  output logic [15:0][WEIGHT_W-1:0]   weight
);

  localparam int THR_W = 24;

  typedef enum logic [2:0] {
    FP_IDLE   = 3'd0,
    FP_REF    = 3'd1,
    FP_MUL    = 3'd2,
    FP_SCAN   = 3'd3,
    FP_MAX    = 3'd4,
    FP_SHIFT  = 3'd5,
    FP_WEIGHT = 3'd6,
    FP_DONE   = 3'd7
  } fp_state_e;

  fp_state_e              state;
  logic                   issuing;
  logic [4:0]             issue_count;
  logic [4:0]             issue_last;
  logic [BIN_W-1:0]       issue_bin;
  logic [2:0]             tag_valid;
  logic [2:0]             tag_second;
  logic [2:0]             tag_odd;
  logic [2:0][BIN_W-1:0]  tag_bin;
  logic [2:0]             mul_count;
  logic                   hit;

  logic [BIN_W-1:0]       bin_back;
  logic [BIN_W-1:0]       bin_next;
  logic [BIN_W-1:0]       scan_start;
  logic [BIN_W-1:0]       read_bin;
  logic                   drained;

  // ==========================================================================
  // Bin arithmetic modulo 496
  // ==========================================================================

  assign bin_back   = (issue_bin >= BIN_W'(16)) ? issue_bin - BIN_W'(16) : issue_bin + BIN_W'(NUM_BINS - 16);
  assign bin_next   = (issue_bin == BIN_W'(NUM_BINS - 1)) ? '0 : issue_bin + BIN_W'(1);
  assign scan_start = (phase >= BIN_W'(15)) ? phase - BIN_W'(15) : phase + BIN_W'(NUM_BINS - 15);
  assign read_bin   = issue_count[0] ? issue_bin : bin_back;
  assign drained    = !issuing && (tag_valid == '0);

  // ==========================================================================
  // Read requests
  // ==========================================================================

  // Each D(t) takes two reads, C(t - 16) first and then C(t).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en     <= 1'b0;
      tag_valid <= '0;
    end else begin
      rd_en     <= issuing && !abort;
      tag_valid <= {tag_valid[1:0], issuing && !abort};
    end
  end

  always_ff @(posedge clk) begin
    rd_addr    <= read_bin[BIN_W-1:1];
    tag_second <= {tag_second[1:0], issue_count[0]};
    tag_odd    <= {tag_odd[1:0], read_bin[0]};
    tag_bin    <= {tag_bin[1:0], read_bin};
  end

  // ==========================================================================
  // Path difference D(t)
  // ==========================================================================

  logic [CORR_W-1:0]          corr_value;
  logic [CORR_W-1:0]          corr_back;
  logic signed [DIFF_W-1:0]   diff;
  logic [CORR_W-1:0]          diff_pos;
  logic                       diff_ready;

  assign corr_value = tag_odd[2] ? rd_data[16 +: CORR_W] : rd_data[0 +: CORR_W];
  assign diff       = $signed({1'b0, corr_value}) - $signed({1'b0, corr_back});
  assign diff_pos   = diff[DIFF_W-1] ? '0 : diff[CORR_W-1:0];
  assign diff_ready = tag_valid[2] && tag_second[2];

  always_ff @(posedge clk) begin
    if (tag_valid[2] && !tag_second[2]) begin
      corr_back <= corr_value;
    end
  end

  // ==========================================================================
  // Threshold FRAC x D(t_p), shift and add
  // ==========================================================================

  logic signed [THR_W-1:0]    mul_addend;
  logic [7:0]                 mul_frac;
  logic signed [THR_W-1:0]    threshold;
  logic signed [THR_W-1:0]    diff_scaled;
  logic                       above;

  always_ff @(posedge clk) begin
    if (state == FP_REF) begin
      threshold <= '0;
      mul_frac  <= fp_frac;
      if (diff_ready) begin
        mul_addend <= THR_W'(diff);
      end
    end else if (state == FP_MUL) begin
      if (mul_frac[0]) begin
        threshold <= threshold + mul_addend;
      end
      mul_addend <= mul_addend <<< 1;
      mul_frac   <= mul_frac >> 1;
    end
  end

  assign diff_scaled = $signed({diff[DIFF_W-1], diff, 8'b0});
  assign above       = (diff_scaled > threshold) && ($signed({diff[DIFF_W-1], diff}) > $signed({2'b00, fp_floor}));

  // ==========================================================================
  // Largest positive D and weight shift
  // ==========================================================================

  logic [CORR_W-1:0]          diff_max;
  logic [3:0]                 weight_shift;
  logic [CORR_W-1:0]          diff_shifted;
  logic [3:0]                 top_bit;

  always_comb begin
    top_bit = 4'd0;
    for (int b = 4; b < CORR_W; b++) begin
      if (diff_max[b]) begin
        top_bit = 4'(b - 3);
      end
    end
  end

  assign diff_shifted = diff_pos >> weight_shift;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= FP_IDLE;
      issuing     <= 1'b0;
      issue_count <= '0;
      issue_last  <= '0;
      mul_count   <= '0;
      hit         <= 1'b0;
      done        <= 1'b0;
    end else begin
      done <= 1'b0;

      if (issuing) begin
        issue_count <= issue_count + 5'd1;
        if (issue_count == issue_last) begin
          issuing <= 1'b0;
        end
      end

      if (abort) begin
        state   <= FP_IDLE;
        issuing <= 1'b0;
      end else begin
        case (state)
          FP_IDLE: begin
            if (start) begin
              state       <= FP_REF;
              issuing     <= 1'b1;
              issue_count <= '0;
              issue_last  <= 5'd1;
            end
          end

          FP_REF: begin
            if (drained) begin
              state     <= FP_MUL;
              mul_count <= '0;
            end
          end

          FP_MUL: begin
            mul_count <= mul_count + 3'd1;
            if (mul_count == 3'd7) begin
              state       <= FP_SCAN;
              issuing     <= 1'b1;
              issue_count <= '0;
              issue_last  <= 5'd31;
              hit         <= 1'b0;
            end
          end

          FP_SCAN: begin
            if (diff_ready && above) begin
              hit <= 1'b1;
            end
            if (drained) begin
              state       <= FP_MAX;
              issuing     <= 1'b1;
              issue_count <= '0;
              issue_last  <= 5'd31;
            end
          end

          FP_MAX: begin
            if (drained) begin
              state <= FP_SHIFT;
            end
          end

          FP_SHIFT: begin
            state       <= FP_WEIGHT;
            issuing     <= 1'b1;
            issue_count <= '0;
            issue_last  <= 5'd31;
          end

          FP_WEIGHT: begin
            if (drained) begin
              state <= FP_DONE;
            end
          end

          FP_DONE: begin
            state <= FP_IDLE;
            done  <= 1'b1;
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  logic [BIN_W-1:0]   first_work;

  always_ff @(posedge clk) begin
    case (state)
      FP_IDLE: begin
        issue_bin <= phase;
      end
      FP_MUL: begin
        issue_bin <= scan_start;
      end
      FP_SCAN: begin
        if (diff_ready && above && !hit) begin
          first_work <= tag_bin[2];
        end
        if (drained && !hit) begin
          first_work <= phase;
        end
        if (drained) begin
          diff_max <= '0;
        end
      end
      default: begin
      end
    endcase

    if (issuing && issue_count[0]) begin
      issue_bin <= bin_next;
    end
    if (state == FP_SCAN && drained) begin
      issue_bin <= hit ? first_work : phase;
    end
    if (state == FP_SHIFT) begin
      issue_bin    <= first_work;
      weight_shift <= top_bit;
    end

    if (state == FP_MAX && diff_ready && diff_pos > diff_max) begin
      diff_max <= diff_pos;
    end

    if (state == FP_WEIGHT && diff_ready) begin
      weight <= {diff_shifted[WEIGHT_W-1:0], weight[15:1]};
    end
    if (state == FP_DONE && !abort) begin
      first <= first_work;
      if (diff_max == '0) begin
        weight    <= '0;
        weight[0] <= 4'd15;
      end
    end
  end

endmodule
