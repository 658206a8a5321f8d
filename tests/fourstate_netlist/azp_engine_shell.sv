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
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        scan_mode,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out,

  input  wire [47:0] beat_data,
  input  wire        beat_valid,
  input  wire        beat_first,
  output wire        beat_ready,
  input  wire [63:0] param_word,
  input  wire [3:0]  detect_shift,

  output wire [15:0] cell_data,
  output wire        cell_valid,
  input  wire        cell_ready,
  output wire        idle,

  input  wire        bist_enable,
  input  wire        bist_men,
  input  wire        bist_write,
  input  wire [7:0]  bist_addr,
  input  wire [1:0]  bist_background,
  input  wire        bist_invert,
  input  wire        bist_compare,
  input  wire        bist_clear,
  output wire [1:0]  bist_fail
);

  wire [24:0] core_out;
  wire        dark;

  // Icarus leaves a port floating that is connected to a package variable
  // directly, so the supply goes through a wire.
  wire        supply = vdd_az_on;

  azp_engine_core u_core (
    .vdd_az         (supply),
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (core_out[24:21]),
    .beat_data      (beat_data),
    .beat_valid     (beat_valid),
    .beat_first     (beat_first),
    .beat_ready     (core_out[0]),
    .param_word     (param_word),
    .detect_shift   (detect_shift),
    .cell_data      (core_out[16:1]),
    .cell_valid     (core_out[17]),
    .cell_ready     (cell_ready),
    .idle           (core_out[18]),
    .bist_enable    (bist_enable),
    .bist_men       (bist_men),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_background(bist_background),
    .bist_invert    (bist_invert),
    .bist_compare   (bist_compare),
    .bist_clear     (bist_clear),
    .bist_fail      (core_out[20:19])
  );

  assign dark = engines_dark || rst_n !== 1'b1;

  assign {scan_out, bist_fail, idle, cell_valid, cell_data, beat_ready} = dark ? 25'bx : core_out;

endmodule
