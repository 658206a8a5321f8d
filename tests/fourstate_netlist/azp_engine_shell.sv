// ============================================================================
// azp_engine_shell.sv : engine netlist with unknown outputs while dark
// ============================================================================

`timescale 1ns / 1ps

// Stands in for azp_engine in the top netlist. The engine netlist runs
// underneath as azp_engine_core, and its outputs read unknown whenever
// VDD_AZ is down, any engine is clamped or its reset is held.
module azp_engine
  import fourstate_netlist_pkg::*;
(
  `include "azp_engine_ports.svh"
);

  wire [24:0] core_out;
  wire        dark;

  // Icarus leaves a port floating that is connected to a package variable
  // directly, so the supply goes through a wire.
  wire        supply = vdd_az_on;

  azp_engine_core u_core (
    .*,
    .vdd_az(supply),
    .scan_out(core_out[24:21]), .bist_fail(core_out[20:19]), .idle(core_out[18]),
    .cell_valid(core_out[17]), .cell_data(core_out[16:1]), .beat_ready(core_out[0])
  );

  assign dark = engines_dark || rst_n !== 1'b1;

  assign {scan_out, bist_fail, idle, cell_valid, cell_data, beat_ready} = dark ? 25'bx : core_out;

endmodule
