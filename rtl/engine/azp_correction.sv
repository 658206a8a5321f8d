// ============================================================================
// azp_correction.sv : phase correction of stage 2 reads
// ============================================================================

module azp_correction
  import azp_engine_pkg::*;
#(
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
  output logic [$clog2(256/FFT_LENGTH)-1:0] out_position_next,
  output logic signed [15:0]                out_real,
  output logic signed [15:0]                out_imag,
  output logic [3:0]                        out_tag,
  output logic                              idle
);

  localparam int POSITION_BITS = $clog2(256 / FFT_LENGTH);
  localparam int READ_LATENCY  = 3;
  localparam int WORD_STAGES   = OSCILLATOR_LATENCY - READ_LATENCY;
  localparam int LATENCY       = OSCILLATOR_LATENCY + 1 + MULTIPLIER_LATENCY;

  // --------------------------------------------------------------------------
  // Oscillator 2
  // --------------------------------------------------------------------------

  // The frequency steps by corr_rate 2^34 from 0, so only its top 14 bits move.
  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  azp_oscillator #(
    .WIDTH(14)
  ) u_oscillator (
    .clk            (clk),
    .rst_n          (rst_n),
    .advance        (advance),
    .restart        (restart),
    .frequency_start(14'd0),
    .frequency_step (correction_rate),
    .phase_offset   (phase_offset),
    .cosine         (cosine),
    .sine           (sine)
  );

  // --------------------------------------------------------------------------
  // Bank select and alignment
  // --------------------------------------------------------------------------

  logic [READ_LATENCY-1:0]  bank_delay;
  logic [31:0]              word_delay [WORD_STAGES];
  logic [POSITION_BITS-1:0] position_delay [LATENCY-1];
  logic [3:0]               tag_delay [LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_delay <= '0;
      for (int i = 0; i < WORD_STAGES; i++) begin
        word_delay[i] <= '0;
      end
      for (int i = 0; i < LATENCY - 1; i++) begin
        position_delay[i] <= '0;
      end
      for (int i = 0; i < LATENCY; i++) begin
        tag_delay[i] <= '0;
      end
    end else begin
      bank_delay    <= {bank_delay[READ_LATENCY-2:0], read_bank};
      word_delay[0] <= read_data[bank_delay[READ_LATENCY-1]];
      for (int i = 1; i < WORD_STAGES; i++) begin
        word_delay[i] <= word_delay[i-1];
      end
      position_delay[0] <= position;
      tag_delay[0]      <= tag;
      for (int i = 1; i < LATENCY - 1; i++) begin
        position_delay[i] <= position_delay[i-1];
      end
      for (int i = 1; i < LATENCY; i++) begin
        tag_delay[i] <= tag_delay[i-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Operand sums
  // --------------------------------------------------------------------------

  logic signed [15:0] word_real;
  logic signed [15:0] word_imag;
  logic signed [15:0] data_real;
  logic signed [15:0] data_imag;
  logic signed [16:0] data_sum;
  logic signed [15:0] coefficient_real;
  logic signed [16:0] coefficient_sum;
  logic signed [16:0] coefficient_difference;

  assign word_real = word_delay[WORD_STAGES-1][15:0];
  assign word_imag = word_delay[WORD_STAGES-1][31:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_real              <= '0;
      data_imag              <= '0;
      data_sum               <= '0;
      coefficient_real       <= '0;
      coefficient_sum        <= '0;
      coefficient_difference <= '0;
    end else begin
      data_real              <= word_real;
      data_imag              <= word_imag;
      data_sum               <= 17'(word_real) + 17'(word_imag);
      coefficient_real       <= cosine;
      coefficient_sum        <= 17'(cosine) + 17'(sine);
      coefficient_difference <= 17'(cosine) - 17'(sine);
    end
  end

  // --------------------------------------------------------------------------
  // Product with exp(-j phi)
  // --------------------------------------------------------------------------

  azp_complex_multiplier u_multiplier (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .data_real             (data_real),
    .data_imag             (data_imag),
    .data_sum              (data_sum),
    .coefficient_real      (coefficient_real),
    .coefficient_sum       (coefficient_sum),
    .coefficient_difference(coefficient_difference),
    .product_real          (out_real),
    .product_imag          (out_imag)
  );

  assign out_position_next = position_delay[LATENCY-2];
  assign out_tag           = tag_delay[LATENCY-1];

  always_comb begin
    idle = 1'b1;
    for (int i = 0; i < LATENCY; i++) begin
      idle = idle & ~tag_delay[i][3];
    end
  end

endmodule
