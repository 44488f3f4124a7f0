// ============================================================================
// reset_sim.sv : four-state reset run of the netlist
// ============================================================================

`timescale 1ns/1ps

module reset_sim;

  localparam real CLK_PERIOD  = 9.615;
  localparam real PCLK_PERIOD = 25.0;
  localparam int  WAIT_LIMIT  = 32;

  localparam logic [11:0] CTRL          = 12'h000;
  localparam logic [11:0] CODE          = 12'h004;
  localparam logic [11:0] DET_RATIO     = 12'h008;
  localparam logic [11:0] STATUS        = 12'h040;
  localparam logic [11:0] CORE_STATE    = 12'h044;
  localparam logic [11:0] DET_INFO      = 12'h048;
  localparam logic [11:0] DET_SUM       = 12'h04c;
  localparam logic [11:0] SEARCH_CYCLES = 12'h050;
  localparam logic [11:0] TIMESTAMP     = 12'h058;
  localparam logic [11:0] FRAMES        = 12'h060;
  localparam logic [11:0] UNLISTED      = 12'h0fc;

  // ==========================================================================
  // Device
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        sample_valid;
  logic [39:0] sample_energy;
  logic        pclk;
  logic        presetn;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;

  wire  [7:0]  rx_data;
  wire         rx_valid;
  wire         rx_last;
  wire         rx_error;
  wire         rx_sfd;
  wire  [23:0] rx_timestamp;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [15:0] scan_out;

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
    .rst_n         (rst_n),
    .sample_valid  (sample_valid),
    .sample_energy (sample_energy),
    .rx_data       (rx_data),
    .rx_valid      (rx_valid),
    .rx_last       (rx_last),
    .rx_error      (rx_error),
    .rx_sfd        (rx_sfd),
    .rx_timestamp  (rx_timestamp),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // pclk starts off the clk grid, since the two clocks are asynchronous
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = !clk;
  end

  initial begin
    pclk = 1'b0;
    #3.1;
    forever #(PCLK_PERIOD / 2) pclk = !pclk;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Checking starts when the later of the two resets is released and goes
  // on through the single resets that follow.
  bit checking;
  bit start_unknown;

  typedef struct {
    string name;
    int    samples;
    int    unknown;
    real   first;
  } tally_t;

  // control outputs, never unknown
  tally_t control [6];
  // data outputs, known when qualified
  tally_t qualified [3];
  // data outputs at any time, reported only
  tally_t anytime [4];

  function automatic void count(ref tally_t tally, input logic unknown);
    tally.samples++;
    if (unknown) begin
      if (tally.unknown == 0) begin
        tally.first = $realtime;
      end
      tally.unknown++;
    end
  endfunction

  initial begin
    control[0].name   = "rx_valid";
    control[1].name   = "rx_last";
    control[2].name   = "rx_error";
    control[3].name   = "rx_sfd";
    control[4].name   = "apb_pready";
    control[5].name   = "apb_pslverr";
    qualified[0].name = "rx_data";
    qualified[1].name = "rx_timestamp";
    qualified[2].name = "apb_prdata";
    anytime[0].name   = "rx_data";
    anytime[1].name   = "rx_timestamp";
    anytime[2].name   = "apb_prdata";
    anytime[3].name   = "scan_out";
  end

  // Outputs are sampled half a period after the rising edge of their clock.
  always @(negedge clk) begin
    if (checking) begin
      count(control[0], $isunknown(rx_valid));
      count(control[1], $isunknown(rx_last));
      count(control[2], $isunknown(rx_error));
      count(control[3], $isunknown(rx_sfd));
      if (rx_valid === 1'b1) begin
        count(qualified[0], $isunknown(rx_data));
      end
      if (rx_sfd === 1'b1) begin
        count(qualified[1], $isunknown(rx_timestamp));
      end
      count(anytime[0], $isunknown(rx_data));
      count(anytime[1], $isunknown(rx_timestamp));
      count(anytime[3], $isunknown(scan_out));
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      count(control[4], $isunknown(apb_pready));
      count(control[5], $isunknown(apb_pslverr));
      count(anytime[2], $isunknown(apb_prdata));
    end
  end

  // ==========================================================================
  // APB
  // ==========================================================================

  // Inputs change at the falling edge of pclk. A transfer completes at the
  // rising edge after a falling edge that sees pready high in its access
  // phase, and read data are checked there.
  logic [31:0] last_read;
  int reads;
  int writes;
  int errors;
  int stalls;

  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : 32'd0;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1 && waited < WAIT_LIMIT) begin
      @(negedge pclk);
      waited++;
    end
    if (apb_pready !== 1'b1) begin
      stalls++;
    end else begin
      if (write) begin
        writes++;
      end else begin
        reads++;
        last_read = apb_prdata;
        count(qualified[2], $isunknown(apb_prdata));
      end
      if (apb_pslverr === 1'b1) begin
        errors++;
      end
      if ($test$plusargs("transfers")) begin
        $display("reset: %s 0x%03h data %08h pslverr %b at %0.1f ns", write ? "write" : "read ",
                 address, write ? data : apb_prdata, apb_pslverr, $realtime);
      end
    end
    @(posedge pclk);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic read_all();
    for (int address = 'h000; address <= 'h060; address += 4) begin
      transfer(1'b0, 12'(address), 32'd0);
    end
    transfer(1'b0, UNLISTED, 32'd0);
  endtask

  // ==========================================================================
  // Samples
  // ==========================================================================

  // Without a bench case the words come at three in five cycles with
  // energies from a fixed sequence. With one (+stimulus=FILE and
  // +commands=FILE, in the bench's format) its prelude writes configure the
  // receiver and its words are played from the first cycle in SEARCH, so
  // that a frame reaches rx_sfd and rx_valid.
  localparam int STIMULUS_MAX = 1 << 18;
  localparam int COMMANDS_MAX = 256;

  logic [40:0] stimulus [STIMULUS_MAX];
  logic [79:0] commands [COMMANDS_MAX];
  int          stimulus_length;
  bit          playing;
  bit          played;
  bit          sampling;
  logic [31:0] draw;

  task automatic load_case(output bit loaded);
    string stimulus_file;
    string commands_file;
    loaded = 1'b0;
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("commands=%s", commands_file)) begin
      return;
    end
    foreach (stimulus[index]) begin
      stimulus[index] = 'x;
    end
    foreach (commands[index]) begin
      commands[index] = 'x;
    end
    $readmemh(stimulus_file, stimulus);
    $readmemh(commands_file, commands);
    stimulus_length = 0;
    while (stimulus_length < STIMULUS_MAX && !$isunknown(stimulus[stimulus_length])) begin
      stimulus_length++;
    end
    if (stimulus_length == 0) begin
      $fatal(1, "reset: no stimulus in %s", stimulus_file);
    end
    $display("reset: case %s, %0d cycles", stimulus_file, stimulus_length);
    loaded = 1'b1;
  endtask

  initial begin
    sample_valid  = 1'b0;
    sample_energy = '0;
    draw          = 32'h2545f491;
    forever begin
      @(negedge clk);
      if (playing) begin
        for (int cycle = 0; cycle < stimulus_length; cycle++) begin
          {sample_valid, sample_energy} = stimulus[cycle];
          @(negedge clk);
        end
        sample_valid  = 1'b0;
        sample_energy = '0;
        playing       = 1'b0;
        played        = 1'b1;
      end
      for (int slot = 0; slot < 5 && !playing; slot++) begin
        if (sampling && slot inside {0, 2, 4}) begin
          for (int chip = 0; chip < 8; chip++) begin
            draw = {draw[30:0], draw[31] ^ draw[21] ^ draw[1] ^ draw[0]};
            sample_energy[5*chip +: 5] = {1'b0, draw[3:0]};
          end
          sample_valid = 1'b1;
        end else begin
          sample_valid  = 1'b0;
          sample_energy = '0;
        end
        @(negedge clk);
      end
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  int bytes;
  int markers;

  always @(negedge clk) begin
    if (checking && rx_valid === 1'b1) begin
      bytes++;
      if ($test$plusargs("events")) begin
        $display("reset: byte %02h last %b error %b at %0.1f ns", rx_data, rx_last, rx_error, $realtime);
      end
    end
    if (checking && rx_sfd === 1'b1) begin
      markers++;
      if ($test$plusargs("events")) begin
        $display("reset: marker timestamp %06h at %0.1f ns", rx_timestamp, $realtime);
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    bit        with_case;
    bit [31:0] state;

    rst_n       = 1'b1;
    presetn     = 1'b1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    checking    = 1'b0;
    sampling    = 1'b0;
    playing     = 1'b0;
    played      = 1'b0;
    load_case(with_case);

    // all-X start, then both resets asserted off the clock edges
    repeat (4) @(posedge pclk);
    #3.3;
    start_unknown = $isunknown({rx_valid, rx_last, rx_error, rx_sfd, apb_pready, apb_pslverr});
    $display("reset: start unknown %0d", start_unknown);
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (6) @(posedge pclk);
    #7.1;
    presetn = 1'b1;
    repeat (3) @(posedge clk);
    #2.2;
    rst_n    = 1'b1;
    checking = 1'b1;
    $display("reset: both resets released at %0.1f ns", $realtime);

    // first transfer starts at once and waits for the APB side
    transfer(1'b0, STATUS, 32'd0);
    read_all();

    if (with_case) begin
      // bench case: prelude, then its words from the first cycle in SEARCH
      for (int index = 0; index < COMMANDS_MAX && !$isunknown(commands[index]); index++) begin
        if (commands[index][79:76] == 4'd1 && commands[index][75:48] == 28'd0) begin
          transfer(1'b1, commands[index][43:32], commands[index][31:0]);
        end
      end
      state = 0;
      for (int poll = 0; poll < 64 && state != 1; poll++) begin
        transfer(1'b0, CORE_STATE, 32'd0);
        state = last_read;
      end
      $display("reset: CORE_STATE %0d before the case's words", state);
      @(negedge clk);
      playing = 1'b1;
      while (!played) begin
        transfer(1'b0, STATUS, 32'd0);
        transfer(1'b0, CORE_STATE, 32'd0);
        transfer(1'b0, DET_INFO, 32'd0);
        transfer(1'b0, TIMESTAMP, 32'd0);
        transfer(1'b0, FRAMES, 32'd0);
        repeat (20) @(posedge pclk);
      end
    end else begin
      // own configuration, then one search group on fixed words
      sampling = 1'b1;
      transfer(1'b1, CODE, 32'h2a5c_9d63);
      transfer(1'b1, DET_RATIO, 32'h0000_0030);
      transfer(1'b1, CTRL, 32'h0000_0001);
      repeat (160) begin
        transfer(1'b0, STATUS, 32'd0);
        transfer(1'b0, CORE_STATE, 32'd0);
        transfer(1'b0, DET_INFO, 32'd0);
        transfer(1'b0, DET_SUM, 32'd0);
        transfer(1'b0, SEARCH_CYCLES, 32'd0);
        repeat (5) @(posedge pclk);
      end
    end
    sampling = 1'b1;

    // core reset alone, with core-side reads during it
    @(negedge clk);
    #1.7;
    rst_n = 1'b0;
    $display("reset: rst_n alone asserted at %0.1f ns", $realtime);
    transfer(1'b0, CORE_STATE, 32'd0);
    transfer(1'b0, STATUS, 32'd0);
    repeat (12) @(posedge clk);
    #2.9;
    rst_n = 1'b1;
    read_all();
    repeat (20) begin
      transfer(1'b0, STATUS, 32'd0);
      transfer(1'b0, CORE_STATE, 32'd0);
      repeat (4) @(posedge pclk);
    end

    // APB reset alone, then a read at once
    @(negedge pclk);
    #4.4;
    presetn = 1'b0;
    $display("reset: presetn alone asserted at %0.1f ns", $realtime);
    repeat (6) @(posedge pclk);
    #6.3;
    presetn = 1'b1;
    transfer(1'b0, STATUS, 32'd0);
    read_all();
    transfer(1'b1, CTRL, 32'h0000_0001);
    repeat (20) begin
      transfer(1'b0, STATUS, 32'd0);
      transfer(1'b0, CORE_STATE, 32'd0);
      repeat (4) @(posedge pclk);
    end

    report();
    $finish;
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  task automatic report();
    int failures;
    failures = 0;
    foreach (control[index]) begin
      $display("reset: control %s samples %0d unknown %0d first %0.1f", control[index].name,
               control[index].samples, control[index].unknown, control[index].unknown ? control[index].first : -1.0);
      if (control[index].samples == 0 || control[index].unknown > 0) begin
        failures++;
      end
    end
    foreach (qualified[index]) begin
      $display("reset: qualified %s samples %0d unknown %0d first %0.1f", qualified[index].name,
               qualified[index].samples, qualified[index].unknown, qualified[index].unknown ? qualified[index].first : -1.0);
      if (qualified[index].unknown > 0) begin
        failures++;
      end
    end
    foreach (anytime[index]) begin
      $display("reset: anytime %s samples %0d unknown %0d first %0.1f", anytime[index].name,
               anytime[index].samples, anytime[index].unknown, anytime[index].unknown ? anytime[index].first : -1.0);
    end
    $display("reset: transfers reads %0d writes %0d slave_errors %0d stalls %0d", reads, writes, errors, stalls);
    $display("reset: events rx_valid %0d rx_sfd %0d", bytes, markers);
    if (stalls > 0 || !start_unknown) begin
      failures++;
    end
    $display("reset: ended at %0.1f ns, %0d failures", $realtime, failures);
    if (failures > 0) begin
      $error("reset: %0d failures", failures);
    end
  endtask

endmodule
