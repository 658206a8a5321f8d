// ============================================================================
// azp_reset_sync.sv : reset synchronizer with scan bypass
// ============================================================================

module azp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic rst_n_gated;
  logic stage1;
  logic stage2;

  // Asserts asynchronously, releases on the second clock edge
  assign rst_n_gated = rst_n | scan_mode;

  always_ff @(posedge clk or negedge rst_n_gated) begin
    if (!rst_n_gated) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n_sync = stage2 | scan_mode;

endmodule
