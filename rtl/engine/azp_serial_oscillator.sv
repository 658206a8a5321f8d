// ============================================================================
// azp_serial_oscillator.sv : chirp oscillator, cosine then sine
// ============================================================================

module azp_serial_oscillator #(
  parameter int WIDTH = 48
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               advance,
  input  logic               restart,
  input  logic [WIDTH-1:0]   frequency_start,
  input  logic [WIDTH-1:0]   frequency_step,
  output logic signed [15:0] coefficient
);

  // Advances come at least two cycles apart. The cosine of the phase taken
  // with an advance leaves OSCILLATOR_LATENCY cycles later and the sine in
  // the cycle after, from one correction datapath used twice.

  logic [14:0]       table_main;
  logic [14:0]       table_mirror;
  logic signed [6:0] fraction;
  logic [1:0]        quadrant;

  azp_phase_lookup #(
    .WIDTH(WIDTH)
  ) u_lookup (
    .clk            (clk),
    .rst_n          (rst_n),
    .advance        (advance),
    .restart        (restart),
    .frequency_start(frequency_start),
    .frequency_step (frequency_step),
    .phase_offset   (17'd0),
    .table_main     (table_main),
    .table_mirror   (table_mirror),
    .fraction       (fraction),
    .quadrant       (quadrant)
  );

  // --------------------------------------------------------------------------
  // Value selection
  // --------------------------------------------------------------------------

  // The cosine is cs, -sn, -cs, sn and the sine sn, cs, -sn, -cs in
  // quadrants 0 to 3, with sn = T[i] + c(T[255 - i]) and
  // cs = T[255 - i] - c(T[i]).
  logic [1:0] advance_delay;
  logic       first;
  logic       sine_form;
  logic       negate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_delay <= '0;
    end else begin
      advance_delay <= {advance_delay[0], advance};
    end
  end

  assign first     = advance_delay[1];
  assign sine_form = first ? quadrant[0] : ~quadrant[0];
  assign negate    = first ? (quadrant[0] ^ quadrant[1]) : quadrant[1];

  // --------------------------------------------------------------------------
  // Slope
  // --------------------------------------------------------------------------

  logic signed [21:0] slope;
  logic [14:0]        base_2;
  logic               add_2;
  logic               negate_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slope    <= '0;
      base_2   <= '0;
      add_2    <= 1'b0;
      negate_2 <= 1'b0;
    end else begin
      slope    <= $signed({1'b0, sine_form ? table_mirror : table_main}) * fraction;
      base_2   <= sine_form ? table_main : table_mirror;
      add_2    <= sine_form;
      negate_2 <= negate;
    end
  end

  // --------------------------------------------------------------------------
  // First-order correction
  // --------------------------------------------------------------------------

  // 1608 / 2^25 stands for 2 pi / 2^17, applied as 201 / 2^22
  logic signed [29:0] term;
  logic signed [7:0]  correction;
  logic [14:0]        base_3;
  logic               add_3;
  logic               negate_3;

  assign term = 30'(slope) * 30'sd201 + 30'sd2097152;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction <= '0;
      base_3     <= '0;
      add_3      <= 1'b0;
      negate_3   <= 1'b0;
    end else begin
      correction <= 8'(term >>> 22);
      base_3     <= base_2;
      add_3      <= add_2;
      negate_3   <= negate_2;
    end
  end

  // --------------------------------------------------------------------------
  // Corrected value and sign
  // --------------------------------------------------------------------------

  // The value stays within 0..32767 for every phase, so sat15 is left out.
  logic signed [15:0] value;

  assign value = add_3 ? $signed({1'b0, base_3}) + 16'(correction) : $signed({1'b0, base_3}) - 16'(correction);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient <= '0;
    end else begin
      coefficient <= negate_3 ? -value : value;
    end
  end

endmodule
