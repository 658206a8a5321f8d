// ============================================================================
// azp_complex_multiplier.sv : product with a conjugate, three multipliers
// ============================================================================

module azp_complex_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [15:0] data_real,
  input  logic signed [15:0] data_imag,
  input  logic signed [16:0] data_sum,
  input  logic signed [15:0] coefficient_real,
  input  logic signed [16:0] coefficient_sum,
  input  logic signed [16:0] coefficient_difference,
  output logic signed [15:0] product_real,
  output logic signed [15:0] product_imag
);

  // (a + jb) (c - jd) = (ac + bd) + j (bc - ad), rounded by 2^-15, in two
  // cycles. With k1 = c (a + b), k2 = a (c + d) and k3 = b (c - d) the real
  // part is k1 - k3 and the imaginary part k1 - k2, the same integers as the
  // four products give. The caller supplies a + b, c + d and c - d. No
  // result reaches 2^15 in magnitude, so sat16 is left out.

  // --------------------------------------------------------------------------
  // Products on coefficient bytes
  // --------------------------------------------------------------------------

  logic signed [8:0]  real_low;
  logic signed [7:0]  real_high;
  logic signed [8:0]  sum_low;
  logic signed [8:0]  sum_high;
  logic signed [8:0]  difference_low;
  logic signed [8:0]  difference_high;

  assign real_low        = $signed({1'b0, coefficient_real[7:0]});
  assign real_high       = coefficient_real[15:8];
  assign sum_low         = $signed({1'b0, coefficient_sum[7:0]});
  assign sum_high        = coefficient_sum[16:8];
  assign difference_low  = $signed({1'b0, coefficient_difference[7:0]});
  assign difference_high = coefficient_difference[16:8];

  logic signed [25:0] common_low;
  logic signed [24:0] common_high;
  logic signed [24:0] real_term_low;
  logic signed [24:0] real_term_high;
  logic signed [24:0] imag_term_low;
  logic signed [24:0] imag_term_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      common_low     <= '0;
      common_high    <= '0;
      real_term_low  <= '0;
      real_term_high <= '0;
      imag_term_low  <= '0;
      imag_term_high <= '0;
    end else begin
      common_low     <= data_sum * real_low;
      common_high    <= data_sum * real_high;
      real_term_low  <= data_imag * difference_low;
      real_term_high <= data_imag * difference_high;
      imag_term_low  <= data_real * sum_low;
      imag_term_high <= data_real * sum_high;
    end
  end

  // --------------------------------------------------------------------------
  // Sum and round
  // --------------------------------------------------------------------------

  logic signed [34:0] common;
  logic signed [34:0] sum_real;
  logic signed [34:0] sum_imag;

  assign common   = (35'(common_high) <<< 8) + 35'(common_low) + 35'sd16384;
  assign sum_real = common - (35'(real_term_high) <<< 8) - 35'(real_term_low);
  assign sum_imag = common - (35'(imag_term_high) <<< 8) - 35'(imag_term_low);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_real <= '0;
      product_imag <= '0;
    end else begin
      product_real <= 16'(sum_real >>> 15);
      product_imag <= 16'(sum_imag >>> 15);
    end
  end

endmodule
