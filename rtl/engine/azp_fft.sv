// ============================================================================
// azp_fft.sv : radix-2^2 single-path delay feedback FFT
// ============================================================================

module azp_fft
  import azp_engine_pkg::*;
#(
  parameter int LENGTH    = 16,
  parameter int TAG_WIDTH = 1
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [$clog2(LENGTH)-1:0]     in_position_next,
  input  logic signed [15:0]            in_real,
  input  logic signed [15:0]            in_imag,
  input  logic [TAG_WIDTH-1:0]          in_tag,
  output logic [$clog2(LENGTH)-1:0]     out_position,
  output logic signed [15:0]            out_real,
  output logic signed [15:0]            out_imag,
  output logic [TAG_WIDTH-1:0]          out_tag,
  output logic                          idle
);

  // Frames follow the input position, which the feeder gives one cycle ahead
  // of its sample and advances by one per cycle except while the FFT is idle.
  // The tag's top bit marks a valid frame; the tag given at position 0 comes
  // out with the frame's results. Output position p holds frequency bin
  // bitrev(p).

  localparam int BITS = $clog2(LENGTH);

  localparam int LATENCY = fft_latency(LENGTH);

  logic [BITS-1:0] in_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_position <= '0;
    end else begin
      in_position <= in_position_next;
    end
  end

  // --------------------------------------------------------------------------
  // Butterfly arithmetic
  // --------------------------------------------------------------------------

  // h(v) of two 16-bit operands never leaves -32768..32767, and no value
  // reaches -32768, so the -j rotation needs no limit either.
  function automatic logic signed [15:0] halve(input logic signed [16:0] sum);
    return 16'((sum + 17'sd1) >>> 1);
  endfunction

  // h(a + b) with the rounding unit as the carry out of an added low bit
  function automatic logic signed [15:0] half_sum(input logic signed [15:0] a, input logic signed [15:0] b);
    logic signed [17:0] total;
    total = {a[15], a, 1'b1} + {b[15], b, 1'b1};
    return 16'(total >>> 2);
  endfunction

  // -h(a + b) is floor(-(a + b) / 2), one sum in parallel with h(a + b)
  function automatic logic signed [15:0] negated_half_sum(input logic signed [15:0] a, input logic signed [15:0] b);
    logic signed [17:0] total;
    total = 18'(~a) + 18'(~b) + 18'sd2;
    return 16'(total >>> 1);
  endfunction

  // --------------------------------------------------------------------------
  // Stages
  // --------------------------------------------------------------------------

  logic signed [15:0] stage_real [BITS+1];
  logic signed [15:0] stage_imag [BITS+1];

  assign stage_real[0] = in_real;
  assign stage_imag[0] = in_imag;

  for (genvar stage = 0; stage < BITS; stage++) begin : g_stage
    localparam int D          = fft_delay(LENGTH, stage);
    localparam int OFFSET     = fft_offset(LENGTH, stage);
    localparam bit SECOND     = (stage % 2 == 1);

    logic [BITS-1:0]    position_next;
    logic               combine;
    logic               turn;
    logic signed [15:0] b_real;
    logic signed [15:0] b_imag;
    logic signed [15:0] a_real;
    logic signed [15:0] a_imag;
    logic signed [15:0] sum_real;
    logic signed [15:0] sum_imag;
    logic signed [15:0] difference_real;
    logic signed [15:0] difference_imag;
    logic signed [15:0] chosen_real;
    logic signed [15:0] chosen_imag;
    logic signed [15:0] negated_real;
    logic signed [15:0] result_real;
    logic signed [15:0] result_imag;
    logic [31:0]        fifo [D];

    // Butterfly controls are decoded a cycle ahead, as they steer 64 bits.
    assign position_next = in_position_next - BITS'(OFFSET);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        combine <= 1'b0;
      end else begin
        combine <= position_next[$clog2(D)];
      end
    end

    // The -j on b in the second half of each sub-frame of a second stage is
    // applied by the stage before, as its result enters the register that
    // feeds b, so the wide select stays off the butterfly's adders.
    if (stage + 1 < BITS && !SECOND) begin : g_turn
      localparam int NEXT_DELAY  = fft_delay(LENGTH, stage + 1);
      localparam int NEXT_OFFSET = fft_offset(LENGTH, stage + 1);

      logic [BITS-1:0] next_position;

      assign next_position = in_position_next - BITS'(NEXT_OFFSET);
      assign turn          = next_position[$clog2(NEXT_DELAY)] & next_position[$clog2(NEXT_DELAY) + 1];
    end else begin : g_straight
      assign turn = 1'b0;
    end

    assign b_real = stage_real[stage];
    assign b_imag = stage_imag[stage];
    assign a_real = fifo[D-1][15:0];
    assign a_imag = fifo[D-1][31:16];

    assign sum_real        = half_sum(a_real, b_real);
    assign sum_imag        = half_sum(a_imag, b_imag);
    assign difference_real = halve(17'(a_real) - 17'(b_real));
    assign difference_imag = halve(17'(a_imag) - 17'(b_imag));
    assign chosen_real     = combine ? sum_real : a_real;
    assign chosen_imag     = combine ? sum_imag : a_imag;
    assign negated_real    = combine ? negated_half_sum(a_real, b_real) : -a_real;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < D; i++) begin
          fifo[i] <= '0;
        end
        result_real <= '0;
        result_imag <= '0;
      end else begin
        fifo[0] <= combine ? {difference_imag, difference_real} : {stage_imag[stage], stage_real[stage]};
        for (int i = 1; i < D; i++) begin
          fifo[i] <= fifo[i-1];
        end
        result_real <= turn ? chosen_imag : chosen_real;
        result_imag <= turn ? negated_real : chosen_imag;
      end
    end

    // ------------------------------------------------------------------------
    // Twiddle between stage pairs
    // ------------------------------------------------------------------------

    if (fft_has_twiddle(LENGTH, stage)) begin : g_twiddle
      localparam int SIZE_BITS    = $clog2(4 * D);
      localparam int INPUT_OFFSET = OFFSET + D + 1;

      localparam twiddle_table_t TWIDDLES = fft_twiddles(D);

      logic [SIZE_BITS-1:0] table_index;
      logic signed [15:0]   twiddle_cosine;
      logic signed [16:0]   twiddle_sum;
      logic signed [16:0]   twiddle_difference;
      logic                 both_even;
      logic signed [17:0]   pair_total;
      logic signed [16:0]   result_sum;

      // looked up one cycle ahead so the multiplier starts from registers
      assign table_index = SIZE_BITS'(in_position) - SIZE_BITS'(INPUT_OFFSET - 1);

      // h(x) + h(y) is floor((x + y + 2) / 2), less one when x and y are
      // both even, taken as one sum in parallel with the butterfly.
      assign both_even  = (a_real[0] == b_real[0]) & (a_imag[0] == b_imag[0]);
      assign pair_total = 18'(a_real) + 18'(b_real) + 18'(a_imag) + 18'(b_imag) + 18'sd2 - {16'd0, both_even, 1'b0};

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          twiddle_cosine     <= '0;
          twiddle_sum        <= '0;
          twiddle_difference <= '0;
          result_sum         <= '0;
        end else begin
          {twiddle_difference, twiddle_sum, twiddle_cosine} <= TWIDDLES[5'(table_index)];
          result_sum         <= combine ? 17'(pair_total >>> 1) : 17'(a_real) + 17'(a_imag);
        end
      end

      azp_complex_multiplier u_twiddle (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .data_real             (result_real),
        .data_imag             (result_imag),
        .data_sum              (result_sum),
        .coefficient_real      (twiddle_cosine),
        .coefficient_sum       (twiddle_sum),
        .coefficient_difference(twiddle_difference),
        .product_real          (stage_real[stage+1]),
        .product_imag          (stage_imag[stage+1])
      );
    end else begin : g_direct
      assign stage_real[stage+1] = result_real;
      assign stage_imag[stage+1] = result_imag;
    end
  end

  assign out_real     = stage_real[BITS];
  assign out_imag     = stage_imag[BITS];
  assign out_position = in_position - BITS'(LATENCY);

  // --------------------------------------------------------------------------
  // Frame tags
  // --------------------------------------------------------------------------

  localparam int HISTORY = (LATENCY - 2) / LENGTH + 1;

  logic [TAG_WIDTH-1:0] history [HISTORY];
  logic                 history_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < HISTORY; i++) begin
        history[i] <= '0;
      end
      out_tag <= '0;
    end else begin
      if (in_position == '0) begin
        history[0] <= in_tag;
        for (int i = 1; i < HISTORY; i++) begin
          history[i] <= history[i-1];
        end
      end
      if (out_position == BITS'(LENGTH - 1)) begin
        out_tag <= history[HISTORY-1];
      end
    end
  end

  always_comb begin
    history_valid = 1'b0;
    for (int i = 0; i < HISTORY; i++) begin
      history_valid = history_valid | history[i][TAG_WIDTH-1];
    end
  end

  assign idle = ~history_valid & ~out_tag[TAG_WIDTH-1];

endmodule
