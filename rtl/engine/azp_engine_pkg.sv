// ============================================================================
// azp_engine_pkg.sv : engine constants and table functions
// ============================================================================

package azp_engine_pkg;

  // pi / 2 in Q62
  localparam logic signed [127:0] HALF_PI_Q62 = 128'sd7244019458077122842;

  // sin(pi / 2 x ratio) in Q62 for 0 <= ratio <= 1, by Taylor series
  function automatic logic signed [127:0] quadrant_sine(input int numerator, input int denominator);
    logic signed [127:0] angle;
    logic signed [127:0] square;
    logic signed [127:0] term;
    logic signed [127:0] sum;
    angle  = (HALF_PI_Q62 * 128'(numerator)) / 128'(denominator);
    square = (angle * angle) >>> 62;
    term   = angle;
    sum    = angle;
    for (int k = 1; k <= 14; k++) begin
      term = -(((term * square) >>> 62) / ((2 * k) * (2 * k + 1)));
      sum  = sum + term;
    end
    return sum;
  endfunction

  // round(32767 sin(2 pi numerator / denominator)), ties away from zero
  function automatic int scaled_sine(input int numerator, input int denominator);
    int                  quadrant;
    int                  remainder;
    logic signed [127:0] magnitude;
    int                  rounded;
    quadrant  = ((4 * numerator) / denominator) % 4;
    remainder = (4 * numerator) % denominator;
    if (quadrant % 2 == 0) begin
      magnitude = quadrant_sine(remainder, denominator);
    end else begin
      magnitude = quadrant_sine(denominator - remainder, denominator);
    end
    rounded = int'((magnitude * 32767 + (128'sd1 <<< 61)) >>> 62);
    if (quadrant >= 2) begin
      return -rounded;
    end
    return rounded;
  endfunction

  // --------------------------------------------------------------------------
  // Latencies
  // --------------------------------------------------------------------------

  localparam int OSCILLATOR_LATENCY = 5;
  localparam int MULTIPLIER_LATENCY = 2;

  // --------------------------------------------------------------------------
  // FFT structure
  // --------------------------------------------------------------------------

  // delay of butterfly stage, 0 first
  function automatic int fft_delay(input int length, input int stage);
    return length >> (stage + 1);
  endfunction

  // twiddle multiplier after the second butterfly of a pair, unless Q = 1
  function automatic bit fft_has_twiddle(input int length, input int stage);
    return (stage % 2 == 1) && (fft_delay(length, stage) > 1);
  endfunction

  // cycles from the FFT input to the input of a stage
  function automatic int fft_offset(input int length, input int stage);
    int offset;
    offset = 0;
    for (int i = 0; i < stage; i++) begin
      offset = offset + fft_delay(length, i) + 1 + (fft_has_twiddle(length, i) ? MULTIPLIER_LATENCY : 0);
    end
    return offset;
  endfunction

  function automatic int fft_latency(input int length);
    return fft_offset(length, $clog2(length));
  endfunction

  // Twiddle entry {cos - sin, cos + sin, cos} of a stage pair with second
  // delay D, indexed by the position in its frame of 4D: W(n3 (k1 + 2 k2))
  // with p = 2D k1 + D k2 + n3. Entries from 4D up are unused.
  typedef logic [49:0] twiddle_table_t [32];

  function automatic twiddle_table_t fft_twiddles(input int delay);
    twiddle_table_t table_words;
    int             size;
    int             rotation;
    int             cosine;
    int             sine;
    table_words = '{default: '0};
    size        = 4 * delay;
    for (int p = 0; p < size; p++) begin
      rotation       = (p % delay) * ((p / (2 * delay)) % 2 + 2 * ((p / delay) % 2));
      cosine         = scaled_sine(4 * rotation + size, 4 * size);
      sine           = scaled_sine(rotation, size);
      table_words[p] = {17'(cosine - sine), 17'(cosine + sine), 16'(cosine)};
    end
    return table_words;
  endfunction

  // --------------------------------------------------------------------------
  // Oscillator table
  // --------------------------------------------------------------------------

  // T[i] = round(32767 sin(2 pi (i + 0.5) / 1024))
  typedef logic [14:0] sine_table_t [256];

  function automatic sine_table_t quarter_sine_table();
    sine_table_t table_words;
    for (int i = 0; i < 256; i++) begin
      table_words[i] = 15'(scaled_sine(2 * i + 1, 2048));
    end
    return table_words;
  endfunction

endpackage
