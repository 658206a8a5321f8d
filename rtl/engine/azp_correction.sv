// ============================================================================
// azp_correction.sv : phase correction of stage 2 reads
// ============================================================================

module azp_correction #(
  parameter int FFT_LENGTH = 16
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // bin reader, in the cycle of the read
  input  logic                              advance,
  input  logic                              restart,
  input  logic [16:0]                       phase_offset,
  input  logic [13:0]                       correction_rate,
  input  logic                              read_bank,
  input  logic [$clog2(256/FFT_LENGTH)-1:0] position,
  input  logic [3:0]                        tag,

  // store read data, three cycles after the read
  input  logic [1:0][31:0]                  read_data,

  // FFT 2 input
  output logic [$clog2(256/FFT_LENGTH)-1:0] out_position,
  output logic signed [15:0]                out_real,
  output logic signed [15:0]                out_imag,
  output logic [3:0]                        out_tag,
  output logic                              idle
);

  localparam int POSITION_BITS      = $clog2(256 / FFT_LENGTH);
  localparam int READ_LATENCY       = 3;
  localparam int OSCILLATOR_LATENCY = 6;
  localparam int LATENCY            = OSCILLATOR_LATENCY + 2;

  // --------------------------------------------------------------------------
  // Oscillator 2
  // --------------------------------------------------------------------------

  logic [47:0]        frequency_step;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  assign frequency_step = {correction_rate, 34'd0};

  azp_oscillator u_oscillator (
    .clk            (clk),
    .rst_n          (rst_n),
    .advance        (advance),
    .restart        (restart),
    .frequency_start(48'd0),
    .frequency_step (frequency_step),
    .phase_offset   (phase_offset),
    .cosine         (cosine),
    .sine           (sine)
  );

  // --------------------------------------------------------------------------
  // Bank select and alignment
  // --------------------------------------------------------------------------

  logic [READ_LATENCY-1:0]  bank_delay;
  logic [31:0]              word_delay [OSCILLATOR_LATENCY-READ_LATENCY];
  logic [POSITION_BITS-1:0] position_delay [LATENCY];
  logic [3:0]               tag_delay [LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_delay <= '0;
      for (int i = 0; i < OSCILLATOR_LATENCY - READ_LATENCY; i++) begin
        word_delay[i] <= '0;
      end
      for (int i = 0; i < LATENCY; i++) begin
        position_delay[i] <= '0;
        tag_delay[i]      <= '0;
      end
    end else begin
      bank_delay    <= {bank_delay[READ_LATENCY-2:0], read_bank};
      word_delay[0] <= read_data[bank_delay[READ_LATENCY-1]];
      for (int i = 1; i < OSCILLATOR_LATENCY - READ_LATENCY; i++) begin
        word_delay[i] <= word_delay[i-1];
      end
      position_delay[0] <= position;
      tag_delay[0]      <= tag;
      for (int i = 1; i < LATENCY; i++) begin
        position_delay[i] <= position_delay[i-1];
        tag_delay[i]      <= tag_delay[i-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Product with exp(-j phi)
  // --------------------------------------------------------------------------

  azp_complex_multiplier #(
    .DATA_WIDTH(16),
    .SHIFT     (15)
  ) u_multiplier (
    .clk             (clk),
    .rst_n           (rst_n),
    .data_real       (word_delay[OSCILLATOR_LATENCY-READ_LATENCY-1][15:0]),
    .data_imag       (word_delay[OSCILLATOR_LATENCY-READ_LATENCY-1][31:16]),
    .coefficient_real(cosine),
    .coefficient_imag(sine),
    .product_real    (out_real),
    .product_imag    (out_imag)
  );

  assign out_position = position_delay[LATENCY-1];
  assign out_tag      = tag_delay[LATENCY-1];

  always_comb begin
    idle = 1'b1;
    for (int i = 0; i < LATENCY; i++) begin
      idle = idle & ~tag_delay[i][3];
    end
  end

endmodule
