// ============================================================================
// azp_engine_unknown.sv : engine with unknown outputs while dark
// ============================================================================

// Stands in for azp_engine in the four-state bench. The real engine runs
// underneath as azp_engine_core, and its outputs are replaced by X whenever
// the bench reports the engine unpowered or clamped, or its reset is held.
module azp_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic [47:0] beat_data,
  input  logic        beat_valid,
  input  logic        beat_first,
  output logic        beat_ready,
  input  logic [63:0] param_word,
  input  logic [3:0]  detect_shift,

  output logic [15:0] cell_data,
  output logic        cell_valid,
  input  logic        cell_ready,
  output logic        idle,

  input  logic        bist_enable,
  input  logic        bist_men,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_background,
  input  logic        bist_invert,
  input  logic        bist_compare,
  input  logic        bist_clear,
  output logic [1:0]  bist_fail
);

  logic [24:0] core_out;
  logic        dark;

  azp_engine_core u_core (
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

  assign dark = azp_fourstate_tb.engines_dark || rst_n !== 1'b1;

  assign {scan_out, bist_fail, idle, cell_valid, cell_data, beat_ready} = dark ? 25'bx : core_out;

endmodule
