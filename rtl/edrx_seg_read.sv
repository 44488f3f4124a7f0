// ============================================================================
// edrx_seg_read.sv : group readout, sixteen bins a cycle
// ============================================================================

module edrx_seg_read
  import edrx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic                  abort,
  output logic                  busy,

  // requests to the four banks
  output logic [3:0]            read0_en,
  output logic [3:0][7:0]       read0_addr,
  output logic [3:0]            read1_en,
  output logic [3:0][7:0]       read1_addr,

  // captured data of the four banks
  input  logic [3:0][31:0]      read0_data,
  input  logic [3:0][31:0]      read1_data,

  // one chunk of four bins for each segment
  output logic [3:0][31:0]      segment_chunk
);

  localparam int NUM_CHUNKS  = NUM_BINS / 4;
  localparam int LAST_STEP   = NUM_CHUNKS + 6;
  localparam int FIRST_CHUNK = NUM_CHUNKS - 3;

  // ==========================================================================
  // Step counter
  // ==========================================================================

  // Step k reads chunk k-3 of segments 0 and 1 (steps 1 to 128) and chunk
  // k-2 of segments 2 and 3 (steps 0 to 127), modulo 124. Two more steps
  // let the data drain.
  logic       stepping;
  logic [7:0] step;
  logic [6:0] chunk_low;
  logic       advance;
  logic [7:0] step_next;
  logic [6:0] chunk_low_next;
  logic [6:0] chunk_high_next;
  logic       low_on_next;
  logic       high_on_next;

  assign advance         = start | (stepping & (step != 8'(LAST_STEP)));
  assign step_next       = start ? 8'd0 : step + 8'd1;
  assign chunk_low_next  = start ? 7'(FIRST_CHUNK) : ((chunk_low == 7'(NUM_CHUNKS - 1)) ? 7'd0 : chunk_low + 7'd1);
  assign chunk_high_next = (chunk_low_next == 7'(NUM_CHUNKS - 1)) ? 7'd0 : chunk_low_next + 7'd1;
  assign low_on_next     = (step_next >= 8'd1) & (step_next <= 8'(NUM_CHUNKS + 4));
  assign high_on_next    = step_next <= 8'(NUM_CHUNKS + 3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stepping <= 1'b0;
      step     <= 8'd0;
    end else if (abort) begin
      stepping <= 1'b0;
      step     <= 8'd0;
    end else begin
      stepping <= advance;
      step     <= advance ? step_next : step;
    end
  end

  always_ff @(posedge clk) begin
    chunk_low <= chunk_low_next;
  end

  // ==========================================================================
  // Bank requests
  // ==========================================================================

  // An even chunk lies in banks 0 and 1, an odd one in banks 2 and 3. Port 0
  // serves segments 0 and 2, port 1 segments 1 and 3.
  logic       low_odd;
  logic [5:0] word_low;
  logic [5:0] word_high;
  logic       low_on;
  logic       high_on;

  assign low_odd   = chunk_low_next[0];
  assign word_low  = chunk_low_next[6:1];
  assign word_high = chunk_high_next[6:1];
  assign low_on    = advance & ~abort & low_on_next;
  assign high_on   = advance & ~abort & high_on_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read0_en <= '0;
      read1_en <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        read0_en[b] <= (b[1] == low_odd) ? low_on : high_on;
        read1_en[b] <= (b[1] == low_odd) ? low_on : high_on;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      read0_addr[b] <= (b[1] == low_odd) ? {2'd0, word_low} : {2'd2, word_high};
      read1_addr[b] <= (b[1] == low_odd) ? {2'd1, word_low} : {2'd3, word_high};
    end
  end

  // ==========================================================================
  // Data select
  // ==========================================================================

  // Data of a request are in the capture registers three cycles after its
  // step was decided.
  logic [2:0] odd_delay;
  logic [2:0] low_delay;
  logic [2:0] high_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_delay  <= '0;
      low_delay  <= '0;
      high_delay <= '0;
    end else if (abort) begin
      odd_delay  <= '0;
      low_delay  <= '0;
      high_delay <= '0;
    end else begin
      odd_delay  <= {odd_delay[1:0], low_odd};
      low_delay  <= {low_delay[1:0], low_on};
      high_delay <= {high_delay[1:0], high_on};
    end
  end

  // The group clock runs until the last request has drained, so that a stop
  // never leaves a request frozen in this pipeline behind a closed gate.
  assign busy = stepping | (|low_delay) | (|high_delay);

  function automatic logic [31:0] chunk_of(input logic [31:0] first, input logic [31:0] second);
    return {second[23:16], second[7:0], first[23:16], first[7:0]};
  endfunction

  logic [31:0] pair_low0;
  logic [31:0] pair_low1;
  logic [31:0] pair_high0;
  logic [31:0] pair_high1;

  assign pair_low0  = chunk_of(read0_data[0], read0_data[1]);
  assign pair_low1  = chunk_of(read1_data[0], read1_data[1]);
  assign pair_high0 = chunk_of(read0_data[2], read0_data[3]);
  assign pair_high1 = chunk_of(read1_data[2], read1_data[3]);

  always_ff @(posedge clk) begin
    segment_chunk[0] <= odd_delay[2] ? pair_high0 : pair_low0;
    segment_chunk[1] <= odd_delay[2] ? pair_high1 : pair_low1;
    segment_chunk[2] <= odd_delay[2] ? pair_low0 : pair_high0;
    segment_chunk[3] <= odd_delay[2] ? pair_low1 : pair_high1;
  end

  // ==========================================================================
  // Bin range
  // ==========================================================================

  // A bin never exceeds 8 x 31, so the upper byte of every field read back
  // must be zero.
  logic [3:0] bank_read;
  logic [3:0] bank_clean;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_read[b]  = (b[1] == odd_delay[2]) ? low_delay[2] : high_delay[2];
      bank_clean[b] = (read0_data[b][15:8] == 8'd0) & (read0_data[b][31:24] == 8'd0)
                    & (read1_data[b][15:8] == 8'd0) & (read1_data[b][31:24] == 8'd0);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) &(bank_clean | ~bank_read));

endmodule
