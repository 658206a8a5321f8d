// ============================================================================
// azp_engine_unknown.sv : engine with unknown outputs while dark
// ============================================================================

// Stands in for azp_engine in the four-state bench. The real engine runs
// underneath as azp_engine_core, and its outputs are replaced by X whenever
// the bench reports the engine unpowered or clamped, or its reset is held.
module azp_engine (
  `include "azp_engine_ports.svh"
);

  wire [24:0] core_out;
  wire        dark;

  azp_engine_core u_core (
    .*,
    .scan_out(core_out[24:21]), .bist_fail(core_out[20:19]), .idle(core_out[18]),
    .cell_valid(core_out[17]), .cell_data(core_out[16:1]), .beat_ready(core_out[0])
  );

  assign dark = azp_fourstate_tb.engines_dark || rst_n !== 1'b1;

  assign {scan_out, bist_fail, idle, cell_valid, cell_data, beat_ready} = dark ? 25'bx : core_out;

endmodule
