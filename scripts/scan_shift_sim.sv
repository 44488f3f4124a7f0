// ============================================================================
// scan_shift_sim.sv : shift of every scan chain through the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_sim;

  localparam int  CHAINS      = 16;
  localparam real PERIOD      = 40.0;
  localparam int  MARGIN      = 64;
  localparam int  MAX_CYCLES  = 1 << 16;

  // ==========================================================================
  // Device
  // ==========================================================================

  logic        clk;
  logic        pclk;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  wire  [7:0]  rx_data;
  wire         rx_valid;
  wire         rx_last;
  wire         rx_error;
  wire         rx_sfd;
  wire  [23:0] rx_timestamp;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  // Supplies of a netlist with power pins. A cell model whose supply pin
  // is not on them gives X.
`ifdef USE_POWER_PINS
  supply1      vdd;
  supply0      vss;
`endif

  edrx dut (
`ifdef USE_POWER_PINS
    .VDD           (vdd),
    .VSS           (vss),
`endif
    .clk           (clk),
    .rst_n         (1'b1),
    .sample_valid  (1'b0),
    .sample_energy (40'd0),
    .rx_data       (rx_data),
    .rx_valid      (rx_valid),
    .rx_last       (rx_last),
    .rx_error      (rx_error),
    .rx_sfd        (rx_sfd),
    .rx_timestamp  (rx_timestamp),
    .pclk          (pclk),
    .presetn       (1'b1),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // Each chain gets its own pseudo-random run, longer than the longest
  // chain, then a walking one: a single 1 with more zeros on each side than
  // the longest chain holds.
  logic [31:0] latency [CHAINS];
  int          longest;
  int          random_length;
  int          walk_length;
  int          cycles;

  logic        stimulus [CHAINS][MAX_CYCLES];
  logic        response [CHAINS][MAX_CYCLES];

  function automatic logic [30:0] prbs31_step(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  task automatic make_patterns();
    logic [30:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 31'h1234567 + 31'(chain) * 31'h9e3779b;
      for (int cycle = 0; cycle < random_length; cycle++) begin
        state = prbs31_step(state);
        stimulus[chain][cycle] = state[0];
      end
      for (int cycle = random_length; cycle < cycles; cycle++) begin
        stimulus[chain][cycle] = (cycle == random_length + longest + MARGIN);
      end
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Both clocks run together at the shift period. The inputs change a
  // quarter period after each rising edge and the outputs are sampled a
  // quarter period before the next one, so a chain of N rising-edge
  // flip-flops shows its input N cycles later.
  task automatic shift();
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stimulus[chain][cycle];
      end
      #(PERIOD / 4);
      clk  = 1'b0;
      pclk = 1'b0;
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain][cycle] = scan_out[chain];
      end
      #(PERIOD / 4);
      clk  = 1'b1;
      pclk = 1'b1;
    end
  endtask

  // ==========================================================================
  // Compare
  // ==========================================================================

  int failed_chains;

  task automatic compare(int chain);
    int expected;
    int known;
    int compared;
    int wrong;
    int inverted;
    int ones_seen;
    int one_at;
    logic bit_in;
    logic bit_out;

    expected  = int'(latency[chain]);
    known     = -1;
    compared  = 0;
    wrong     = 0;
    inverted  = 0;
    ones_seen = 0;
    one_at    = -1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (known < 0 && !$isunknown(response[chain][cycle])) begin
        known = cycle;
      end
    end

    if (expected > 0) begin
      for (int cycle = expected; cycle < cycles; cycle++) begin
        bit_in  = stimulus[chain][cycle - expected];
        bit_out = response[chain][cycle];
        compared++;
        if (bit_out !== bit_in) begin
          wrong++;
        end
        if (bit_out === !bit_in) begin
          inverted++;
        end
        if (cycle - expected >= random_length && bit_out === 1'b1) begin
          ones_seen++;
          one_at = cycle;
        end
      end
    end

    if (expected <= 0 || wrong > 0 || ones_seen != 1 || compared < random_length + walk_length) begin
      failed_chains++;
    end
    $display("shift: chain %0d latency %0d first_known %0d compared %0d wrong %0d inverted %0d walking_one_at %0d",
             chain, expected, known, compared, wrong, inverted, one_at);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string table_file;

    clk     = 1'b0;
    pclk    = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "shift: no +chains=FILE given");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      latency[chain] = 'x;
    end
    $readmemh(table_file, latency);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(latency[chain])) begin
        $fatal(1, "shift: %s has no latency for chain %0d", table_file, chain);
      end
      if (int'(latency[chain]) > longest) begin
        longest = int'(latency[chain]);
      end
    end
    if (longest == 0) begin
      $fatal(1, "shift: no chain to shift");
    end

    random_length = longest + MARGIN;
    walk_length   = 2 * (longest + MARGIN) + 1;
    cycles        = random_length + walk_length + longest;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "shift: %0d cycles exceed the pattern store", cycles);
    end

    make_patterns();
    shift();

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compare(chain);
    end
    $display("shift: %0d cycles at %0.1f ns, %0d of %0d chains failed", cycles, PERIOD, failed_chains, CHAINS);
    if (failed_chains > 0) begin
      $error("shift: %0d chains failed", failed_chains);
    end
    $finish;
  end

endmodule
