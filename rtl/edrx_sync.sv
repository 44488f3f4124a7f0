// ============================================================================
// edrx_sync.sv : two-stage level synchronizer
// ============================================================================

module edrx_sync #(
  parameter int         WIDTH = 1,
  parameter logic [0:0] RESET_VALUE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_meta;
  logic [WIDTH-1:0] sync_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_meta <= {WIDTH{RESET_VALUE}};
      sync_q    <= {WIDTH{RESET_VALUE}};
    end else begin
      sync_meta <= d;
      sync_q    <= sync_meta;
    end
  end

  assign q = sync_q;

endmodule
