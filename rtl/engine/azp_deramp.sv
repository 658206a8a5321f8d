// ============================================================================
// azp_deramp.sv : deramp of the line against the reference chirp
// ============================================================================

module azp_deramp (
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

  localparam int OSCILLATOR_LATENCY = 6;
  localparam int MULTIPLIER_LATENCY = 2;

  // --------------------------------------------------------------------------
  // Oscillator 1
  // --------------------------------------------------------------------------

  logic [47:0]        frequency_start;
  logic [47:0]        frequency_step;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  assign frequency_start = {deramp_frequency, 32'd0};
  assign frequency_step  = {{6{deramp_rate[23]}}, deramp_rate, 18'd0};

  azp_oscillator u_oscillator (
    .clk            (clk),
    .rst_n          (rst_n),
    .advance        (sample_valid),
    .restart        (sample_first),
    .frequency_start(frequency_start),
    .frequency_step (frequency_step),
    .phase_offset   (17'd0),
    .cosine         (cosine),
    .sine           (sine)
  );

  // --------------------------------------------------------------------------
  // Sample delay to meet the oscillator
  // --------------------------------------------------------------------------

  logic signed [11:0] delayed_real [OSCILLATOR_LATENCY];
  logic signed [11:0] delayed_imag [OSCILLATOR_LATENCY];
  logic [OSCILLATOR_LATENCY+MULTIPLIER_LATENCY-1:0] valid_delay;
  logic [OSCILLATOR_LATENCY+MULTIPLIER_LATENCY-1:0] first_delay;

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
      valid_delay <= {valid_delay[OSCILLATOR_LATENCY+MULTIPLIER_LATENCY-2:0], sample_valid};
      first_delay <= {first_delay[OSCILLATOR_LATENCY+MULTIPLIER_LATENCY-2:0], sample_first};
    end
  end

  // --------------------------------------------------------------------------
  // Product with exp(-j theta), scaled by 8
  // --------------------------------------------------------------------------

  azp_complex_multiplier #(
    .DATA_WIDTH(12),
    .SHIFT     (12)
  ) u_multiplier (
    .clk             (clk),
    .rst_n           (rst_n),
    .data_real       (delayed_real[OSCILLATOR_LATENCY-1]),
    .data_imag       (delayed_imag[OSCILLATOR_LATENCY-1]),
    .coefficient_real(cosine),
    .coefficient_imag(sine),
    .product_real    (deramped_real),
    .product_imag    (deramped_imag)
  );

  assign deramped_valid = valid_delay[OSCILLATOR_LATENCY+MULTIPLIER_LATENCY-1];
  assign deramped_first = first_delay[OSCILLATOR_LATENCY+MULTIPLIER_LATENCY-1];

endmodule
