// ============================================================================
// azp_detect.sv : intensity of FFT 2 results
// ============================================================================

module azp_detect #(
  parameter int POSITION_BITS = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [3:0]               detect_shift,
  input  logic signed [15:0]       in_real,
  input  logic signed [15:0]       in_imag,
  input  logic [POSITION_BITS-1:0] in_position,
  input  logic [3:0]               in_tag,
  output logic [15:0]              intensity,
  output logic [POSITION_BITS-1:0] out_position,
  output logic [3:0]               out_tag
);

  localparam int LATENCY = 3;

  // --------------------------------------------------------------------------
  // Squares on operand bytes
  // --------------------------------------------------------------------------

  logic signed [24:0] real_low;
  logic signed [24:0] real_high;
  logic signed [24:0] imag_low;
  logic signed [24:0] imag_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      real_low  <= '0;
      real_high <= '0;
      imag_low  <= '0;
      imag_high <= '0;
    end else begin
      real_low  <= in_real * $signed({1'b0, in_real[7:0]});
      real_high <= in_real * $signed(in_real[15:8]);
      imag_low  <= in_imag * $signed({1'b0, in_imag[7:0]});
      imag_high <= in_imag * $signed(in_imag[15:8]);
    end
  end

  // --------------------------------------------------------------------------
  // Power and rounding
  // --------------------------------------------------------------------------

  // I^2 + Q^2 reaches 2^31 for -32768 on both parts, so the sum keeps 33 bits.
  logic signed [32:0] power;
  logic [32:0]        rounded;
  logic [32:0]        rounding;

  assign rounding = (detect_shift == 4'd0) ? 33'd0 : (33'd1 << (detect_shift - 4'd1));
  assign power    = (33'(real_high) <<< 8) + 33'(real_low) + (33'(imag_high) <<< 8) + 33'(imag_low);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rounded <= '0;
    end else begin
      rounded <= $unsigned(power) + rounding;
    end
  end

  // --------------------------------------------------------------------------
  // Shift and limit
  // --------------------------------------------------------------------------

  logic [32:0] shifted;

  assign shifted = rounded >> detect_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      intensity <= '0;
    end else begin
      intensity <= (shifted > 33'd65535) ? 16'hFFFF : shifted[15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Sideband
  // --------------------------------------------------------------------------

  logic [POSITION_BITS-1:0] position_delay [LATENCY];
  logic [3:0]               tag_delay [LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < LATENCY; i++) begin
        position_delay[i] <= '0;
        tag_delay[i]      <= '0;
      end
    end else begin
      position_delay[0] <= in_position;
      tag_delay[0]      <= in_tag;
      for (int i = 1; i < LATENCY; i++) begin
        position_delay[i] <= position_delay[i-1];
        tag_delay[i]      <= tag_delay[i-1];
      end
    end
  end

  assign out_position = position_delay[LATENCY-1];
  assign out_tag      = tag_delay[LATENCY-1];

endmodule
