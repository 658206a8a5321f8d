// ============================================================================
// azp_oscillator.sv : chirp oscillator with quarter-wave table
// ============================================================================

module azp_oscillator
  import azp_engine_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               advance,
  input  logic               restart,
  input  logic [47:0]        frequency_start,
  input  logic [47:0]        frequency_step,
  input  logic [16:0]        phase_offset,
  output logic signed [15:0] cosine,
  output logic signed [15:0] sine
);

  // Cosine and sine of the phase taken with an advance leave six cycles later.

  // --------------------------------------------------------------------------
  // Quarter-wave table
  // --------------------------------------------------------------------------

  function automatic logic [256*15-1:0] build_table();
    logic [256*15-1:0] table_bits;
    for (int i = 0; i < 256; i++) begin
      table_bits[i*15 +: 15] = 15'(scaled_sine(2 * i + 1, 2048));
    end
    return table_bits;
  endfunction

  localparam logic [256*15-1:0] QUARTER_SINE = build_table();

  // --------------------------------------------------------------------------
  // Frequency and phase accumulators
  // --------------------------------------------------------------------------

  logic [47:0] frequency;
  logic [47:0] phase;
  logic [47:0] frequency_now;
  logic [47:0] phase_now;
  logic [16:0] theta;

  assign frequency_now = restart ? frequency_start : frequency;
  assign phase_now     = restart ? 48'd0 : phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency <= '0;
      phase     <= '0;
      theta     <= '0;
    end else begin
      if (advance) begin
        frequency <= frequency_now + frequency_step;
        phase     <= phase_now + frequency_now;
      end
      theta <= phase_now[47:31] + phase_offset;
    end
  end

  // --------------------------------------------------------------------------
  // Table lookup
  // --------------------------------------------------------------------------

  logic [7:0]         index;
  logic [14:0]        table_main;
  logic [14:0]        table_mirror;
  logic signed [6:0]  fraction;
  logic [1:0]         quadrant_1;

  assign index = theta[14:7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_main   <= '0;
      table_mirror <= '0;
      fraction     <= '0;
      quadrant_1   <= '0;
    end else begin
      table_main   <= QUARTER_SINE[index*15 +: 15];
      table_mirror <= QUARTER_SINE[(8'd255 - index)*15 +: 15];
      fraction     <= {~theta[6], theta[5:0]};
      quadrant_1   <= theta[16:15];
    end
  end

  // --------------------------------------------------------------------------
  // First-order correction
  // --------------------------------------------------------------------------

  logic signed [21:0] slope_sine;
  logic signed [21:0] slope_cosine;
  logic [14:0]        table_main_2;
  logic [14:0]        table_mirror_2;
  logic [1:0]         quadrant_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slope_sine     <= '0;
      slope_cosine   <= '0;
      table_main_2   <= '0;
      table_mirror_2 <= '0;
      quadrant_2     <= '0;
    end else begin
      slope_sine     <= $signed({1'b0, table_mirror}) * fraction;
      slope_cosine   <= $signed({1'b0, table_main}) * fraction;
      table_main_2   <= table_main;
      table_mirror_2 <= table_mirror;
      quadrant_2     <= quadrant_1;
    end
  end

  // 1608 / 2^25 stands for 2 pi / 2^17
  logic signed [7:0]  scaled_sine_term;
  logic signed [7:0]  scaled_cosine_term;
  logic signed [7:0]  correction_sine;
  logic signed [7:0]  correction_cosine;
  logic [14:0]        table_main_3;
  logic [14:0]        table_mirror_3;
  logic [1:0]         quadrant_3;

  assign scaled_sine_term   = 8'((33'(slope_sine) * 33'sd1608 + 33'sd16777216) >>> 25);
  assign scaled_cosine_term = 8'((33'(slope_cosine) * 33'sd1608 + 33'sd16777216) >>> 25);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction_sine   <= '0;
      correction_cosine <= '0;
      table_main_3      <= '0;
      table_mirror_3    <= '0;
      quadrant_3        <= '0;
    end else begin
      correction_sine   <= scaled_sine_term;
      correction_cosine <= scaled_cosine_term;
      table_main_3      <= table_main_2;
      table_mirror_3    <= table_mirror_2;
      quadrant_3        <= quadrant_2;
    end
  end

  // --------------------------------------------------------------------------
  // Corrected values, saturated to +-32767
  // --------------------------------------------------------------------------

  logic signed [16:0] sine_sum;
  logic signed [16:0] cosine_sum;
  logic signed [15:0] sine_value;
  logic signed [15:0] cosine_value;
  logic [1:0]         quadrant_4;

  assign sine_sum   = $signed({2'b00, table_main_3}) + 17'(correction_sine);
  assign cosine_sum = $signed({2'b00, table_mirror_3}) - 17'(correction_cosine);

  function automatic logic signed [15:0] saturate_15(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'sd32767;
    end
    if (value < -17'sd32767) begin
      return -16'sd32767;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sine_value   <= '0;
      cosine_value <= '0;
      quadrant_4   <= '0;
    end else begin
      sine_value   <= saturate_15(sine_sum);
      cosine_value <= saturate_15(cosine_sum);
      quadrant_4   <= quadrant_3;
    end
  end

  // --------------------------------------------------------------------------
  // Quadrant
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine <= '0;
      sine   <= '0;
    end else begin
      case (quadrant_4)
        2'd0: begin
          cosine <= cosine_value;
          sine   <= sine_value;
        end
        2'd1: begin
          cosine <= -sine_value;
          sine   <= cosine_value;
        end
        2'd2: begin
          cosine <= -cosine_value;
          sine   <= -sine_value;
        end
        default: begin
          cosine <= sine_value;
          sine   <= -cosine_value;
        end
      endcase
    end
  end

endmodule
