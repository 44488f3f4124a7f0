// ============================================================================
// edrx_demod.sv : BPM demodulator with scrambler and early/late loop
// ============================================================================

module edrx_demod (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                start,
  input  logic [23:0]         start_chip,
  input  logic                abort,
  input  logic [14:0]         scr_seed,
  input  logic signed [6:0]   drift,
  input  logic [15:0][3:0]    weight,
  input  logic                rate_hi,
  input  logic                dly_valid,
  input  logic [39:0]         dly_energy,
  input  logic [23:0]         dly_chip,
  output logic                bit_valid,
  output logic                bit_value
);

  localparam int DEPTH        = 8;
  localparam int SPAN         = 11;
  localparam int STEP         = 8;
  localparam int PHR_SYMBOLS  = 19;
  localparam int RATE_SETTLE  = 8;
  localparam int POS_W        = 11;

  localparam logic signed [17:0] FF_WRAP = 18'sd63488;

  // scrambler steps
  function automatic logic [14:0] scramble(input logic [14:0] state, input int steps);
    logic [14:0] next;
    next = state;
    for (int i = 0; i < steps; i++) begin
      next = {next[13:0], next[13] ^ next[14]};
    end
    return next;
  endfunction

  // The hop reads the first three outputs from the symbol's state, which at
  // a 2-chip burst reaches into the next symbol's first output.
  function automatic logic [2:0] hop_of(input logic [14:0] state);
    logic [14:0] later;
    later = scramble(state, 3);
    return {later[0], later[1], later[2]};
  endfunction

  logic stop;

  assign stop = start || abort;

  // ==========================================================================
  // Word buffer
  // ==========================================================================

  // Words are kept by word number, so a window can be read again after the
  // bus has moved on. Every word that a window needs arrives after start,
  // so the buffer needs no reset.
  logic [39:0] buffer_word [DEPTH];
  logic [7:0]  head_word;

  always_ff @(posedge clk) begin
    if (dly_valid) begin
      buffer_word[dly_chip[5:3]] <= dly_energy;
    end
  end

  // The word that holds chip start_chip - 1 comes one cycle after start, so
  // the head is set two words back to keep the issue waiting for it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_word <= '0;
    end else if (dly_valid) begin
      head_word <= dly_chip[10:3];
    end else if (start) begin
      head_word <= start_chip[10:3] - 8'd2;
    end
  end

  // ==========================================================================
  // Symbol placement
  // ==========================================================================

  typedef enum logic [2:0] {
    PLACE_IDLE,
    PLACE_SUM,
    PLACE_WRAP,
    PLACE_WAIT,
    PLACE_BASE,
    PLACE_READY
  } place_state_e;

  place_state_e        place_state;

  // Chip positions are kept modulo 2^11, because they only ever meet the
  // word buffer and the head through word numbers modulo 256.

  // current symbol
  logic                current_valid;
  logic                current_spec;
  logic                current_two_pass;
  logic                current_moved;
  logic [POS_W-1:0]    current_x;
  logic [POS_W-1:0]    current_base;
  logic [POS_W-1:0]    current_alt_base;
  logic [14:0]         current_scr;
  logic                current_fast;
  logic signed [17:0]  ff_acc;

  // next symbol
  logic                next_spec;
  logic                next_later;
  logic [POS_W-1:0]    next_x;
  logic [POS_W-1:0]    next_base;
  logic [14:0]         next_scr;
  logic                next_fast;
  logic [4:0]          next_index;
  logic signed [17:0]  next_ff;
  logic signed [1:0]   next_ff_move;
  logic signed [17:0]  ff_sum;
  logic                rate_latched;

  // decisions
  logic [1:0]          pending;
  logic signed [2:0]   el_count;
  logic signed [1:0]   el_move;
  logic [3:0]          quiet;
  logic                decided;
  logic                moved;
  logic                moved_later;

  logic                load_next;
  logic                resolve;
  logic                place_go;
  logic                place_spec;
  logic signed [1:0]   move_used;
  logic                next_fast_value;

  // The next symbol is placed before the symbols in flight are decided when
  // the early/late counter cannot reach 4 on them. With one symbol in flight
  // and the counter at 3 it is placed both ways at 6.81 Mb/s: its first half
  // is read at both positions, and its second half waits for the decision.
  // At 0.85 Mb/s it waits, which costs nothing at 64 words a symbol. Symbol
  // 19 waits for the PHR and its rate.
  always_comb begin
    if (next_index == 5'(PHR_SYMBOLS)) begin
      next_fast_value = rate_hi;
    end else if (next_index > 5'(PHR_SYMBOLS)) begin
      next_fast_value = rate_latched;
    end else begin
      next_fast_value = 1'b0;
    end
    place_go   = 1'b0;
    place_spec = 1'b0;
    move_used  = 2'sd0;
    if (next_index == 5'(PHR_SYMBOLS)) begin
      place_go  = (pending == 2'd0) && (quiet >= 4'(RATE_SETTLE));
      move_used = el_move;
    end else if (!current_spec) begin
      case (pending)
        2'd0: begin
          place_go  = 1'b1;
          move_used = el_move;
        end
        2'd1: begin
          place_spec = (el_count == 3'sd3) || (el_count == -3'sd3);
          place_go   = !(place_spec && (decided || !next_fast_value));
        end
        default: begin
          place_go = (pending == 2'd2) && (el_count < 3'sd2) && (el_count > -3'sd2);
        end
      endcase
    end
  end

  logic signed [17:0] ff_step;
  logic signed [10:0] symbol_step;
  logic [2:0]         next_hop;
  logic [POS_W-1:0]   step_x;
  logic [POS_W-1:0]   step_window;
  logic [POS_W-1:0]   first_window;
  logic [POS_W-1:0]   move_delta;

  assign ff_step      = current_fast ? 18'(drift) <<< 6 : 18'(drift) <<< 9;
  assign symbol_step  = (current_fast ? 11'sd64 : 11'sd512) + 11'(next_ff_move) + 11'(move_used);
  assign next_hop     = hop_of(next_scr);
  assign step_x       = current_x + POS_W'(symbol_step);
  assign step_window  = current_x + POS_W'(symbol_step) - POS_W'(1)
                      + (next_fast_value ? POS_W'({next_hop, 1'b0}) : POS_W'({next_hop, 4'd0}));
  assign first_window = next_x + POS_W'({next_hop, 4'd0}) - POS_W'(1);
  assign move_delta   = moved_later ? POS_W'(1) : '1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      place_state  <= PLACE_IDLE;
      next_spec    <= 1'b0;
      next_later   <= 1'b0;
      next_x       <= '0;
      next_base    <= '0;
      next_scr     <= '0;
      next_fast    <= 1'b0;
      next_index   <= '0;
      next_ff      <= '0;
      next_ff_move <= '0;
      ff_sum       <= '0;
      rate_latched <= 1'b0;
    end else if (stop) begin
      place_state  <= start ? PLACE_BASE : PLACE_IDLE;
      next_spec    <= 1'b0;
      next_x       <= start_chip[POS_W-1:0];
      next_scr     <= scr_seed;
      next_fast    <= 1'b0;
      next_index   <= '0;
      next_ff      <= '0;
      next_ff_move <= '0;
      rate_latched <= 1'b0;
    end else begin
      case (place_state)
        PLACE_SUM: begin
          ff_sum      <= ff_acc + ff_step;
          next_scr    <= current_fast ? scramble(current_scr, 2) : scramble(current_scr, 16);
          place_state <= PLACE_WRAP;
        end
        PLACE_WRAP: begin
          if (ff_sum >= FF_WRAP) begin
            next_ff      <= ff_sum - FF_WRAP;
            next_ff_move <= 2'sd1;
          end else if (ff_sum <= -FF_WRAP) begin
            next_ff      <= ff_sum + FF_WRAP;
            next_ff_move <= -2'sd1;
          end else begin
            next_ff      <= ff_sum;
            next_ff_move <= 2'sd0;
          end
          place_state <= PLACE_WAIT;
        end
        PLACE_WAIT: begin
          if (place_go) begin
            next_spec   <= place_spec;
            next_later  <= (el_count == 3'sd3);
            next_x      <= step_x;
            next_base   <= step_window;
            next_fast   <= next_fast_value;
            place_state <= PLACE_READY;
            if (next_index == 5'(PHR_SYMBOLS)) begin
              rate_latched <= rate_hi;
            end
          end
        end
        PLACE_BASE: begin
          next_base   <= first_window;
          place_state <= PLACE_READY;
        end
        PLACE_READY: begin
          if (load_next) begin
            place_state <= PLACE_SUM;
            if (next_index != 5'(PHR_SYMBOLS + 1)) begin
              next_index <= next_index + 5'd1;
            end
          end
        end
        default: begin
          place_state <= PLACE_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Window issue
  // ==========================================================================

  // A window is read in spans of eleven chips from its base, the chip
  // before the burst. Step k covers weights 8k to 8k+7, which need the burst
  // sums at positions 8k to 8k+9. At 6.81 Mb/s one span gives them all. At
  // 0.85 Mb/s step k reads spans k, k+1 and k+2 to build its 16-chip sums.
  logic [7:0]        half_word;
  logic [2:0]        current_offset;
  logic              issue_half;
  logic              issue_alt;
  logic              issue_step;
  logic [1:0]        issue_phase;
  logic [2:0]        issue_span;
  logic [2:0]        issue_reach;
  logic [7:0]        issue_margin;
  logic              issue_ready;
  logic              issue;
  logic              issue_step_done;
  logic              issue_pass_done;
  logic              issue_symbol_done;
  logic              moved_final;
  logic              first_half_alt;
  logic [POS_W-1:0]  second_base;
  logic              second_set;
  logic [POS_W-1:0]  spec_delta;

  assign issue_span = {2'd0, issue_step} + {1'b0, issue_phase};

  // Words past the span's first one that its last chip needs
  assign issue_reach = issue_span + ((current_fast && current_offset >= 3'd6) ? 3'd2 : 3'd1);

  assign issue_margin      = head_word - half_word - {5'd0, issue_reach};
  assign issue_ready       = current_valid && !issue_margin[7] && !(issue_half && current_spec);
  assign issue             = issue_ready && !stop;
  assign issue_step_done   = current_fast || (issue_phase == 2'd2);
  assign issue_pass_done   = issue_step_done && issue_step;
  assign issue_symbol_done = issue_pass_done && issue_half;
  assign load_next         = (place_state == PLACE_READY) && (!current_valid || (issue && issue_symbol_done));

  // The second half follows the first half's position that the decision
  // of the symbol before keeps.
  assign resolve        = decided && current_spec;
  assign moved_final    = resolve ? moved : current_moved;
  assign first_half_alt = current_two_pass && moved_final;
  assign second_base    = (first_half_alt ? current_alt_base : current_base)
                        + (current_fast ? POS_W'(32) : POS_W'(256));
  assign second_set     = (issue && issue_pass_done && !issue_half && (issue_alt || !current_two_pass)
                           && !(current_spec && !resolve))
                        || (resolve && issue_half);
  assign spec_delta     = next_later ? POS_W'(1) : '1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid    <= 1'b0;
      current_spec     <= 1'b0;
      current_two_pass <= 1'b0;
      current_moved    <= 1'b0;
      current_x        <= '0;
      current_base     <= '0;
      current_alt_base <= '0;
      current_scr      <= '0;
      current_fast     <= 1'b0;
      current_offset   <= '0;
      ff_acc           <= '0;
      half_word        <= '0;
      issue_half       <= 1'b0;
      issue_alt        <= 1'b0;
      issue_step       <= 1'b0;
      issue_phase      <= '0;
    end else if (stop) begin
      current_valid    <= 1'b0;
      current_spec     <= 1'b0;
      current_two_pass <= 1'b0;
      ff_acc           <= '0;
      issue_half       <= 1'b0;
      issue_alt        <= 1'b0;
      issue_step       <= 1'b0;
      issue_phase      <= '0;
    end else if (load_next) begin
      current_valid    <= 1'b1;
      current_spec     <= next_spec;
      current_two_pass <= next_spec;
      current_moved    <= 1'b0;
      current_x        <= next_x;
      current_base     <= next_base;
      current_alt_base <= next_base + spec_delta;
      current_scr      <= next_scr;
      current_fast     <= next_fast;
      current_offset   <= next_base[2:0];
      ff_acc           <= next_ff;
      half_word        <= next_base[POS_W-1:3];
      issue_half       <= 1'b0;
      issue_alt        <= 1'b0;
      issue_step       <= 1'b0;
      issue_phase      <= '0;
    end else begin
      if (resolve) begin
        current_spec  <= 1'b0;
        current_moved <= moved;
        if (moved) begin
          current_x <= current_x + move_delta;
        end
      end
      if (issue) begin
        if (issue_symbol_done) begin
          current_valid <= 1'b0;
        end
        if (issue_pass_done && !issue_half) begin
          if (current_two_pass && !issue_alt) begin
            issue_alt      <= 1'b1;
            half_word      <= current_alt_base[POS_W-1:3];
            current_offset <= current_alt_base[2:0];
          end else begin
            issue_half <= 1'b1;
            issue_alt  <= 1'b0;
          end
        end
        if (issue_step_done) begin
          issue_step  <= !issue_step;
          issue_phase <= '0;
        end else begin
          issue_phase <= issue_phase + 2'd1;
        end
      end
      if (second_set) begin
        half_word      <= second_base[POS_W-1:3];
        current_offset <= second_base[2:0];
      end
    end
  end

  // ==========================================================================
  // Span read
  // ==========================================================================

  // The third word only ever supplies chips 16 and 17 of the pair.
  logic [2:0]            slot_first;
  logic [89:0]           word_triple;
  logic [SPAN-1:0][4:0]  span_chips;

  assign slot_first  = half_word[2:0] + issue_span;
  assign word_triple = {buffer_word[slot_first + 3'd2][9:0], buffer_word[slot_first + 3'd1], buffer_word[slot_first]};

  always_comb begin
    for (int t = 0; t < SPAN; t++) begin
      span_chips[t] = word_triple[5 * (t + {29'd0, current_offset}) +: 5];
    end
  end

  // stage 1, aligned span
  logic                 span_valid;
  logic                 span_half;
  logic                 span_alt;
  logic                 span_first_alt;
  logic                 span_step;
  logic [1:0]           span_phase;
  logic                 span_fast;
  logic [SPAN-1:0][4:0] span_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_valid     <= 1'b0;
      span_half      <= 1'b0;
      span_alt       <= 1'b0;
      span_first_alt <= 1'b0;
      span_step      <= 1'b0;
      span_phase     <= '0;
      span_fast      <= 1'b0;
    end else begin
      span_valid     <= issue;
      span_half      <= issue_half;
      span_alt       <= issue_alt;
      span_first_alt <= current_two_pass && current_moved;
      span_step      <= issue_step;
      span_phase     <= current_fast ? 2'd2 : issue_phase;
      span_fast      <= current_fast;
    end
  end

  always_ff @(posedge clk) begin
    span_q <= span_chips;
  end

  // ==========================================================================
  // Burst sums
  // ==========================================================================

  // E(v, 0) takes w(j) times the burst sum at position j + 1, and
  // E(v, +1) - E(v, -1) takes w(j) times the sum at j + 2 less the sum at j,
  // which is the pair at j + B less the pair at j.
  logic [STEP:0][7:0]    head_sum;
  logic [STEP+1:0][5:0]  pair_sum;

  always_comb begin
    for (int q = 0; q <= STEP; q++) begin
      head_sum[q] = '0;
      for (int t = 0; t < q; t++) begin
        head_sum[q] = head_sum[q] + {3'd0, span_q[t]};
      end
    end
    for (int q = 0; q < STEP + 2; q++) begin
      pair_sum[q] = {1'b0, span_q[q]} + {1'b0, span_q[q + 1]};
    end
  end

  // stage 2, position sums and differences
  logic                       sum_valid;
  logic                       sum_half;
  logic                       sum_alt;
  logic                       sum_first_alt;
  logic                       sum_step;
  logic [STEP-1:0][8:0]       position_sum;
  logic signed [6:0]          position_diff [STEP];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid     <= 1'b0;
      sum_half      <= 1'b0;
      sum_alt       <= 1'b0;
      sum_first_alt <= 1'b0;
      sum_step      <= 1'b0;
    end else begin
      sum_valid     <= span_valid && (span_phase == 2'd2) && !stop;
      sum_half      <= span_half;
      sum_alt       <= span_alt;
      sum_first_alt <= span_first_alt;
      sum_step      <= span_step;
    end
  end

  always_ff @(posedge clk) begin
    if (span_valid) begin
      for (int q = 0; q < STEP; q++) begin
        if (span_fast) begin
          position_sum[q]  <= {3'd0, pair_sum[q + 1]};
          position_diff[q] <= $signed({1'b0, pair_sum[q + 2]}) - $signed({1'b0, pair_sum[q]});
        end else begin
          case (span_phase)
            2'd0: begin
              position_sum[q]  <= {1'b0, head_sum[STEP] - head_sum[q + 1]};
              position_diff[q] <= -$signed({1'b0, pair_sum[q]});
            end
            2'd1: begin
              position_sum[q] <= position_sum[q] + {1'b0, head_sum[STEP]};
            end
            default: begin
              position_sum[q]  <= position_sum[q] + {1'b0, head_sum[q + 1]};
              position_diff[q] <= position_diff[q] + $signed({1'b0, pair_sum[q]});
            end
          endcase
        end
      end
    end
  end

  // ==========================================================================
  // Products
  // ==========================================================================

  logic [STEP-1:0][3:0] step_weight;

  always_comb begin
    for (int j = 0; j < STEP; j++) begin
      step_weight[j] = weight[{sum_step, 3'(j)}];
    end
  end

  // stage 3, products
  logic                        product_valid;
  logic                        product_half;
  logic                        product_alt;
  logic                        product_first_alt;
  logic                        product_first;
  logic [STEP-1:0][12:0]       product_on;
  logic signed [10:0]          product_diff [STEP];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid     <= 1'b0;
      product_half      <= 1'b0;
      product_alt       <= 1'b0;
      product_first_alt <= 1'b0;
      product_first     <= 1'b0;
    end else begin
      product_valid     <= sum_valid && !stop;
      product_half      <= sum_half;
      product_alt       <= sum_alt;
      product_first_alt <= sum_first_alt;
      product_first     <= !sum_step;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < STEP; j++) begin
      product_on[j]   <= position_sum[j] * step_weight[j];
      product_diff[j] <= 11'(position_diff[j]) * $signed({7'd0, step_weight[j]});
    end
  end

  // stage 4, partial sums of four
  logic                    part_valid;
  logic                    part_half;
  logic                    part_alt;
  logic                    part_first_alt;
  logic                    part_first;
  logic [1:0][14:0]        part_on;
  logic signed [12:0]      part_diff [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid     <= 1'b0;
      part_half      <= 1'b0;
      part_alt       <= 1'b0;
      part_first_alt <= 1'b0;
      part_first     <= 1'b0;
    end else begin
      part_valid     <= product_valid && !stop;
      part_half      <= product_half;
      part_alt       <= product_alt;
      part_first_alt <= product_first_alt;
      part_first     <= product_first;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      part_on[g] <= 15'(product_on[4 * g]) + 15'(product_on[4 * g + 1])
                    + 15'(product_on[4 * g + 2]) + 15'(product_on[4 * g + 3]);
      part_diff[g] <= 13'(product_diff[4 * g]) + 13'(product_diff[4 * g + 1])
                    + 13'(product_diff[4 * g + 2]) + 13'(product_diff[4 * g + 3]);
    end
  end

  // ==========================================================================
  // Half energies
  // ==========================================================================

  // stage 5, E(v, 0) and E(v, +1) - E(v, -1) of both halves and of the
  // first half read at the moved position
  logic [2:0][16:0]        energy_on;
  logic signed [15:0]      energy_diff [3];
  logic [1:0]              energy_slot;
  logic                    energy_done;
  logic                    energy_first_alt;

  assign energy_slot = part_alt ? 2'd2 : {1'b0, part_half};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_done      <= 1'b0;
      energy_first_alt <= 1'b0;
    end else begin
      energy_done      <= part_valid && !part_first && part_half && !stop;
      energy_first_alt <= part_first_alt;
    end
  end

  always_ff @(posedge clk) begin
    if (part_valid) begin
      if (part_first) begin
        energy_on[energy_slot]   <= 17'(part_on[0]) + 17'(part_on[1]);
        energy_diff[energy_slot] <= 16'(part_diff[0]) + 16'(part_diff[1]);
      end else begin
        energy_on[energy_slot]   <= energy_on[energy_slot] + 17'(part_on[0]) + 17'(part_on[1]);
        energy_diff[energy_slot] <= energy_diff[energy_slot] + 16'(part_diff[0]) + 16'(part_diff[1]);
      end
    end
  end

  // ==========================================================================
  // Decision and early/late loop
  // ==========================================================================

  logic              decided_bit;
  logic              late_sign;
  logic              late_zero;
  logic              bit_value_q;
  logic              step_later;
  logic              step_earlier;
  logic signed [3:0] el_next;

  logic [16:0]        first_on;
  logic signed [15:0] first_diff;

  assign first_on    = energy_first_alt ? energy_on[2] : energy_on[0];
  assign first_diff  = energy_first_alt ? energy_diff[2] : energy_diff[0];
  assign decided_bit = energy_on[1] > first_on;
  assign late_sign   = decided_bit ? energy_diff[1][15] : first_diff[15];
  assign late_zero   = decided_bit ? (energy_diff[1] == 16'sd0) : (first_diff == 16'sd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided      <= 1'b0;
      bit_value_q  <= 1'b0;
      step_later   <= 1'b0;
      step_earlier <= 1'b0;
    end else begin
      decided      <= energy_done && !stop;
      bit_value_q  <= decided_bit;
      step_later   <= !late_sign && !late_zero;
      step_earlier <= late_sign;
    end
  end

  assign bit_valid   = decided;
  assign bit_value   = bit_value_q;
  assign el_next     = 4'(el_count) + (step_later ? 4'sd1 : 4'sd0) - (step_earlier ? 4'sd1 : 4'sd0);
  assign moved       = (el_next == 4'sd4) || (el_next == -4'sd4);
  assign moved_later = (el_next == 4'sd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      el_count <= '0;
      el_move  <= '0;
    end else if (stop) begin
      el_count <= '0;
      el_move  <= '0;
    end else if (decided) begin
      if (moved) begin
        el_count <= '0;
        el_move  <= moved_later ? 2'sd1 : -2'sd1;
      end else begin
        el_count <= 3'(el_next);
        el_move  <= '0;
      end
    end
  end

  // Symbols placed but not decided, and cycles since the last decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      quiet   <= '0;
    end else if (stop) begin
      pending <= '0;
      quiet   <= '0;
    end else begin
      pending <= pending + (load_next ? 2'd1 : 2'd0) - (decided ? 2'd1 : 2'd0);
      if (decided) begin
        quiet <= '0;
      end else if (quiet != 4'hf) begin
        quiet <= quiet + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic [7:0] issue_lag;

  assign issue_lag = head_word - half_word - {5'd0, issue_span};

  window_in_buffer: assert property (@(posedge clk) disable iff (!rst_n) issue |-> issue_lag <= 8'(DEPTH - 1))
    else $error("demod window fell out of the word buffer");

  // A symbol placed both ways is loaded at least two cycles before the
  // decision that settles it, because that decision trails the last issue
  // of the symbol before by six cycles.
  spec_loaded_first: assert property (@(posedge clk) disable iff (!rst_n) !(decided && next_spec && place_state == PLACE_READY))
    else $error("demod speculative symbol decided before it was loaded");

  pending_in_range: assert property (@(posedge clk) disable iff (!rst_n) !(load_next && pending == 2'd3))
    else $error("demod decision count out of range");

endmodule
