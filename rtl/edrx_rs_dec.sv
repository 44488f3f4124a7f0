// ============================================================================
// edrx_rs_dec.sv : serial RS(63,55) decoder and byte packing
// ============================================================================

module edrx_rs_dec (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic [6:0] length,
  input  logic       abort,
  input  logic       bit_valid,
  input  logic       bit_value,
  output logic       byte_valid,
  output logic [7:0] byte_data,
  output logic       byte_last,
  output logic       byte_error
);

  localparam int PARITY      = 8;
  localparam int MAX_INFO    = 55;
  localparam int MAX_ERRORS  = 4;
  localparam int DEPTH       = 64;

  // GF(64) with the primitive polynomial x^6 + x + 1
  function automatic logic [5:0] gf_mul(input logic [5:0] a, input logic [5:0] b);
    logic [10:0] product;
    product = '0;
    for (int i = 0; i < 6; i++) begin
      if (b[i]) begin
        product = product ^ (11'(a) << i);
      end
    end
    for (int k = 10; k >= 6; k--) begin
      if (product[k]) begin
        product = product ^ (11'h43 << (k - 6));
      end
    end
    return product[5:0];
  endfunction

  function automatic logic [5:0] gf_pow(input int exponent);
    logic [5:0] value;
    value = 6'd1;
    for (int i = 0; i < (exponent % 63); i++) begin
      value = gf_mul(value, 6'd2);
    end
    return value;
  endfunction

  logic stop;

  assign stop = start || abort;

  // ==========================================================================
  // Symbol receive
  // ==========================================================================

  logic                 rx_active;
  logic                 rx_parity;
  logic                 rx_final;
  logic [2:0]           rx_bit_index;
  logic [4:0]           rx_shift;
  logic [9:0]           rx_bits_left;
  logic [5:0]           rx_info_count;
  logic [2:0]           rx_parity_count;
  logic [5:0]           rx_block_base;
  logic [5:0]           write_pointer;
  logic [5:0]           syndrome_acc [PARITY];
  logic [5:0]           syndrome_next [PARITY];
  logic [5:0]           rx_symbol;
  logic                 rx_strobe;
  logic                 rx_last_info;
  logic                 rx_block_end;

  assign rx_symbol    = {bit_value, rx_shift};
  assign rx_strobe    = rx_active && bit_valid && (rx_bit_index == 3'd5) && !stop;
  assign rx_last_info = (rx_bits_left <= 10'd6);
  assign rx_block_end = rx_strobe && rx_parity && (rx_parity_count == 3'(PARITY - 1));

  // Syndromes by Horner's rule, highest degree first
  always_comb begin
    for (int j = 0; j < PARITY; j++) begin
      syndrome_next[j] = gf_mul(syndrome_acc[j], gf_pow(j + 1)) ^ rx_symbol;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_active       <= 1'b0;
      rx_parity       <= 1'b0;
      rx_final        <= 1'b0;
      rx_bit_index    <= '0;
      rx_shift        <= '0;
      rx_bits_left    <= '0;
      rx_info_count   <= '0;
      rx_parity_count <= '0;
      rx_block_base   <= '0;
      write_pointer   <= '0;
      for (int j = 0; j < PARITY; j++) begin
        syndrome_acc[j] <= '0;
      end
    end else if (stop) begin
      rx_active       <= start;
      rx_parity       <= 1'b0;
      rx_final        <= 1'b0;
      rx_bit_index    <= '0;
      rx_bits_left    <= {length, 3'd0};
      rx_info_count   <= '0;
      rx_parity_count <= '0;
      write_pointer   <= '0;
      for (int j = 0; j < PARITY; j++) begin
        syndrome_acc[j] <= '0;
      end
    end else if (rx_active && bit_valid) begin
      rx_shift <= {bit_value, rx_shift[4:1]};
      if (rx_bit_index == 3'd5) begin
        rx_bit_index <= '0;
        for (int j = 0; j < PARITY; j++) begin
          syndrome_acc[j] <= rx_block_end ? 6'd0 : syndrome_next[j];
        end
        if (!rx_parity) begin
          write_pointer <= write_pointer + 6'd1;
          rx_info_count <= rx_info_count + 6'd1;
          rx_bits_left  <= rx_last_info ? 10'd0 : rx_bits_left - 10'd6;
          if (rx_info_count == 6'd0) begin
            rx_block_base <= write_pointer;
          end
          if (rx_last_info) begin
            rx_final <= 1'b1;
          end
          if (rx_last_info || (rx_info_count == 6'(MAX_INFO - 1))) begin
            rx_parity       <= 1'b1;
            rx_parity_count <= '0;
          end
        end else begin
          rx_parity_count <= rx_parity_count + 3'd1;
          if (rx_block_end) begin
            rx_parity     <= 1'b0;
            rx_info_count <= '0;
            if (rx_final) begin
              rx_active <= 1'b0;
            end
          end
        end
      end else begin
        rx_bit_index <= rx_bit_index + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Block buffer
  // ==========================================================================

  // Information symbols only. A block is read out while the next one is
  // received, so the buffer holds a block and the start of the next.
  logic [5:0] block_buffer [DEPTH];
  logic [5:0] read_pointer;
  logic [5:0] read_symbol;

  always_ff @(posedge clk) begin
    if (rx_strobe && !rx_parity) begin
      block_buffer[write_pointer] <= rx_symbol;
    end
  end

  assign read_symbol = block_buffer[read_pointer];

  // ==========================================================================
  // Decoder core
  // ==========================================================================

  typedef enum logic [3:0] {
    CORE_IDLE,
    CORE_DISCREPANCY,
    CORE_UPDATE,
    CORE_EVALUATOR,
    CORE_CHIEN,
    CORE_HORNER,
    CORE_NUMERATOR,
    CORE_INVERSE,
    CORE_VALUE,
    CORE_DONE
  } core_state_e;

  core_state_e core_state;

  logic [5:0] syndrome [PARITY];
  logic [5:0] locator [PARITY + 1];
  logic [5:0] previous [PARITY + 1];
  logic [3:0] bm_length;
  logic [5:0] gamma;
  logic [5:0] delta;
  logic [2:0] iteration;
  logic [3:0] index_j;
  logic [2:0] index_i;
  logic [2:0] index_k;
  logic [5:0] work;
  logic [5:0] divisor;
  logic [5:0] power;
  logic [5:0] chien_point;
  logic [5:0] position;
  logic [5:0] core_k;
  logic [5:0] core_base;
  logic [2:0] root_count;
  logic [5:0] error_index [MAX_ERRORS];
  logic [5:0] error_value [MAX_ERRORS];
  logic       lengthen;
  logic [5:0] locator_sum;
  logic [5:0] product_main;
  logic [5:0] product_side;
  logic [5:0] shifted_previous;
  logic       core_release;

  assign lengthen         = (delta != 6'd0) && ({bm_length, 1'b0} <= {2'd0, iteration});
  assign shifted_previous = (index_j == 4'd0) ? 6'd0 : previous[{1'b0, index_k}];
  assign locator_sum      = locator[0] ^ locator[1] ^ locator[2] ^ locator[3] ^ locator[4];

  // One general multiplier for the serial steps, and a second one for the
  // previous-polynomial term of the locator update. index_k runs down while
  // index_j runs up, so that no operand select waits on a subtraction.
  always_comb begin
    product_side = gf_mul(delta, shifted_previous);
    case (core_state)
      CORE_DISCREPANCY: product_main = gf_mul(locator[index_j], syndrome[index_k]);
      CORE_UPDATE:      product_main = gf_mul(gamma, locator[index_j]);
      CORE_EVALUATOR:   product_main = gf_mul(locator[index_j], syndrome[index_k]);
      CORE_HORNER:      product_main = gf_mul(work, chien_point);
      CORE_NUMERATOR:   product_main = gf_mul(work, chien_point);
      CORE_INVERSE:     product_main = gf_mul(power, index_j[0] ? divisor : power);
      default:          product_main = gf_mul(work, power);
    endcase
  end

  // The evaluator takes locator terms up to degree 4 only, because a
  // locator longer than 4 has already failed the block.
  logic [3:0] evaluator_last;

  assign evaluator_last = (index_i < 3'd4) ? {1'b0, index_i} : 4'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_state  <= CORE_IDLE;
      bm_length   <= '0;
      gamma       <= '0;
      delta       <= '0;
      iteration   <= '0;
      index_j     <= '0;
      index_i     <= '0;
      index_k     <= '0;
      work        <= '0;
      divisor     <= '0;
      power       <= '0;
      chien_point <= '0;
      position    <= '0;
      core_k      <= '0;
      core_base   <= '0;
      root_count  <= '0;
      for (int j = 0; j < PARITY; j++) begin
        syndrome[j] <= '0;
      end
      for (int j = 0; j <= PARITY; j++) begin
        locator[j]  <= '0;
        previous[j] <= '0;
      end
      for (int e = 0; e < MAX_ERRORS; e++) begin
        error_index[e] <= '0;
        error_value[e] <= '0;
      end
    end else if (stop) begin
      core_state <= CORE_IDLE;
    end else begin
      case (core_state)
        // Berlekamp-Massey without inversion. The locator comes out scaled,
        // which changes neither its roots nor the error values.
        CORE_DISCREPANCY: begin
          delta <= delta ^ product_main;
          if (index_j == {1'b0, iteration}) begin
            index_j    <= 4'(PARITY);
            index_k    <= 3'(PARITY - 1);
            core_state <= CORE_UPDATE;
          end else begin
            index_j <= index_j + 4'd1;
            index_k <= index_k - 3'd1;
          end
        end

        // Coefficients from the top down, so that previous[j - 1] is still
        // the old value when coefficient j is written.
        CORE_UPDATE: begin
          locator[index_j]  <= product_main ^ product_side;
          previous[index_j] <= lengthen ? locator[index_j] : shifted_previous;
          if (index_j == 4'd0) begin
            if (lengthen) begin
              bm_length <= {1'b0, iteration} + 4'd1 - bm_length;
              gamma     <= delta;
            end
            delta     <= '0;
            iteration <= iteration + 3'd1;
            index_j   <= '0;
            index_k   <= iteration + 3'd1;
            if (iteration == 3'(PARITY - 1)) begin
              index_i    <= '0;
              index_k    <= '0;
              work       <= '0;
              core_state <= CORE_EVALUATOR;
            end else begin
              core_state <= CORE_DISCREPANCY;
            end
          end else begin
            index_j <= index_j - 4'd1;
            index_k <= index_k - 3'd1;
          end
        end

        // Omega(x) = S(x) Lambda(x) mod x^8, kept in previous[0..7]
        CORE_EVALUATOR: begin
          if (bm_length > 4'(MAX_ERRORS)) begin
            core_state <= CORE_DONE;
          end else if (index_j == evaluator_last) begin
            previous[{1'b0, index_i}] <= work ^ product_main;
            work                      <= '0;
            index_j                   <= '0;
            index_i                   <= index_i + 3'd1;
            index_k                   <= index_i + 3'd1;
            if (index_i == 3'(PARITY - 1)) begin
              chien_point <= 6'd1;
              position    <= '0;
              core_state  <= CORE_CHIEN;
            end
          end else begin
            work    <= work ^ product_main;
            index_j <= index_j + 4'd1;
            index_k <= index_k - 3'd1;
          end
        end

        // Position p is tested at y = a^-p, with locator[j] holding
        // Lambda_j y^j.
        CORE_CHIEN: begin
          if (locator_sum == 6'd0) begin
            work       <= previous[PARITY - 1];
            index_i    <= 3'(PARITY - 2);
            core_state <= CORE_HORNER;
          end else if (position == core_k + 6'(PARITY - 1)) begin
            core_state <= CORE_DONE;
          end else begin
            for (int j = 1; j <= MAX_ERRORS; j++) begin
              locator[j] <= gf_mul(locator[j], gf_pow(63 - j));
            end
            chien_point <= gf_mul(chien_point, gf_pow(62));
            position    <= position + 6'd1;
          end
        end

        // Forney value e = Omega(y) y / (Lambda_1 y + Lambda_3 y^3)
        CORE_HORNER: begin
          work    <= product_main ^ previous[{1'b0, index_i}];
          index_i <= index_i - 3'd1;
          if (index_i == 3'd0) begin
            core_state <= CORE_NUMERATOR;
          end
        end

        CORE_NUMERATOR: begin
          work       <= product_main;
          divisor    <= locator[1] ^ locator[3];
          power      <= locator[1] ^ locator[3];
          index_j    <= '0;
          core_state <= CORE_INVERSE;
        end

        // divisor^62 is its inverse, by squaring on even steps and
        // multiplying on odd ones
        CORE_INVERSE: begin
          power   <= product_main;
          index_j <= index_j + 4'd1;
          if (index_j == 4'd8) begin
            core_state <= CORE_VALUE;
          end
        end

        // There are at most four roots, because the locator has degree 4 or
        // less here and a constant term that the updates never clear.
        CORE_VALUE: begin
          error_index[root_count[1:0]] <= core_k + 6'(PARITY - 1) - position;
          error_value[root_count[1:0]] <= product_main;
          root_count                   <= root_count + 3'd1;
          if (position == core_k + 6'(PARITY - 1)) begin
            core_state <= CORE_DONE;
          end else begin
            for (int j = 1; j <= MAX_ERRORS; j++) begin
              locator[j] <= gf_mul(locator[j], gf_pow(63 - j));
            end
            chien_point <= gf_mul(chien_point, gf_pow(62));
            position    <= position + 6'd1;
            core_state  <= CORE_CHIEN;
          end
        end

        CORE_DONE: begin
          if (core_release) begin
            core_state <= CORE_IDLE;
          end
        end

        // idle, waiting for a block
        default: begin
          if (rx_block_end) begin
            for (int j = 0; j < PARITY; j++) begin
              syndrome[j] <= syndrome_next[j];
            end
            for (int j = 0; j <= PARITY; j++) begin
              locator[j]  <= (j == 0) ? 6'd1 : 6'd0;
              previous[j] <= (j == 0) ? 6'd1 : 6'd0;
            end
            bm_length  <= '0;
            gamma      <= 6'd1;
            delta      <= '0;
            iteration  <= '0;
            index_j    <= '0;
            index_k    <= '0;
            root_count <= '0;
            core_k     <= rx_info_count;
            core_base  <= rx_block_base;
            core_state <= CORE_DISCREPANCY;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Block output
  // ==========================================================================

  logic       out_active;
  logic       out_fix;
  logic [5:0] out_left;
  logic [5:0] out_index;
  logic [5:0] out_error_index [MAX_ERRORS];
  logic [5:0] out_error_value [MAX_ERRORS];
  logic [2:0] out_error_count;
  logic       block_ok;
  logic       any_failed;
  logic [5:0] correction;

  assign block_ok     = (bm_length <= 4'(MAX_ERRORS)) && ({1'b0, root_count} == bm_length);
  assign core_release = !out_active;

  always_comb begin
    correction = '0;
    for (int e = 0; e < MAX_ERRORS; e++) begin
      if (out_fix && (3'(e) < out_error_count) && (out_error_index[e] == out_index)) begin
        correction = out_error_value[e];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_active      <= 1'b0;
      out_fix         <= 1'b0;
      out_left        <= '0;
      out_index       <= '0;
      out_error_count <= '0;
      read_pointer    <= '0;
      any_failed      <= 1'b0;
      for (int e = 0; e < MAX_ERRORS; e++) begin
        out_error_index[e] <= '0;
        out_error_value[e] <= '0;
      end
    end else if (stop) begin
      out_active <= 1'b0;
      any_failed <= 1'b0;
    end else if (core_state == CORE_DONE && core_release) begin
      out_active      <= 1'b1;
      out_fix         <= block_ok;
      out_left        <= core_k - 6'd1;
      out_index       <= '0;
      out_error_count <= root_count;
      read_pointer    <= core_base;
      any_failed      <= any_failed || !block_ok;
      for (int e = 0; e < MAX_ERRORS; e++) begin
        out_error_index[e] <= error_index[e];
        out_error_value[e] <= error_value[e];
      end
    end else if (out_active) begin
      out_index    <= out_index + 6'd1;
      out_left     <= out_left - 6'd1;
      read_pointer <= read_pointer + 6'd1;
      if (out_left == 6'd0) begin
        out_active <= 1'b0;
      end
    end
  end

  // stage 1, corrected symbol
  logic       symbol_valid;
  logic [5:0] symbol_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_valid <= 1'b0;
      symbol_value <= '0;
    end else begin
      symbol_valid <= out_active && !stop;
      symbol_value <= read_symbol ^ correction;
    end
  end

  // stage 2, bytes LSB first with the padding dropped
  logic [6:0]  pack_bits;
  logic [2:0]  pack_count;
  logic [6:0]  bytes_left;
  logic        bytes_done;
  logic [12:0] pack_joined;
  logic [3:0]  pack_total;
  logic        byte_valid_q;
  logic [7:0]  byte_data_q;
  logic        byte_last_q;
  logic        byte_error_q;

  assign pack_joined = {6'd0, pack_bits} | (13'(symbol_value) << pack_count);
  assign pack_total  = {1'b0, pack_count} + 4'd6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_bits    <= '0;
      pack_count   <= '0;
      bytes_left   <= '0;
      bytes_done   <= 1'b1;
      byte_valid_q <= 1'b0;
      byte_data_q  <= '0;
      byte_last_q  <= 1'b0;
      byte_error_q <= 1'b0;
    end else if (stop) begin
      pack_bits    <= '0;
      pack_count   <= '0;
      bytes_left   <= length - 7'd1;
      bytes_done   <= !start;
      byte_valid_q <= 1'b0;
      byte_last_q  <= 1'b0;
      byte_error_q <= 1'b0;
    end else begin
      byte_valid_q <= 1'b0;
      byte_last_q  <= 1'b0;
      byte_error_q <= 1'b0;
      if (symbol_valid && !bytes_done) begin
        if (pack_total >= 4'd8) begin
          byte_valid_q <= 1'b1;
          byte_data_q  <= pack_joined[7:0];
          pack_bits    <= {2'd0, pack_joined[12:8]};
          pack_count   <= 3'(pack_total - 4'd8);
          bytes_left   <= bytes_left - 7'd1;
          if (bytes_left == 7'd0) begin
            bytes_done   <= 1'b1;
            byte_last_q  <= 1'b1;
            byte_error_q <= any_failed;
          end
        end else begin
          pack_bits  <= pack_joined[6:0];
          pack_count <= 3'(pack_total);
        end
      end
    end
  end

  assign byte_valid = byte_valid_q;
  assign byte_data  = byte_data_q;
  assign byte_last  = byte_last_q;
  assign byte_error = byte_error_q;

  // ==========================================================================
  // Checks
  // ==========================================================================

  block_while_busy: assert property (@(posedge clk) disable iff (!rst_n) rx_block_end |-> core_state == CORE_IDLE)
    else $error("rs block ended while the previous one was still decoded");

  buffer_kept: assert property (@(posedge clk) disable iff (!rst_n)
                                (rx_strobe && !rx_parity && out_active) |-> write_pointer != read_pointer)
    else $error("rs block buffer overrun");

endmodule
