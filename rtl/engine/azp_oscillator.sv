// ============================================================================
// azp_oscillator.sv : chirp oscillator, cosine and sine together
// ============================================================================

module azp_oscillator #(
  parameter int WIDTH = 48
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               advance,
  input  logic               restart,
  input  logic [WIDTH-1:0]   frequency_start,
  input  logic [WIDTH-1:0]   frequency_step,
  input  logic [16:0]        phase_offset,
  output logic signed [15:0] cosine,
  output logic signed [15:0] sine
);

  // Cosine and sine of the phase taken with an advance leave
  // OSCILLATOR_LATENCY cycles later and stay until the result of the next
  // advance replaces them.

  logic [14:0]       table_main;
  logic [14:0]       table_mirror;
  logic signed [6:0] fraction;
  logic [1:0]        quadrant_1;

  azp_phase_lookup #(
    .WIDTH(WIDTH)
  ) u_lookup (
    .clk            (clk),
    .rst_n          (rst_n),
    .advance        (advance),
    .restart        (restart),
    .frequency_start(frequency_start),
    .frequency_step (frequency_step),
    .phase_offset   (phase_offset),
    .table_main     (table_main),
    .table_mirror   (table_mirror),
    .fraction       (fraction),
    .quadrant       (quadrant_1)
  );

  // --------------------------------------------------------------------------
  // Slopes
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

  // --------------------------------------------------------------------------
  // First-order correction
  // --------------------------------------------------------------------------

  // 1608 / 2^25 stands for 2 pi / 2^17, applied as 201 / 2^22
  logic signed [29:0] sine_term;
  logic signed [29:0] cosine_term;
  logic signed [7:0]  correction_sine;
  logic signed [7:0]  correction_cosine;
  logic [14:0]        table_main_3;
  logic [14:0]        table_mirror_3;
  logic [1:0]         quadrant_3;

  assign sine_term   = 30'(slope_sine) * 30'sd201 + 30'sd2097152;
  assign cosine_term = 30'(slope_cosine) * 30'sd201 + 30'sd2097152;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction_sine   <= '0;
      correction_cosine <= '0;
      table_main_3      <= '0;
      table_mirror_3    <= '0;
      quadrant_3        <= '0;
    end else begin
      correction_sine   <= 8'(sine_term >>> 22);
      correction_cosine <= 8'(cosine_term >>> 22);
      table_main_3      <= table_main_2;
      table_mirror_3    <= table_mirror_2;
      quadrant_3        <= quadrant_2;
    end
  end

  // --------------------------------------------------------------------------
  // Corrected values and quadrant
  // --------------------------------------------------------------------------

  // The sums stay within 0..32767 for every phase, so sat15 is left out.
  logic signed [15:0] sine_value;
  logic signed [15:0] cosine_value;

  assign sine_value   = $signed({1'b0, table_main_3}) + 16'(correction_sine);
  assign cosine_value = $signed({1'b0, table_mirror_3}) - 16'(correction_cosine);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine <= '0;
      sine   <= '0;
    end else begin
      case (quadrant_3)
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
