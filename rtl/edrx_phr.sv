// ============================================================================
// edrx_phr.sv : PHR SECDED check, rate and length
// ============================================================================

module edrx_phr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        bit_valid,
  input  logic        bit_value,
  output logic        done,
  output logic        ok,
  output logic        corrected,
  output logic [18:0] bits,
  output logic        rate_hi,
  output logic [6:0]  length
);

  localparam int PHR_BITS = 19;

  // Position code of every PHR bit in the syndrome. The data bits carry their
  // code v_i, C5 carries none and C4 to C0 carry their own weight.
  function automatic logic [4:0] bit_code(input int index);
    case (index)
      0:       bit_code = 5'd3;
      1:       bit_code = 5'd5;
      2:       bit_code = 5'd6;
      3:       bit_code = 5'd7;
      4:       bit_code = 5'd9;
      5:       bit_code = 5'd10;
      6:       bit_code = 5'd11;
      7:       bit_code = 5'd12;
      8:       bit_code = 5'd13;
      9:       bit_code = 5'd14;
      10:      bit_code = 5'd15;
      11:      bit_code = 5'd17;
      12:      bit_code = 5'd18;
      13:      bit_code = 5'd0;
      14:      bit_code = 5'd16;
      15:      bit_code = 5'd8;
      16:      bit_code = 5'd4;
      17:      bit_code = 5'd2;
      default: bit_code = 5'd1;
    endcase
  endfunction

  // ==========================================================================
  // Bit collection and running syndrome
  // ==========================================================================

  logic [4:0]          bit_count;
  logic [PHR_BITS-2:0] raw_bits;
  logic [4:0]          syndrome;
  logic                parity;
  logic [4:0]          code_now;
  logic                last_bit;

  always_comb begin
    code_now = 5'd0;
    for (int i = 0; i < PHR_BITS; i++) begin
      if (bit_count == 5'(i)) begin
        code_now = bit_code(i);
      end
    end
  end

  assign last_bit = bit_valid && (bit_count == 5'(PHR_BITS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_count <= 5'd0;
      raw_bits  <= '0;
      syndrome  <= 5'd0;
      parity    <= 1'b0;
    end else if (start) begin
      bit_count <= 5'd0;
      raw_bits  <= '0;
      syndrome  <= 5'd0;
      parity    <= 1'b0;
    end else if (bit_valid && (bit_count < 5'(PHR_BITS))) begin
      bit_count <= bit_count + 5'd1;
      raw_bits  <= {bit_value, raw_bits[PHR_BITS-2:1]};
      syndrome  <= syndrome ^ (bit_value ? code_now : 5'd0);
      parity    <= parity ^ bit_value;
    end
  end

  // ==========================================================================
  // Correction and field checks
  // ==========================================================================

  // The last bit is C0, whose code is 1.
  logic [PHR_BITS-1:0] final_raw;
  logic [4:0]          final_syndrome;
  logic                final_parity;
  logic [PHR_BITS-1:0] flip;
  logic                single_error;
  logic                fail_code;
  logic [PHR_BITS-1:0] fixed_bits;
  logic                rate_valid;
  logic                length_zero;
  logic                phr_good;

  assign final_raw      = {bit_value, raw_bits};
  assign final_syndrome = syndrome ^ {4'd0, bit_value};
  assign final_parity   = parity ^ bit_value;

  always_comb begin
    for (int i = 0; i < PHR_BITS; i++) begin
      flip[i] = final_parity && (final_syndrome == bit_code(i));
    end
  end

  assign single_error = |flip;
  assign fail_code    = final_parity ? !single_error : (final_syndrome != 5'd0);
  assign fixed_bits   = final_raw ^ flip;
  assign rate_valid   = fixed_bits[0] ^ fixed_bits[1];
  assign length_zero  = (fixed_bits[8:2] == 7'd0);
  assign phr_good     = !fail_code && rate_valid && !length_zero;

  // ==========================================================================
  // Result registers
  // ==========================================================================

  logic                done_q;
  logic                ok_q;
  logic                corrected_q;
  logic [PHR_BITS-1:0] bits_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q      <= 1'b0;
      ok_q        <= 1'b0;
      corrected_q <= 1'b0;
      bits_q      <= '0;
    end else if (start) begin
      done_q      <= 1'b0;
      ok_q        <= 1'b0;
      corrected_q <= 1'b0;
      bits_q      <= '0;
    end else begin
      done_q <= last_bit;
      if (last_bit) begin
        ok_q        <= phr_good;
        corrected_q <= single_error && phr_good;
        bits_q      <= fixed_bits;
      end
    end
  end

  // p0 and p1 are R1 and R0, and p2 to p8 are L6 down to L0.
  assign done      = done_q;
  assign ok        = ok_q;
  assign corrected = corrected_q;
  assign bits      = bits_q;
  assign rate_hi   = bits_q[0];

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      length[i] = bits_q[8 - i];
    end
  end

endmodule
