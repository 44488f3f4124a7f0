// ============================================================================
// edrx_ctrl.sv : receiver state machine and timeouts
// ============================================================================

module edrx_ctrl
  import edrx_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          cfg_enable,
  input  logic          cfg_busy,
  input  logic [7:0]    sfd_timeout,

  // search and SFD
  input  logic          bus_valid,
  input  logic          det_hit_valid,
  input  logic          fp_done,
  input  logic          sfd_match,
  input  logic          sfd_near,

  // data phase
  input  logic          demod_bit_valid,
  input  logic          phr_done,
  input  logic          phr_ok,
  input  logic          phr_rate_hi,
  input  logic [6:0]    phr_length,
  input  logic          stream_busy,

  output edrx_state_e   state,
  output logic          sfd_entry,
  output logic          sfd_expiry,
  output logic          srch_run,
  output logic          core_idle,
  output logic          sfd_arm,
  output logic          data_clk_en,
  output logic          demod_abort,
  output logic          phr_bit_valid,
  output logic          rs_start,
  output logic          rs_abort,
  output logic          rs_bit_valid,
  output logic          rate_hi,
  output logic          payload,
  output logic          term_req
);

  localparam int                BIT_W    = 11;
  localparam logic [BIT_W-1:0]  PHR_BITS = BIT_W'(19);

  // ==========================================================================
  // SFD timeout
  // ==========================================================================

  logic          timer_run;
  logic [5:0]    timer_words;
  logic [7:0]    timer_symbols;
  logic          timeout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer_run     <= 1'b0;
      timer_words   <= '0;
      timer_symbols <= '0;
    end else if (!srch_run) begin
      timer_run     <= 1'b0;
      timer_words   <= '0;
      timer_symbols <= '0;
    end else if (det_hit_valid) begin
      timer_run     <= 1'b1;
      timer_words   <= '0;
      timer_symbols <= '0;
    end else if (timer_run && bus_valid && !timeout) begin
      if (timer_words == 6'(WORDS_PER_SYM - 1)) begin
        timer_words   <= '0;
        timer_symbols <= timer_symbols + 8'd1;
      end else begin
        timer_words <= timer_words + 6'd1;
      end
    end
  end

  // SFD_TIMEOUT = 0 disables the timeout: the SFD state then ends only on
  // the SFD match, a disable or a reset, and the symbol count wraps.
  assign timeout = timer_run && (sfd_timeout != 8'd0) && (timer_symbols >= sfd_timeout);

  // ==========================================================================
  // Payload size
  // ==========================================================================

  // (4L + 2) x 171 / 512 is ceil(8L / 6), the number of information symbols,
  // for every length up to 127.
  logic [6:0]          length_q;
  logic [16:0]         info_product;
  logic [7:0]          info_symbols;
  logic [2:0]          blocks;
  logic [BIT_W-1:0]    payload_bits;

  assign info_product = (17'(length_q) * 17'd4 + 17'd2) * 17'd171;

  always_comb begin
    if (info_symbols <= 8'd55) begin
      blocks = 3'd1;
    end else if (info_symbols <= 8'd110) begin
      blocks = 3'd2;
    end else if (info_symbols <= 8'd165) begin
      blocks = 3'd3;
    end else begin
      blocks = 3'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (phr_done) begin
      length_q <= phr_length;
    end
    info_symbols <= info_product[16:9];
    payload_bits <= BIT_W'(6) * (BIT_W'(info_symbols) + BIT_W'(8) * BIT_W'(blocks));
  end

  // ==========================================================================
  // Bit routing
  // ==========================================================================

  logic [BIT_W-1:0]    bit_count;
  logic [BIT_W-1:0]    payload_count;
  logic                bits_done;
  logic                phr_bits_open;
  logic                last_payload_bit;

  assign phr_bits_open    = bit_count < PHR_BITS;
  assign phr_bit_valid    = demod_bit_valid && (state == STATE_PHR) && phr_bits_open;
  assign rs_bit_valid     = demod_bit_valid && (state == STATE_PAYLOAD) && !bits_done;
  assign last_payload_bit = rs_bit_valid && (payload_count == payload_bits - BIT_W'(1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_count     <= '0;
      payload_count <= '0;
      bits_done     <= 1'b0;
    end else if (sfd_match) begin
      bit_count     <= '0;
      payload_count <= '0;
      bits_done     <= 1'b0;
    end else begin
      if (phr_bit_valid) begin
        bit_count <= bit_count + BIT_W'(1);
      end
      if (rs_bit_valid) begin
        payload_count <= payload_count + BIT_W'(1);
      end
      if (last_payload_bit) begin
        bits_done <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // State
  // ==========================================================================

  edrx_state_e   state_next;
  logic          leave_frame;
  logic          phr_fail;

  assign phr_fail    = (state == STATE_PHR) && phr_done && !phr_ok;
  assign leave_frame = ((state == STATE_PHR) || (state == STATE_PAYLOAD)) && !cfg_enable;

  always_comb begin
    state_next = state;
    case (state)
      STATE_SEARCH: begin
        if (!cfg_enable) begin
          state_next = STATE_IDLE;
        end else if (fp_done) begin
          state_next = STATE_SFD;
        end
      end
      STATE_SFD: begin
        if (!cfg_enable) begin
          state_next = STATE_IDLE;
        end else if (sfd_match) begin
          state_next = STATE_PHR;
        end else if (timeout) begin
          state_next = STATE_SEARCH;
        end
      end
      STATE_PHR: begin
        if (!cfg_enable || phr_fail) begin
          state_next = STATE_IDLE;
        end else if (phr_done) begin
          state_next = STATE_PAYLOAD;
        end
      end
      STATE_PAYLOAD: begin
        if (!cfg_enable || !stream_busy) begin
          state_next = STATE_IDLE;
        end
      end
      default: begin
        if (cfg_enable && !cfg_busy && !stream_busy) begin
          state_next = STATE_SEARCH;
        end else begin
          state_next = STATE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= STATE_IDLE;
      srch_run    <= 1'b0;
      sfd_arm     <= 1'b0;
      payload     <= 1'b0;
      term_req    <= 1'b0;
      demod_abort <= 1'b0;
      rs_abort    <= 1'b0;
      rs_start    <= 1'b0;
      rate_hi     <= 1'b0;
    end else begin
      state       <= state_next;
      srch_run    <= (state_next == STATE_SEARCH) || (state_next == STATE_SFD);
      sfd_arm     <= state_next == STATE_SFD;
      payload     <= state_next == STATE_PAYLOAD;
      term_req    <= leave_frame || phr_fail;
      demod_abort <= leave_frame || phr_fail || last_payload_bit;
      rs_abort    <= leave_frame;
      rs_start    <= (state == STATE_PHR) && (state_next == STATE_PAYLOAD);
      if (sfd_match) begin
        rate_hi <= 1'b0;
      end else if ((state == STATE_PHR) && phr_done) begin
        rate_hi <= phr_rate_hi;
      end
    end
  end

  assign core_idle   = state == STATE_IDLE;

  // Search statistics events
  assign sfd_entry  = (state == STATE_SEARCH) && (state_next == STATE_SFD);
  assign sfd_expiry = (state == STATE_SFD) && (state_next == STATE_SEARCH);

  // The data clock also runs through the SFD symbol that can complete the
  // match, because the demodulator takes its start at the match edge.
  assign data_clk_en = (state == STATE_PHR) || (state == STATE_PAYLOAD) || sfd_near || demod_abort || rs_abort;

endmodule
