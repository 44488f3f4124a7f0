// ============================================================================
// edrx_rst_sync.sv : reset synchronizer, asynchronous assert
// ============================================================================

module edrx_rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic sync_meta;
  logic sync_q;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      sync_meta <= 1'b0;
      sync_q    <= 1'b0;
    end else begin
      sync_meta <= 1'b1;
      sync_q    <= sync_meta;
    end
  end

  // Scan shift and capture run with every reset released.
  assign rst_out_n = sync_q | test_mode;

endmodule
