// ============================================================================
// edrx_sample_in.sv : west input registers, bus stage and delayed bus
// ============================================================================

module edrx_sample_in
  import edrx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 sample_valid,
  input  logic [WORD_W-1:0]    sample_energy,

  output logic                 bus_valid,
  output logic [WORD_W-1:0]    bus_energy,
  output logic [CHIP_W-1:0]    bus_chip,

  output logic                 dly_valid,
  output logic [WORD_W-1:0]    dly_energy,
  output logic [CHIP_W-1:0]    dly_chip
);

  localparam int DLY_STAGES = 3;
  localparam int WORD_SHIFT = $clog2(CHIPS_PER_WORD);
  localparam int COUNT_W    = CHIP_W - WORD_SHIFT;

  // ==========================================================================
  // Input register at the pins
  // ==========================================================================

  logic                 pin_valid;
  logic [WORD_W-1:0]    pin_energy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_energy <= sample_energy;
  end

  // ==========================================================================
  // Bus stage
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= pin_valid;
    end
  end

  always_ff @(posedge clk) begin
    bus_energy <= pin_energy;
  end

  // The word count advances as each word leaves the bus stage, so bus_chip
  // is the index of chip 0 of the word on the bus, or of the next word while
  // bus_valid is low.
  logic [COUNT_W-1:0] bus_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_word <= '0;
    end else if (bus_valid) begin
      bus_word <= bus_word + 1'b1;
    end
  end

  assign bus_chip = {bus_word, {WORD_SHIFT{1'b0}}};

  // ==========================================================================
  // Delayed bus
  // ==========================================================================

  logic [DLY_STAGES-1:0]              pipe_valid;
  logic [DLY_STAGES-1:0][WORD_W-1:0]  pipe_energy;
  logic [DLY_STAGES-1:0][COUNT_W-1:0] pipe_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[DLY_STAGES-2:0], bus_valid};
    end
  end

  always_ff @(posedge clk) begin
    pipe_energy <= {pipe_energy[DLY_STAGES-2:0], bus_energy};
    pipe_word   <= {pipe_word[DLY_STAGES-2:0], bus_word};
  end

  assign dly_valid  = pipe_valid[DLY_STAGES-1];
  assign dly_energy = pipe_energy[DLY_STAGES-1];
  assign dly_chip   = {pipe_word[DLY_STAGES-1], {WORD_SHIFT{1'b0}}};

endmodule
