// ============================================================================
// azp_top.sv : always-on top of the azimuth processor
// ============================================================================

module azp_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic [47:0] in_data,
  input  logic        in_valid,
  output logic        in_ready,

  output logic [63:0] out_data,
  output logic        out_valid,
  output logic        out_first,
  input  logic        out_ready,

  output logic        az_switch_en,
  input  logic        az_power_good,

  input  logic        ring_sel,
  input  logic        ring_in,
  output logic        ring_out,

  input  logic        scan_en,
  input  logic        scan_mode,
  // Bits 19:16 are connected when scan insertion stitches the top chains
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0] scan_out
);

  // ==========================================================================
  // Signals
  // ==========================================================================

  localparam int STATUS_WIDTH = 35;

  logic                    core_rst_n;
  logic                    ring_rst_sync_n;
  logic                    full_rst_n;
  logic                    full_core_rst_n;
  logic                    full_ring_rst_n;

  // ring and crossing
  logic                    ring_send;
  logic                    ring_pending;
  logic [7:0]              ring_command;
  logic [7:0]              ring_first_group;
  logic [7:0]              ring_count_m1;
  logic [3:0]              ring_detect_shift;
  logic [63:0]             ring_table_word;
  logic [STATUS_WIDTH-1:0] ring_status;
  logic [8:0]              ring_next_group;
  logic [STATUS_WIDTH-1:0] core_status;
  logic                    command_valid;
  logic                    command_discarded;
  logic [7:0]              command;
  logic [7:0]              first_group;
  logic [7:0]              count_m1;
  logic [3:0]              command_shift;
  logic [63:0]             table_word;
  logic                    ring_in_reset;

  // commands
  logic                    start;
  logic                    power_up;
  logic                    power_down;
  logic                    swap;
  logic                    load_start;
  logic                    bist_start;
  logic                    clear;
  logic                    table_write;

  // pass
  logic                    pass_running;
  logic                    refused;
  logic [8:0]              next_group;
  logic [3:0]              detect_shift;

  // power
  logic [3:0]              power_state;
  logic                    power_run;
  logic                    power_off;
  logic                    down_requested;
  logic                    loss;
  logic                    power_loss;
  logic                    reset_hold;
  logic                    isolation_n;
  logic                    engine_clock_en;
  logic                    engine_rst_n;
  logic                    drained;

  // parameter table
  logic [1:0]              table_valid;
  logic                    in_use;
  logic                    swap_pending;
  logic                    loading;
  logic [8:0]              words_loaded;
  logic                    word_valid;
  logic [63:0]             word;
  logic                    word_take;
  logic [1:0]              table_fail;

  // distributor
  logic [47:0]             beat_data;
  logic [3:0]              beat_valid;
  logic                    beat_first;
  logic [3:0]              beat_ready;
  logic [63:0]             param_word;
  logic                    input_done;
  logic                    input_stopped;
  logic                    group_accepted;
  logic                    distributor_empty;

  // merge
  logic [15:0]             cell_data [4];
  logic [3:0]              cell_valid;
  logic [3:0]              cell_ready;
  logic                    group_done;
  logic                    merge_empty;

  // BIST
  logic                    bist_enable;
  logic                    bist_men;
  logic                    bist_write;
  logic [7:0]              bist_addr;
  logic                    bist_checkerboard;
  logic                    bist_invert;
  logic                    bist_compare;
  logic                    bist_clear;
  logic                    bist_running;
  logic                    bist_done;
  logic                    bist_finished;
  logic [9:0]              bist_pass;
  logic                    bist_tested_engines;
  logic                    bist_tested_tables;
  logic [7:0]              engine_fail;

  // engines
  logic [3:0]              engine_clk;
  logic [3:0]              engine_idle;
  logic [24:0]             engine_out [4];
  logic [24:0]             engine_clamped [4];
  logic [3:0]              engine_scan_out [4];

  // ==========================================================================
  // Resets
  // ==========================================================================

  azp_reset_sync u_reset_sync_core (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_sync(core_rst_n)
  );

  azp_reset_sync u_reset_sync_ring (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_sync(ring_rst_sync_n)
  );

  // Full reset: both resets asserted together, as at power-on. It alone
  // clears the group count and the registers of a ring transfer, which
  // either reset alone leaves.
  assign full_rst_n = rst_n | ring_rst_n;

  azp_reset_sync u_reset_sync_full_core (
    .clk       (clk),
    .rst_n     (full_rst_n),
    .scan_mode (scan_mode),
    .rst_n_sync(full_core_rst_n)
  );

  azp_reset_sync u_reset_sync_full_ring (
    .clk       (ring_clk),
    .rst_n     (full_rst_n),
    .scan_mode (scan_mode),
    .rst_n_sync(full_ring_rst_n)
  );

  // ==========================================================================
  // Configuration ring
  // ==========================================================================

  azp_ring u_ring (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_sync_n),
    .full_rst_n  (full_ring_rst_n),
    .scan_en     (scan_en),
    .ring_sel    (ring_sel),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .send        (ring_send),
    .pending     (ring_pending),
    .command     (ring_command),
    .first_group (ring_first_group),
    .count_m1    (ring_count_m1),
    .detect_shift(ring_detect_shift),
    .table_word  (ring_table_word),
    .core_status (ring_status[13:0]),
    .bist_result (ring_status[25:14]),
    .progress    ({ring_next_group, ring_status[34:26]})
  );

  azp_ring_crossing #(
    .STATUS_WIDTH(STATUS_WIDTH)
  ) u_ring_crossing (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_sync_n),
    .ring_full_rst_n  (full_ring_rst_n),
    .scan_en          (scan_en),
    .send             (ring_send),
    .pending          (ring_pending),
    .ring_command     (ring_command),
    .ring_first_group (ring_first_group),
    .ring_count_m1    (ring_count_m1),
    .ring_detect_shift(ring_detect_shift),
    .ring_table_word  (ring_table_word),
    .ring_status      (ring_status),
    .ring_next_group  (ring_next_group),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .command_valid    (command_valid),
    .command_discarded(command_discarded),
    .command          (command),
    .first_group      (first_group),
    .count_m1         (count_m1),
    .detect_shift     (command_shift),
    .table_word       (table_word),
    .core_status      (core_status),
    .core_next_group  (next_group),
    .ring_in_reset    (ring_in_reset)
  );

  // Status word: STATUS bits, BIST results, words loaded
  assign core_status = {words_loaded,
                        bist_tested_engines,
                        bist_tested_tables,
                        bist_pass,
                        bist_done,
                        bist_running | reset_hold,
                        refused,
                        power_loss,
                        loading,
                        swap_pending,
                        in_use,
                        table_valid,
                        pass_running,
                        power_state};

  // ==========================================================================
  // Pass control
  // ==========================================================================

  azp_pass_control u_pass_control (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .full_rst_n       (full_core_rst_n),
    .scan_en          (scan_en),
    .command_valid    (command_valid),
    .command_discarded(command_discarded),
    .command          (command),
    .first_group      (first_group),
    .count_m1         (count_m1),
    .detect_shift_in  (command_shift),
    .power_run        (power_run),
    .power_off        (power_off),
    .down_requested   (down_requested),
    .loss             (loss),
    .bist_busy        (bist_running | reset_hold),
    .table_valid      (table_valid),
    .in_use           (in_use),
    .swap_pending     (swap_pending),
    .loading          (loading),
    .input_done       (input_done),
    .group_accepted   (group_accepted),
    .group_done       (group_done),
    .start            (start),
    .power_up         (power_up),
    .power_down       (power_down),
    .swap             (swap),
    .load_start       (load_start),
    .bist_start       (bist_start),
    .clear            (clear),
    .table_write      (table_write),
    .pass_running     (pass_running),
    .refused          (refused),
    .next_group       (next_group),
    .detect_shift     (detect_shift)
  );

  // ==========================================================================
  // Power sequencer
  // ==========================================================================

  assign drained = !pass_running && (&engine_idle) && merge_empty && distributor_empty;

  azp_power_seq u_power_seq (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_mode      (scan_mode),
    .az_power_good  (az_power_good),
    .az_switch_en   (az_switch_en),
    .power_up       (power_up),
    .power_down     (power_down),
    .clear          (clear),
    .bist_done      (bist_finished),
    .input_stopped  (input_stopped),
    .drained        (drained),
    .state          (power_state),
    .run            (power_run),
    .off            (power_off),
    .down_requested (down_requested),
    .loss           (loss),
    .power_loss     (power_loss),
    .reset_hold     (reset_hold),
    .isolation_n    (isolation_n),
    .engine_clock_en(engine_clock_en),
    .engine_rst_n   (engine_rst_n)
  );

  // ==========================================================================
  // Parameter table
  // ==========================================================================

  azp_param_table u_param_table (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .start            (start),
    .first_group      (first_group),
    .swap             (swap),
    .load_start       (load_start),
    .table_write      (table_write),
    .table_word       (table_word),
    .ring_in_reset    (ring_in_reset),
    .loss             (loss),
    .table_valid      (table_valid),
    .in_use           (in_use),
    .swap_pending     (swap_pending),
    .loading          (loading),
    .words_loaded     (words_loaded),
    .word_valid       (word_valid),
    .word             (word),
    .word_take        (word_take),
    .bist_enable      (bist_enable),
    .bist_men         (bist_men),
    .bist_write       (bist_write),
    .bist_addr        (bist_addr),
    .bist_checkerboard(bist_checkerboard),
    .bist_invert      (bist_invert),
    .bist_compare     (bist_compare),
    .bist_clear       (bist_clear),
    .bist_start       (bist_start),
    .bist_fail        (table_fail)
  );

  // ==========================================================================
  // Distributor
  // ==========================================================================

  azp_distributor u_distributor (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .in_data       (in_data),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .start         (start),
    .count_m1      (count_m1),
    .power_run     (power_run),
    .down_requested(down_requested),
    .loss          (loss),
    .word_valid    (word_valid),
    .word          (word),
    .word_take     (word_take),
    .beat_data     (beat_data),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_ready    (beat_ready),
    .param_word    (param_word),
    .input_done    (input_done),
    .input_stopped (input_stopped),
    .group_accepted(group_accepted),
    .empty         (distributor_empty)
  );

  // ==========================================================================
  // Merge
  // ==========================================================================

  azp_merge u_merge (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .cell_data (cell_data),
    .cell_valid(cell_valid),
    .cell_ready(cell_ready),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_first (out_first),
    .out_ready (out_ready),
    .loss      (loss),
    .group_done(group_done),
    .empty     (merge_empty)
  );

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  azp_mbist u_mbist (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .start            (bist_start),
    .engines_on       (power_run),
    .engine_fail      (engine_fail),
    .table_fail       (table_fail),
    .bist_enable      (bist_enable),
    .bist_men         (bist_men),
    .bist_write       (bist_write),
    .bist_addr        (bist_addr),
    .bist_checkerboard(bist_checkerboard),
    .bist_invert      (bist_invert),
    .bist_compare     (bist_compare),
    .bist_clear       (bist_clear),
    .busy             (bist_running),
    .done             (bist_done),
    .finished         (bist_finished),
    .result_pass      (bist_pass),
    .tested_engines   (bist_tested_engines),
    .tested_tables    (bist_tested_tables)
  );

  // ==========================================================================
  // Engine clock gates
  // ==========================================================================

  azp_clock_gate u_clock_gate0 (
    .clk        (clk),
    .enable     (engine_clock_en),
    .test_enable(scan_mode),
    .gated_clk  (engine_clk[0])
  );

  azp_clock_gate u_clock_gate1 (
    .clk        (clk),
    .enable     (engine_clock_en),
    .test_enable(scan_mode),
    .gated_clk  (engine_clk[1])
  );

  azp_clock_gate u_clock_gate2 (
    .clk        (clk),
    .enable     (engine_clock_en),
    .test_enable(scan_mode),
    .gated_clk  (engine_clk[2])
  );

  azp_clock_gate u_clock_gate3 (
    .clk        (clk),
    .enable     (engine_clock_en),
    .test_enable(scan_mode),
    .gated_clk  (engine_clk[3])
  );

  // ==========================================================================
  // Engines
  // ==========================================================================

  azp_engine u_engine0 (
    .clk            (engine_clk[0]),
    .rst_n          (engine_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (engine_out[0][24:21]),
    .beat_data      (beat_data),
    .beat_valid     (beat_valid[0]),
    .beat_first     (beat_first),
    .beat_ready     (engine_out[0][0]),
    .param_word     (param_word),
    .detect_shift   (detect_shift),
    .cell_data      (engine_out[0][16:1]),
    .cell_valid     (engine_out[0][17]),
    .cell_ready     (cell_ready[0]),
    .idle           (engine_out[0][18]),
    .bist_enable    (bist_enable),
    .bist_men       (bist_men),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_background({bist_checkerboard, 1'b0}),
    .bist_invert    (bist_invert),
    .bist_compare   (bist_compare),
    .bist_clear     (bist_clear),
    .bist_fail      (engine_out[0][20:19])
  );

  azp_engine u_engine1 (
    .clk            (engine_clk[1]),
    .rst_n          (engine_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (engine_out[1][24:21]),
    .beat_data      (beat_data),
    .beat_valid     (beat_valid[1]),
    .beat_first     (beat_first),
    .beat_ready     (engine_out[1][0]),
    .param_word     (param_word),
    .detect_shift   (detect_shift),
    .cell_data      (engine_out[1][16:1]),
    .cell_valid     (engine_out[1][17]),
    .cell_ready     (cell_ready[1]),
    .idle           (engine_out[1][18]),
    .bist_enable    (bist_enable),
    .bist_men       (bist_men),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_background({bist_checkerboard, 1'b0}),
    .bist_invert    (bist_invert),
    .bist_compare   (bist_compare),
    .bist_clear     (bist_clear),
    .bist_fail      (engine_out[1][20:19])
  );

  azp_engine u_engine2 (
    .clk            (engine_clk[2]),
    .rst_n          (engine_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (engine_out[2][24:21]),
    .beat_data      (beat_data),
    .beat_valid     (beat_valid[2]),
    .beat_first     (beat_first),
    .beat_ready     (engine_out[2][0]),
    .param_word     (param_word),
    .detect_shift   (detect_shift),
    .cell_data      (engine_out[2][16:1]),
    .cell_valid     (engine_out[2][17]),
    .cell_ready     (cell_ready[2]),
    .idle           (engine_out[2][18]),
    .bist_enable    (bist_enable),
    .bist_men       (bist_men),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_background({bist_checkerboard, 1'b0}),
    .bist_invert    (bist_invert),
    .bist_compare   (bist_compare),
    .bist_clear     (bist_clear),
    .bist_fail      (engine_out[2][20:19])
  );

  azp_engine u_engine3 (
    .clk            (engine_clk[3]),
    .rst_n          (engine_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (engine_out[3][24:21]),
    .beat_data      (beat_data),
    .beat_valid     (beat_valid[3]),
    .beat_first     (beat_first),
    .beat_ready     (engine_out[3][0]),
    .param_word     (param_word),
    .detect_shift   (detect_shift),
    .cell_data      (engine_out[3][16:1]),
    .cell_valid     (engine_out[3][17]),
    .cell_ready     (cell_ready[3]),
    .idle           (engine_out[3][18]),
    .bist_enable    (bist_enable),
    .bist_men       (bist_men),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_background({bist_checkerboard, 1'b0}),
    .bist_invert    (bist_invert),
    .bist_compare   (bist_compare),
    .bist_clear     (bist_clear),
    .bist_fail      (engine_out[3][20:19])
  );

  // ==========================================================================
  // Clamps
  // ==========================================================================

  // Output bits per engine: scan_out, bist_fail, idle, cell_valid,
  // cell_data, beat_ready
  azp_clamp #(.WIDTH(25)) u_clamp0 (.engine_out(engine_out[0]), .isolation_n(isolation_n), .clamped(engine_clamped[0]));
  azp_clamp #(.WIDTH(25)) u_clamp1 (.engine_out(engine_out[1]), .isolation_n(isolation_n), .clamped(engine_clamped[1]));
  azp_clamp #(.WIDTH(25)) u_clamp2 (.engine_out(engine_out[2]), .isolation_n(isolation_n), .clamped(engine_clamped[2]));
  azp_clamp #(.WIDTH(25)) u_clamp3 (.engine_out(engine_out[3]), .isolation_n(isolation_n), .clamped(engine_clamped[3]));

  for (genvar k = 0; k < 4; k++) begin : g_engine_out
    assign beat_ready[k]            = engine_clamped[k][0];
    assign cell_data[k]             = engine_clamped[k][16:1];
    assign cell_valid[k]            = engine_clamped[k][17];
    assign engine_idle[k]           = engine_clamped[k][18];
    assign engine_fail[2*k+1:2*k]   = engine_clamped[k][20:19];
    assign engine_scan_out[k]       = engine_clamped[k][24:21];
  end

  // ==========================================================================
  // Scan outputs
  // ==========================================================================

  // Chains 16 to 19 of the top are stitched by scan insertion
  assign scan_out = {4'd0, engine_scan_out[3], engine_scan_out[2], engine_scan_out[1], engine_scan_out[0]};

endmodule
