// ============================================================================
// azp_pass_control.sv : command acceptance and pass bookkeeping
// ============================================================================

module azp_pass_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       full_rst_n,
  input  logic       scan_en,

  input  logic       command_valid,
  input  logic       command_discarded,
  input  logic [7:0] command,
  input  logic [7:0] first_group,
  input  logic [7:0] count_m1,
  input  logic [3:0] detect_shift_in,

  input  logic       power_run,
  input  logic       power_off,
  input  logic       down_requested,
  input  logic       loss,
  input  logic       bist_busy,
  input  logic [1:0] table_valid,
  input  logic       in_use,
  input  logic       swap_pending,
  input  logic       loading,
  input  logic       input_done,
  input  logic       group_accepted,
  input  logic       group_done,

  output logic       start,
  output logic       power_up,
  output logic       power_down,
  output logic       swap,
  output logic       load_start,
  output logic       bist_start,
  output logic       clear,
  output logic       table_write,

  output logic       pass_running,
  output logic       refused,
  output logic [8:0] next_group,
  output logic [3:0] detect_shift
);

  // ==========================================================================
  // Command bits
  // ==========================================================================

  localparam int START      = 0;
  localparam int POWER_UP   = 1;
  localparam int POWER_DOWN = 2;
  localparam int SWAP       = 3;
  localparam int LOAD_START = 4;
  localparam int BIST_START = 5;
  localparam int CLEAR      = 6;
  localparam int TABLE_WORD = 7;

  logic       next_table_valid;
  logic       range_ok;
  logic [8:0] last_group;
  logic [6:0] accept;
  logic [3:0] outstanding;
  logic       pass_end;

  // ==========================================================================
  // Acceptance
  // ==========================================================================

  assign next_table_valid = swap_pending ? table_valid[~in_use] : table_valid[in_use];
  assign last_group       = {1'b0, first_group} + {1'b0, count_m1};
  assign range_ok         = last_group <= 9'd255;

  assign accept[START]      = power_run && !down_requested && !pass_running && !bist_busy && next_table_valid && range_ok;
  assign accept[POWER_UP]   = power_off && !bist_busy;
  assign accept[POWER_DOWN] = power_run && !down_requested && !bist_busy;
  assign accept[SWAP]       = !loading && table_valid[~in_use] && !swap_pending && !bist_busy;
  assign accept[LOAD_START] = !swap_pending && !bist_busy;
  assign accept[BIST_START] = (power_off || (power_run && !down_requested)) && !pass_running && !loading && !bist_busy;
  assign accept[CLEAR]      = 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start       <= 1'b0;
      power_up    <= 1'b0;
      power_down  <= 1'b0;
      swap        <= 1'b0;
      load_start  <= 1'b0;
      bist_start  <= 1'b0;
      clear       <= 1'b0;
      table_write <= 1'b0;
    end else begin
      start       <= command_valid && command[START] && accept[START];
      power_up    <= command_valid && command[POWER_UP] && accept[POWER_UP];
      power_down  <= command_valid && command[POWER_DOWN] && accept[POWER_DOWN];
      swap        <= command_valid && command[SWAP] && accept[SWAP];
      load_start  <= command_valid && command[LOAD_START] && accept[LOAD_START];
      bist_start  <= command_valid && command[BIST_START] && accept[BIST_START];
      clear       <= command_valid && command[CLEAR];
      table_write <= command_valid && command[TABLE_WORD] && loading;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused <= 1'b0;
    end else if (command_discarded || (command_valid && (command[5:0] & ~accept[5:0]) != '0)) begin
      refused <= 1'b1;
    end else if (clear) begin
      refused <= 1'b0;
    end
  end

  // ==========================================================================
  // Pass
  // ==========================================================================

  // Groups fully accepted at the link and not yet output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (start || loss) begin
      outstanding <= '0;
    end else if (group_accepted && !group_done) begin
      outstanding <= outstanding + 4'd1;
    end else if (group_done && !group_accepted && outstanding != '0) begin
      outstanding <= outstanding - 4'd1;
    end
  end

  assign pass_end = input_done && !group_accepted && outstanding == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_running <= 1'b0;
    end else if (start) begin
      pass_running <= 1'b1;
    end else if (loss || pass_end) begin
      pass_running <= 1'b0;
    end
  end

  logic next_group_clk;

  // The upstream resends from the next group after a core reset, so the
  // count is cleared only by both resets together, as at power-on. It is
  // nine bits wide to tell a pass that ended with group 255 from one that
  // has output nothing.
  azp_clock_gate u_gate_next_group (
    .clk        (clk),
    .enable     ((start || group_done) | ~full_rst_n),
    .test_enable(scan_en),
    .gated_clk  (next_group_clk)
  );

  always_ff @(posedge next_group_clk or negedge full_rst_n) begin
    if (!full_rst_n) begin
      next_group <= '0;
    end else if (start) begin
      next_group <= {1'b0, first_group};
    end else begin
      next_group <= next_group + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_shift <= '0;
    end else if (start) begin
      detect_shift <= detect_shift_in;
    end
  end

endmodule
