// ============================================================================
// azp_clamp.sv : engine output clamp to 0
// ============================================================================

module azp_clamp #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] engine_out,
  input  logic             isolation_n,
  output logic [WIDTH-1:0] clamped
);

  // One always-on AND gate per bit, instantiated so that the power intent
  // and the isolation check find every clamp by name
  for (genvar b = 0; b < WIDTH; b++) begin : g_bit
    sg13g2_and2_1 u_gate (
      .A(engine_out[b]),
      .B(isolation_n),
      .X(clamped[b])
    );
  end

endmodule
