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
  // Squares
  // --------------------------------------------------------------------------

  // x^2 of a 16-bit value from its ones' complement magnitude m and sign s is
  // m^2 + s (2m + 1). Row i of m^2 is m_i (1 + 4 (m >> (i + 1))) 4^i, which
  // folds the equal cross products. Rows 8 to 14 start at bit 16, so each
  // square is kept as two partial sums until the next cycle.
  function automatic logic [29:0] square_row(input logic [14:0] magnitude, input int i);
    return (30'({magnitude >> (i + 1), 2'b01}) << (2 * i)) & {30{magnitude[i]}};
  endfunction

  logic [14:0] real_magnitude;
  logic [14:0] imag_magnitude;
  logic [24:0] real_low_rows;
  logic [24:0] imag_low_rows;
  logic [29:0] real_high_rows;
  logic [29:0] imag_high_rows;
  logic [24:0] real_low_partial;
  logic [24:0] imag_low_partial;
  logic [13:0] real_high_partial;
  logic [13:0] imag_high_partial;

  assign real_magnitude = in_real[14:0] ^ {15{in_real[15]}};
  assign imag_magnitude = in_imag[14:0] ^ {15{in_imag[15]}};

  always_comb begin
    real_low_rows  = 25'({real_magnitude, 1'b1}) & {25{in_real[15]}};
    imag_low_rows  = 25'({imag_magnitude, 1'b1}) & {25{in_imag[15]}};
    real_high_rows = '0;
    imag_high_rows = '0;
    for (int i = 0; i < 8; i++) begin
      real_low_rows = real_low_rows + 25'(square_row(real_magnitude, i));
      imag_low_rows = imag_low_rows + 25'(square_row(imag_magnitude, i));
    end
    for (int i = 8; i < 15; i++) begin
      real_high_rows = real_high_rows + square_row(real_magnitude, i);
      imag_high_rows = imag_high_rows + square_row(imag_magnitude, i);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      real_low_partial  <= '0;
      imag_low_partial  <= '0;
      real_high_partial <= '0;
      imag_high_partial <= '0;
    end else begin
      real_low_partial  <= real_low_rows;
      imag_low_partial  <= imag_low_rows;
      real_high_partial <= real_high_rows[29:16];
      imag_high_partial <= imag_high_rows[29:16];
    end
  end

  // --------------------------------------------------------------------------
  // Power and rounding
  // --------------------------------------------------------------------------

  // I^2 + Q^2 stays below 2^31 because no part reaches -32768.
  logic [30:0] power;
  logic [30:0] rounded;
  logic [30:0] rounding;

  assign rounding = (detect_shift == 4'd0) ? 31'd0 : (31'd1 << (detect_shift - 4'd1));
  assign power    = 31'(real_low_partial) + {1'b0, real_high_partial, 16'd0}
                  + 31'(imag_low_partial) + {1'b0, imag_high_partial, 16'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rounded <= '0;
    end else begin
      rounded <= power + rounding;
    end
  end

  // --------------------------------------------------------------------------
  // Shift and limit
  // --------------------------------------------------------------------------

  logic [30:0] shifted;

  assign shifted = rounded >> detect_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      intensity <= '0;
    end else begin
      intensity <= (shifted > 31'd65535) ? 16'hFFFF : shifted[15:0];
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
