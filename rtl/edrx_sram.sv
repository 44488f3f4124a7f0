// ============================================================================
// edrx_sram.sv : 256x32 two-port SRAM macro wrapper
// ============================================================================

module edrx_sram (
  input  logic        clk,
  input  logic        test_mode,

  // port 0, read and write
  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [3:0]  p0_mask,
  input  logic [7:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,

  // port 1, read only
  input  logic        p1_en,
  input  logic [7:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  // Port clocks
  // Each port sees clock edges only in the cycles in which it is selected.
  // The layout keeps a buffer beside each clock pin, which the gate drives.
  logic clk0;
  logic clk1;

  edrx_clk_gate u_clk0_gate (
    .clk       (clk),
    .enable    (p0_en),
    .test_mode (test_mode),
    .gclk      (clk0)
  );

  edrx_clk_gate u_clk1_gate (
    .clk       (clk),
    .enable    (p1_en),
    .test_mode (test_mode),
    .gclk      (clk1)
  );

  // Read data change after the falling edge, so every capture register must
  // take them at the next rising edge.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk0),
    .csb0   (~p0_en),
    .web0   (~p0_we),
    .wmask0 (p0_mask),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (p0_rdata),
    .clk1   (clk1),
    .csb1   (~p1_en),
    .addr1  (p1_addr),
    .dout1  (p1_rdata)
  );

endmodule
