// ============================================================================
// azp_input_stage.sv : beat capture, parameter latch and unpacking
// ============================================================================

module azp_input_stage #(
  parameter int FFT_LENGTH = 16,
  parameter int SLOT_BITS  = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // link
  input  logic [47:0]          beat_data,
  input  logic                 beat_valid,
  input  logic                 beat_first,
  output logic                 beat_ready,
  input  logic [63:0]          param_word,

  // overlap buffer credit
  input  logic [SLOT_BITS-1:0] slots_free,
  output logic                 reserve,
  output logic                 reserve_last,

  // samples
  output logic                 sample_valid,
  output logic                 sample_first,
  output logic signed [11:0]   sample_real,
  output logic signed [11:0]   sample_imag,
  output logic [63:0]          param,
  output logic                 busy
);

  // For N = 32 the last beat of a line also reserves the eight zero samples.
  localparam int PAD       = (FFT_LENGTH == 32) ? 8 : 0;
  localparam int LAST_BEAT = 67;

  // --------------------------------------------------------------------------
  // Boundary registers
  // --------------------------------------------------------------------------

  logic        capture;
  logic [47:0] beat;
  logic        beat_is_first;
  logic        beat_loaded;
  logic        beat_waiting;
  logic [6:0]  beat_index;
  logic        second_half;
  logic        room;

  assign capture = beat_valid & beat_ready;

  // The two samples of a beat leave two cycles apart, as the deramp needs, so
  // ready stays low for three cycles after a transfer. The link brings one
  // beat per engine every four cycles at most.
  assign room = slots_free >= SLOT_BITS'(2 + ((beat_index == 7'(LAST_BEAT - 1)) ? PAD : 0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_ready  <= 1'b0;
      beat_loaded <= 1'b0;
    end else begin
      beat_ready  <= room & ~capture & ~beat_loaded & ~beat_waiting;
      beat_loaded <= capture;
    end
  end

  // beat register
  logic beat_clk;

  // The gate also opens while the reset is held, so that a gated register
  // sees clock edges during reset as the ungated ones do. Silicon resets it
  // asynchronously anyway; an edge-driven simulation from a random start
  // resets it only on those edges.
  azp_clock_gate u_gate_beat (
    .clk        (clk),
    .enable     ((capture) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat          <= '0;
      beat_is_first <= 1'b0;
    end else begin
      beat          <= beat_data;
      beat_is_first <= beat_first;
    end
  end

  // line parameters
  logic param_clk;

  azp_clock_gate u_gate_param (
    .clk        (clk),
    .enable     ((capture & beat_first) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (param_clk)
  );

  always_ff @(posedge param_clk or negedge rst_n) begin
    if (!rst_n) begin
      param <= '0;
    end else begin
      param <= param_word;
    end
  end

  // --------------------------------------------------------------------------
  // Beat count and credit
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_index <= '0;
    end else if (capture) begin
      beat_index <= beat_first ? 7'd0 : beat_index + 7'd1;
    end
  end

  assign reserve      = beat_loaded;
  assign reserve_last = beat_loaded & (beat_index == 7'(LAST_BEAT));

  // --------------------------------------------------------------------------
  // Unpacking
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_waiting <= 1'b0;
      second_half  <= 1'b0;
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_real  <= '0;
      sample_imag  <= '0;
    end else begin
      beat_waiting <= beat_loaded;
      second_half  <= beat_waiting;
      sample_valid <= beat_loaded | second_half;
      sample_first <= beat_loaded & beat_is_first;
      if (beat_loaded) begin
        sample_real <= beat[11:0];
        sample_imag <= beat[23:12];
      end else if (second_half) begin
        sample_real <= beat[35:24];
        sample_imag <= beat[47:36];
      end
    end
  end

  assign busy = beat_loaded;

endmodule
