// ============================================================================
// azp_phase_lookup.sv : oscillator accumulators and quarter-wave table read
// ============================================================================

module azp_phase_lookup
  import azp_engine_pkg::*;
#(
  parameter int WIDTH = 48
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              advance,
  input  logic              restart,
  input  logic [WIDTH-1:0]  frequency_start,
  input  logic [WIDTH-1:0]  frequency_step,
  input  logic [16:0]       phase_offset,
  output logic [14:0]       table_main,
  output logic [14:0]       table_mirror,
  output logic signed [6:0] fraction,
  output logic [1:0]        quadrant
);

  // The accumulators hold the top WIDTH bits of the 48-bit frequency and
  // phase, whose lower bits stay zero for every start and step in use. The
  // lookup of an advance leaves two cycles later and stays until the lookup
  // of the next advance replaces it.

  localparam sine_table_t QUARTER_SINE = quarter_sine_table();

  // --------------------------------------------------------------------------
  // Frequency and phase accumulators
  // --------------------------------------------------------------------------

  logic [WIDTH-1:0] frequency;
  logic [WIDTH-1:0] phase;
  logic [16:0]      phase_top;
  logic [16:0]      theta;

  assign phase_top = 17'((48'(phase) << (48 - WIDTH)) >> 31);

  // The restart selects after the adders, to keep it off the loop paths.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency <= '0;
      phase     <= '0;
      theta     <= '0;
    end else if (advance) begin
      if (restart) begin
        frequency <= frequency_start + frequency_step;
        phase     <= frequency_start;
        theta     <= phase_offset;
      end else begin
        frequency <= frequency + frequency_step;
        phase     <= phase + frequency;
        theta     <= phase_top + phase_offset;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Table read
  // --------------------------------------------------------------------------

  logic [7:0] index;

  assign index = theta[14:7];

  // T[255 - i] is read at the inverted index
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_main   <= '0;
      table_mirror <= '0;
      fraction     <= '0;
      quadrant     <= '0;
    end else begin
      table_main   <= QUARTER_SINE[index];
      table_mirror <= QUARTER_SINE[~index];
      fraction     <= {~theta[6], theta[5:0]};
      quadrant     <= theta[16:15];
    end
  end

endmodule
