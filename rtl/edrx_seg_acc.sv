// ============================================================================
// edrx_seg_acc.sv : read-modify-write and read capture of one bank
// ============================================================================

module edrx_seg_acc
  import edrx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // accumulate request, with the word on the bus stage
  input  logic                  acc_valid,
  input  logic                  acc_clear,
  input  logic [7:0]            acc_addr,
  input  logic [9:0]            acc_energy,

  // readout requests
  input  logic                  read0_en,
  input  logic [7:0]            read0_addr,
  input  logic                  read1_en,
  input  logic [7:0]            read1_addr,

  // macro ports
  output logic                  p0_en,
  output logic                  p0_we,
  output logic [7:0]            p0_addr,
  output logic [31:0]           p0_wdata,
  input  logic [31:0]           p0_rdata,
  output logic                  p1_en,
  output logic [7:0]            p1_addr,
  input  logic [31:0]           p1_rdata,

  // captured read data
  output logic [31:0]           read0_data,
  output logic [31:0]           read1_data
);

  // ==========================================================================
  // Port 1: accumulate read or readout
  // ==========================================================================

  assign p1_en   = (acc_valid & ~acc_clear) | read1_en;
  assign p1_addr = acc_valid ? acc_addr : read1_addr;

  // ==========================================================================
  // Accumulate pipeline
  // ==========================================================================

  logic        issue_valid;
  logic        issue_clear;
  logic [7:0]  issue_addr;
  logic [9:0]  issue_energy;
  logic        write_valid;
  logic        write_clear;
  logic [7:0]  write_addr;
  logic [9:0]  write_energy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      issue_valid <= acc_valid;
      write_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_clear  <= acc_clear;
    issue_addr   <= acc_addr;
    issue_energy <= acc_energy;
    write_clear  <= issue_clear;
    write_addr   <= issue_addr;
    write_energy <= issue_energy;
  end

  // ==========================================================================
  // Read capture
  // ==========================================================================

  // Read data change after the falling edge and are taken at the next
  // rising edge, next to the macro pins.
  always_ff @(posedge clk) begin
    read0_data <= p0_rdata;
    read1_data <= p1_rdata;
  end

  // ==========================================================================
  // Sums and port 0
  // ==========================================================================

  logic [31:0] stored;
  logic [15:0] sum_even;
  logic [15:0] sum_odd;

  // The first symbol of a segment writes the energies alone.
  assign stored   = read1_data & {32{~write_clear}};
  assign sum_even = stored[15:0] + 16'(write_energy[4:0]);
  assign sum_odd  = stored[31:16] + 16'(write_energy[9:5]);

  assign p0_en    = write_valid | read0_en;
  assign p0_we    = write_valid;
  assign p0_addr  = write_valid ? write_addr : read0_addr;
  assign p0_wdata = {sum_odd, sum_even};

endmodule
