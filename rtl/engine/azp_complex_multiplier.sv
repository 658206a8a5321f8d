// ============================================================================
// azp_complex_multiplier.sv : product with a conjugate, rounded and saturated
// ============================================================================

module azp_complex_multiplier #(
  parameter int DATA_WIDTH = 16,
  parameter int SHIFT      = 15
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic signed [DATA_WIDTH-1:0] data_real,
  input  logic signed [DATA_WIDTH-1:0] data_imag,
  input  logic signed [15:0]           coefficient_real,
  input  logic signed [15:0]           coefficient_imag,
  output logic signed [15:0]           product_real,
  output logic signed [15:0]           product_imag
);

  // (data_real + j data_imag) (coefficient_real - j coefficient_imag), two cycles

  localparam int PART_WIDTH = DATA_WIDTH + 9;
  localparam int SUM_WIDTH  = DATA_WIDTH + 18;

  // --------------------------------------------------------------------------
  // Partial products on coefficient bytes
  // --------------------------------------------------------------------------

  logic signed [8:0] real_low;
  logic signed [8:0] imag_low;
  logic signed [7:0] real_high;
  logic signed [7:0] imag_high;

  assign real_low  = $signed({1'b0, coefficient_real[7:0]});
  assign imag_low  = $signed({1'b0, coefficient_imag[7:0]});
  assign real_high = coefficient_real[15:8];
  assign imag_high = coefficient_imag[15:8];

  logic signed [PART_WIDTH-1:0] dr_cr_low;
  logic signed [PART_WIDTH-1:0] dr_cr_high;
  logic signed [PART_WIDTH-1:0] di_ci_low;
  logic signed [PART_WIDTH-1:0] di_ci_high;
  logic signed [PART_WIDTH-1:0] di_cr_low;
  logic signed [PART_WIDTH-1:0] di_cr_high;
  logic signed [PART_WIDTH-1:0] dr_ci_low;
  logic signed [PART_WIDTH-1:0] dr_ci_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dr_cr_low  <= '0;
      dr_cr_high <= '0;
      di_ci_low  <= '0;
      di_ci_high <= '0;
      di_cr_low  <= '0;
      di_cr_high <= '0;
      dr_ci_low  <= '0;
      dr_ci_high <= '0;
    end else begin
      dr_cr_low  <= data_real * real_low;
      dr_cr_high <= data_real * real_high;
      di_ci_low  <= data_imag * imag_low;
      di_ci_high <= data_imag * imag_high;
      di_cr_low  <= data_imag * real_low;
      di_cr_high <= data_imag * real_high;
      dr_ci_low  <= data_real * imag_low;
      dr_ci_high <= data_real * imag_high;
    end
  end

  // --------------------------------------------------------------------------
  // Sum, round and saturate
  // --------------------------------------------------------------------------

  localparam logic signed [SUM_WIDTH-1:0] ROUNDING = SUM_WIDTH'(1) <<< (SHIFT - 1);

  logic signed [SUM_WIDTH-1:0] sum_real;
  logic signed [SUM_WIDTH-1:0] sum_imag;
  logic signed [SUM_WIDTH-1:0] shifted_real;
  logic signed [SUM_WIDTH-1:0] shifted_imag;

  assign sum_real = (SUM_WIDTH'(dr_cr_high) <<< 8) + SUM_WIDTH'(dr_cr_low)
                  + (SUM_WIDTH'(di_ci_high) <<< 8) + SUM_WIDTH'(di_ci_low) + ROUNDING;
  assign sum_imag = (SUM_WIDTH'(di_cr_high) <<< 8) + SUM_WIDTH'(di_cr_low)
                  - (SUM_WIDTH'(dr_ci_high) <<< 8) - SUM_WIDTH'(dr_ci_low) + ROUNDING;

  assign shifted_real = sum_real >>> SHIFT;
  assign shifted_imag = sum_imag >>> SHIFT;

  function automatic logic signed [15:0] saturate_16(input logic signed [SUM_WIDTH-1:0] value);
    if (value > SUM_WIDTH'(32767)) begin
      return 16'sd32767;
    end
    if (value < -SUM_WIDTH'(32768)) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_real <= '0;
      product_imag <= '0;
    end else begin
      product_real <= saturate_16(shifted_real);
      product_imag <= saturate_16(shifted_imag);
    end
  end

endmodule
