// ============================================================================
// azp_deramp.sv : deramp of the line against the reference chirp
// ============================================================================

module azp_deramp
  import azp_engine_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sample_valid,
  input  logic               sample_first,
  input  logic signed [11:0] sample_real,
  input  logic signed [11:0] sample_imag,
  input  logic [23:0]        deramp_rate,
  input  logic [15:0]        deramp_frequency,
  output logic               deramped_valid,
  output logic               deramped_first,
  output logic signed [15:0] deramped_real,
  output logic signed [15:0] deramped_imag
);

  // Samples arrive at least two cycles apart, so each product takes two
  // cycles on two multipliers, which take the cosine in the first and the
  // sine in the second. The result leaves LATENCY cycles after its sample.
  localparam int LATENCY = OSCILLATOR_LATENCY + 3;

  // --------------------------------------------------------------------------
  // Oscillator 1
  // --------------------------------------------------------------------------

  // Start and step have no bits below 2^18, so only the top 30 bits move.
  logic [29:0]        frequency_start;
  logic [29:0]        frequency_step;
  logic signed [15:0] coefficient;

  assign frequency_start = {deramp_frequency, 14'd0};
  assign frequency_step  = {{6{deramp_rate[23]}}, deramp_rate};

  azp_serial_oscillator #(
    .WIDTH(30)
  ) u_oscillator (
    .clk            (clk),
    .rst_n          (rst_n),
    .advance        (sample_valid),
    .restart        (sample_first),
    .frequency_start(frequency_start),
    .frequency_step (frequency_step),
    .coefficient    (coefficient)
  );

  // --------------------------------------------------------------------------
  // Sample delay to meet the oscillator
  // --------------------------------------------------------------------------

  logic signed [11:0]  delayed_real [OSCILLATOR_LATENCY];
  logic signed [11:0]  delayed_imag [OSCILLATOR_LATENCY];
  logic [LATENCY-1:0]  valid_delay;
  logic [LATENCY-1:0]  first_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < OSCILLATOR_LATENCY; i++) begin
        delayed_real[i] <= '0;
        delayed_imag[i] <= '0;
      end
      valid_delay <= '0;
      first_delay <= '0;
    end else begin
      delayed_real[0] <= sample_real;
      delayed_imag[0] <= sample_imag;
      for (int i = 1; i < OSCILLATOR_LATENCY; i++) begin
        delayed_real[i] <= delayed_real[i-1];
        delayed_imag[i] <= delayed_imag[i-1];
      end
      valid_delay <= {valid_delay[LATENCY-2:0], sample_valid};
      first_delay <= {first_delay[LATENCY-2:0], sample_first};
    end
  end

  // --------------------------------------------------------------------------
  // Product with exp(-j theta), scaled by 8
  // --------------------------------------------------------------------------

  // (a + jb) (cos - j sin) is a cos + b sin and b cos - a sin, each the sum
  // of one product from either cycle. The sample moves one place along the
  // delay between the two cycles.
  logic signed [11:0] real_operand;
  logic signed [12:0] imag_operand;
  logic signed [8:0]  coefficient_low;
  logic signed [7:0]  coefficient_high;

  // Operands are selected a cycle ahead, from the delay one place earlier,
  // so the select leaves the multiplier's path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      real_operand <= '0;
      imag_operand <= '0;
    end else if (valid_delay[OSCILLATOR_LATENCY-1]) begin
      real_operand <= delayed_imag[OSCILLATOR_LATENCY-1];
      imag_operand <= -13'(delayed_real[OSCILLATOR_LATENCY-1]);
    end else begin
      real_operand <= delayed_real[OSCILLATOR_LATENCY-2];
      imag_operand <= 13'(delayed_imag[OSCILLATOR_LATENCY-2]);
    end
  end

  assign coefficient_low  = $signed({1'b0, coefficient[7:0]});
  assign coefficient_high = coefficient[15:8];

  // products on coefficient bytes, of this cycle and the one before
  logic signed [20:0] real_low;
  logic signed [19:0] real_high;
  logic signed [21:0] imag_low;
  logic signed [20:0] imag_high;
  logic signed [20:0] real_low_before;
  logic signed [19:0] real_high_before;
  logic signed [21:0] imag_low_before;
  logic signed [20:0] imag_high_before;
  logic signed [28:0] sum_real;
  logic signed [28:0] sum_imag;

  // Results stay below 23,171 in magnitude, so sat16 is left out.
  assign sum_real = ((29'(real_high_before) + 29'(real_high)) <<< 8) + 29'(real_low_before) + 29'(real_low) + 29'sd2048;
  assign sum_imag = ((29'(imag_high_before) + 29'(imag_high)) <<< 8) + 29'(imag_low_before) + 29'(imag_low) + 29'sd2048;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      real_low         <= '0;
      real_high        <= '0;
      imag_low         <= '0;
      imag_high        <= '0;
      real_low_before  <= '0;
      real_high_before <= '0;
      imag_low_before  <= '0;
      imag_high_before <= '0;
      deramped_real    <= '0;
      deramped_imag    <= '0;
    end else begin
      real_low         <= real_operand * coefficient_low;
      real_high        <= real_operand * coefficient_high;
      imag_low         <= imag_operand * coefficient_low;
      imag_high        <= imag_operand * coefficient_high;
      real_low_before  <= real_low;
      real_high_before <= real_high;
      imag_low_before  <= imag_low;
      imag_high_before <= imag_high;
      deramped_real    <= 16'(sum_real >>> 12);
      deramped_imag    <= 16'(sum_imag >>> 12);
    end
  end

  assign deramped_valid = valid_delay[LATENCY-1];
  assign deramped_first = first_delay[LATENCY-1];

endmodule
