// ============================================================================
// azp_engine_tb.sv : engine testbench against the model's engine cases
// ============================================================================

`timescale 1ns / 1ps

module azp_engine_tb #(
  parameter int FFT_LENGTH = 16
);

  localparam int LINE_BEATS = 68;
  localparam int LINE_CELLS = 128;
  localparam int MAX_LINES  = 16;
  localparam int REPEATS    = 6;
  localparam int MAX_SENT   = 320;

  // Sign-off builds the engine at its default length, with no parameter
  // given. Any other length is given to the engine as ENGINE_LENGTH and to
  // the bench as FFT_LENGTH, and the two must agree.
`ifdef ENGINE_LENGTH
  localparam int BUILT_LENGTH = `ENGINE_LENGTH;
`else
  localparam int BUILT_LENGTH = 16;
`endif

  // The handover run holds the output this long at the first cell of every
  // line, so stage 2 falls behind and stage 1 waits for a bank every line.
  localparam int HANDOVER_HOLD   = 200;
  localparam int HANDOVER_SETTLE = 5;

  // The slow output runs keep the reorder full at every bank handover. The
  // held run also stops the output every few lines, starting the stop one
  // cell later in the line each time, so that the restart meets the handover
  // at every point of the line.
  localparam int SLOW_LINES    = 96;
  localparam int SLOW_PERIOD   = 9;
  localparam int HELD_PERIOD   = 3;
  localparam int HELD_CYCLES   = 400;
  localparam int HELD_SPACING  = 2;
  localparam int HELD_LINES    = HELD_SPACING * (LINE_CELLS + 1) + 1;
  localparam int SILENT_CYCLES = 5000;
  localparam int WATCHDOG      = 500000;

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  logic [47:0] line_input  [MAX_LINES*LINE_BEATS];
  logic [63:0] line_params [MAX_LINES];
  logic [15:0] line_expect [MAX_LINES*LINE_CELLS];
  logic [31:0] config_words [5];
  string       folder;
  string       test;
  int          lines;
  real         period_ns;

  initial begin
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = $sformatf("tests/cases/engine_n%0d", FFT_LENGTH);
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "fullrate";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.142;
    end
    $readmemh({folder, "/config.hex"}, config_words);
    $readmemh({folder, "/line_input.hex"}, line_input);
    $readmemh({folder, "/line_params.hex"}, line_params);
    $readmemh({folder, "/line_expect.hex"}, line_expect);
    lines = int'(config_words[3]);
    if (BUILT_LENGTH != FFT_LENGTH) begin
      $display("BENCH FAIL bench built for FFT_LENGTH %0d, engine for %0d", FFT_LENGTH, BUILT_LENGTH);
      $finish;
    end
    if (config_words[4] != 32'(FFT_LENGTH) || lines < 1 || lines > MAX_LINES) begin
      $display("BENCH FAIL case %s is for FFT_LENGTH %0d with %0d lines", folder, config_words[4], lines);
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // Engine
  // --------------------------------------------------------------------------

  logic        clk = 1'b0;
  /* verilator lint_off SYNCASYNCNET */
  logic        rst_n = 1'b0;
  /* verilator lint_on SYNCASYNCNET */
  logic [47:0] beat_data = '0;
  logic        beat_valid = 1'b0;
  logic        beat_first = 1'b0;
  logic        beat_ready;
  logic [63:0] param_word = '0;
  logic [15:0] cell_data;
  logic        cell_valid;
  logic        cell_ready;
  logic        idle;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  scan_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        bist_enable = 1'b0;
  logic        bist_men = 1'b0;
  logic        bist_write = 1'b0;
  logic [7:0]  bist_addr = '0;
  logic [1:0]  bist_background = '0;
  logic        bist_invert = 1'b0;
  logic        bist_compare = 1'b0;
  logic        bist_clear = 1'b0;
  logic [1:0]  bist_fail;

`ifdef ENGINE_LENGTH
  azp_engine #(
    .FFT_LENGTH(`ENGINE_LENGTH)
  ) dut (
`else
  azp_engine dut (
`endif
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out),
    .beat_data      (beat_data),
    .beat_valid     (beat_valid),
    .beat_first     (beat_first),
    .beat_ready     (beat_ready),
    .param_word     (param_word),
    .detect_shift   (config_words[2][3:0]),
    .cell_data      (cell_data),
    .cell_valid     (cell_valid),
    .cell_ready     (cell_ready),
    .idle           (idle),
    .bist_enable    (bist_enable),
    .bist_men       (bist_men),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_background(bist_background),
    .bist_invert    (bist_invert),
    .bist_compare   (bist_compare),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail)
  );

  /* verilator lint_off ZERODLY */
  initial begin
    #1;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end
  /* verilator lint_on ZERODLY */

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int  cycle;
  int  errors;
  int  cells_seen;
  int  stalls;
  int  line_done [MAX_SENT];
  int  line_first_cell [MAX_SENT];
  int  line_first_beat [MAX_SENT];
  int  line_stalls [MAX_SENT];
  int  line_case [MAX_SENT];
  int  line_errors [MAX_SENT];
  int  lines_taken;
  int  lines_counted;
  int  input_line;
  int  held_line;
  int  held;
  int  hold_cell;
  int  hold_until;
  int  holds;
  int  last_cell;
  int  idle_errors;
  bit  random_ready;
  bit  random_lines;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && beat_valid && !beat_ready && test == "fullrate") begin
      stalls <= stalls + 1;
    end
    if (rst_n && beat_valid && !beat_ready) begin
      line_stalls[input_line] <= line_stalls[input_line] + 1;
    end
    if (rst_n && beat_valid && beat_ready && beat_first) begin
      line_first_beat[input_line] <= cycle;
      lines_taken <= lines_taken + 1;
    end

    // idle with cells owed
    // The count of taken lines is compared a cycle late, because idle is a
    // register and still shows the cycle before a first beat is taken.
    lines_counted <= lines_taken;
    if (rst_n && idle && cells_seen < lines_counted * LINE_CELLS) begin
      if (idle_errors < 10) begin
        $display("idle high at cycle %0d while line %0d owes %0d cells", cycle, cells_seen / LINE_CELLS,
                 LINE_CELLS - cells_seen % LINE_CELLS);
      end
      idle_errors <= idle_errors + 1;
    end
    if (rst_n && cell_valid && cells_seen % LINE_CELLS == 0 && line_first_cell[cells_seen / LINE_CELLS] == 0) begin
      line_first_cell[cells_seen / LINE_CELLS] <= cycle;
    end
    if (rst_n && cell_valid && cell_ready && cells_seen >= lines_taken * LINE_CELLS) begin
      $display("BENCH FAIL cell %0d of line %0d before the line was taken", cells_seen % LINE_CELLS,
               cells_seen / LINE_CELLS);
      $finish;
    end
    if (rst_n && cell_valid && cell_ready) begin
      if (cell_data !== line_expect[line_case[cells_seen / LINE_CELLS] * LINE_CELLS + cells_seen % LINE_CELLS]) begin
        if (errors < 10) begin
          $display("mismatch line %0d cell %0d: got %04h expected %04h", cells_seen / LINE_CELLS,
                   cells_seen % LINE_CELLS,
                   cell_data, line_expect[line_case[cells_seen / LINE_CELLS] * LINE_CELLS + cells_seen % LINE_CELLS]);
        end
        errors <= errors + 1;
        line_errors[cells_seen / LINE_CELLS] <= line_errors[cells_seen / LINE_CELLS] + 1;
      end
      last_cell <= cycle;
      if (cells_seen % LINE_CELLS == LINE_CELLS - 1) begin
        line_done[cells_seen / LINE_CELLS] <= cycle;
      end
      cells_seen <= cells_seen + 1;
    end
  end

  // output ready patterns
  always @(negedge clk) begin
    if (!rst_n) begin
      cell_ready <= 1'b0;
      held_line  <= -1;
      held       <= 0;
      hold_cell  <= HELD_SPACING * LINE_CELLS;
      hold_until <= 0;
      holds      <= 0;
    end else if (test == "slowoutput") begin
      cell_ready <= (cycle % SLOW_PERIOD == 0);
    end else if (test == "heldoutput") begin
      if (cells_seen == hold_cell) begin
        hold_until <= cycle + HELD_CYCLES;
        hold_cell  <= (holds + 2) * HELD_SPACING * LINE_CELLS + (holds + 1) % LINE_CELLS;
        holds      <= holds + 1;
      end
      cell_ready <= (cycle % HELD_PERIOD == 0) && cycle >= hold_until && cells_seen != hold_cell;
    end else if (test == "handover" && cell_valid && cells_seen % LINE_CELLS == 0
                 && held_line != cells_seen / LINE_CELLS) begin
      cell_ready <= 1'b0;
      if (held == HANDOVER_HOLD - 1) begin
        held_line <= cells_seen / LINE_CELLS;
        held      <= 0;
      end else begin
        held <= held + 1;
      end
    end else begin
      cell_ready <= random_ready ? ($urandom_range(0, 3) != 0) : 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Link driver
  // --------------------------------------------------------------------------

  // One beat per four cycles at full rate, as the distributor hands them out;
  // the stall run adds random gaps, and the burst run offers the next beat at
  // once, so the engine's own ready paces the link. Inputs change on the
  // falling edge.
  task automatic send_line(input int n, input bit gaps, input bit burst);
    int source;

    // A random line differs from the one two before it, which used the same
    // bank, so that a write landing on unread words changes the cells.
    if (!random_lines) begin
      source = n % lines;
    end else if (n < 2 || lines < 2) begin
      source = $urandom_range(0, lines - 1);
    end else begin
      source = $urandom_range(0, lines - 2);
      source = source + int'(source >= line_case[n-2]);
    end
    input_line   = n;
    line_case[n] = source;
    for (int m = 0; m < LINE_BEATS; m++) begin
      beat_data  = line_input[source * LINE_BEATS + m];
      beat_first = (m == 0);
      param_word = (m == 0) ? line_params[source] : {$urandom(), $urandom()};
      beat_valid = 1'b1;
      while (!beat_ready) begin
        @(negedge clk);
      end
      @(negedge clk);
      beat_valid = 1'b0;
      beat_first = 1'b0;
      repeat (burst ? 0 : 3 + (gaps ? $urandom_range(0, 6) : 0)) begin
        @(negedge clk);
      end
    end
  endtask

  task automatic send_lines(input int count, input bit gaps, input bit burst);
    for (int n = 0; n < count; n++) begin
      send_line(n, gaps, burst);
    end
  endtask

  // Each line goes to an idle engine after a pause of a different length.
  task automatic send_spaced_lines(input int count);
    for (int n = 0; n < count; n++) begin
      while (cells_seen < n * LINE_CELLS || !idle) begin
        @(negedge clk);
      end
      repeat (3 + 5 * n) @(negedge clk);
      send_line(n, 1'b0, 1'b0);
    end
  endtask

  // --------------------------------------------------------------------------
  // Memory BIST
  // --------------------------------------------------------------------------

  task automatic bist_access(input bit write, input logic [7:0] address, input logic [1:0] background, input bit invert);
    bist_men        = 1'b1;
    bist_write      = write;
    bist_addr       = address;
    bist_background = background;
    bist_invert     = invert;
    bist_compare    = 1'b0;
    @(negedge clk);
    bist_men     = 1'b0;
    bist_compare = !write;
    @(negedge clk);
    bist_compare = 1'b0;
  endtask

  function automatic logic [31:0] bist_pattern(input logic [1:0] background, input bit invert, input logic [7:0] address);
    logic [31:0] word;
    case (background)
      2'd0:    word = 32'h0000_0000;
      2'd1:    word = 32'hFFFF_FFFF;
      2'd2:    word = address[0] ? 32'hAAAA_AAAA : 32'h5555_5555;
      default: word = address[0] ? 32'h5555_5555 : 32'hAAAA_AAAA;
    endcase
    return invert ? ~word : word;
  endfunction

  task automatic bist_clear_fail();
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    repeat (3) @(negedge clk);
  endtask

  // Every background and inversion is compared against the words written
  // with each background, so a wrong pattern shows even on a good SRAM.
  task automatic bist_cross_check();
    logic [1:0] expected;
    for (int written = 0; written < 4; written++) begin
      for (int a = 6; a < 8; a++) begin
        bist_access(1'b1, 8'(a), 2'(written), 1'b0);
        for (int compared = 0; compared < 8; compared++) begin
          bist_access(1'b0, 8'(a), 2'(compared % 4), compared >= 4);
          repeat (4) @(negedge clk);
          expected = (bist_pattern(2'(compared % 4), compared >= 4, 8'(a)) != bist_pattern(2'(written), 1'b0, 8'(a)))
                   ? 2'b11 : 2'b00;
          if (bist_fail != expected) begin
            $display("BIST flags %b at address %0d written with background %0d, compared with %0d invert %0d",
                     bist_fail, a, written, compared % 4, compared >= 4);
            errors = errors + 1;
          end
          bist_clear_fail();
        end
      end
    end
  endtask

  task automatic bist_run();
    @(negedge clk);
    bist_enable = 1'b1;
    repeat (2) @(negedge clk);
    for (int background = 0; background < 4; background++) begin
      for (int a = 0; a < 256; a++) begin
        bist_access(1'b1, 8'(a), 2'(background), 1'b0);
      end
      for (int a = 0; a < 256; a++) begin
        bist_access(1'b0, 8'(a), 2'(background), 1'b0);
      end
    end
    repeat (4) @(negedge clk);
    if (bist_fail != 2'b00) begin
      $display("BIST reported a fail on a clean march: %b", bist_fail);
      errors = errors + 1;
    end
    bist_access(1'b0, 8'd5, 2'd1, 1'b0);
    repeat (4) @(negedge clk);
    if (bist_fail != 2'b11) begin
      $display("BIST missed a wrong pattern: %b", bist_fail);
      errors = errors + 1;
    end
    bist_clear_fail();
    if (bist_fail != 2'b00) begin
      $display("BIST clear failed: %b", bist_fail);
      errors = errors + 1;
    end
    bist_cross_check();
    bist_enable = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    int count;
    int start_cycle;
    int wrong_lines;
    random_ready = (test == "stalls") || (test == "burst");
    random_lines = (test == "slowoutput") || (test == "heldoutput");
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    if (test == "bist") begin
      bist_run();
      count = lines;
    end else if (test == "slowoutput") begin
      count = SLOW_LINES;
    end else if (test == "heldoutput") begin
      count = HELD_LINES;
    end else begin
      count = (test == "fullrate" || test == "handover") ? lines * REPEATS : lines * 2;
    end
    start_cycle = cycle;
    if (test == "spaced") begin
      send_spaced_lines(count);
    end else begin
      send_lines(count, test == "stalls", test == "burst");
    end
    // Every line's cells must come out, with none missing and none extra.
    while (cells_seen < count * LINE_CELLS && cycle - last_cell < SILENT_CYCLES) begin
      @(negedge clk);
    end
    repeat (SILENT_CYCLES / 10) @(negedge clk);
    if (cells_seen < count * LINE_CELLS) begin
      $display("line %0d gave %0d of its %0d cells and the %0d lines after it none", cells_seen / LINE_CELLS,
               cells_seen % LINE_CELLS, LINE_CELLS, count - 1 - cells_seen / LINE_CELLS);
      errors = errors + 1;
    end
    wrong_lines = 0;
    for (int n = 0; n < count; n++) begin
      if (line_errors[n] != 0 && wrong_lines < 10) begin
        $display("line %0d has %0d wrong cells", n, line_errors[n]);
      end
      wrong_lines += int'(line_errors[n] != 0);
    end
    if (wrong_lines != 0) begin
      $display("%0d lines with wrong cells", wrong_lines);
    end
    if (cells_seen > count * LINE_CELLS) begin
      $display("%0d cells beyond the last line", cells_seen - count * LINE_CELLS);
      errors = errors + 1;
    end
    if (!idle) begin
      $display("idle low after the last cell");
      errors = errors + 1;
    end
    if (idle_errors != 0) begin
      $display("idle high in %0d cycles with cells owed", idle_errors);
      errors = errors + 1;
    end
    if (test == "fullrate") begin
      $display("FIGURE range_bin_cycles %0d", (line_done[count-1] - line_done[lines-1]) / (4 * (count - lines)));
      for (int n = 1; n < count; n++) begin
        $display("line %0d done %0d after the previous", n, line_done[n] - line_done[n-1]);
      end
      $display("link stalls %0d", stalls);
      // With the link never held, the engine took every beat at full rate;
      // the completion times may still move by a frame between lines.
      if (stalls != 0) begin
        $display("rate below one line per 272 cycles");
        errors = errors + 1;
      end
    end
    // A line started in an idle engine always takes the same time to its
    // first cell, whatever the pause before it.
    if (test == "spaced") begin
      for (int n = 0; n < count; n++) begin
        $display("line %0d first cell %0d cycles after its first beat", n, line_first_cell[n] - line_first_beat[n]);
        if (line_first_cell[n] - line_first_beat[n] != line_first_cell[0] - line_first_beat[0]) begin
          $display("latency of line %0d differs from line 0", n);
          errors = errors + 1;
        end
      end
    end
    // Both banks are handed over alike, so once settled every line holds the
    // link for the same number of cycles.
    if (test == "handover") begin
      for (int n = 0; n < count; n++) begin
        $display("line %0d link stalls %0d", n, line_stalls[n]);
      end
      if (line_stalls[count-1] == 0) begin
        $display("the output hold never reached the link");
        errors = errors + 1;
      end
      for (int n = HANDOVER_SETTLE; n < count; n++) begin
        if (line_stalls[n] != line_stalls[n-1]) begin
          $display("link stalls of line %0d differ from the line before", n);
          errors = errors + 1;
        end
      end
    end
    $display("lines %0d cells %0d errors %0d, link started at cycle %0d", count, cells_seen, errors, start_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  /* verilator lint_off ZERODLY */
  initial begin
    #(period_ns * WATCHDOG);
    $display("BENCH FAIL watchdog, %0d cells", cells_seen);
    $finish;
  end
  /* verilator lint_on ZERODLY */

endmodule

// ----------------------------------------------------------------------------
// Store bank access check
// ----------------------------------------------------------------------------

// An access to a store bank is a read or a write, never both. The bank
// handover lands the first write of a line after the last read of the line
// before (AZP Azimuth Processor: Specification, section 2.5), and bist_write
// selects a write or else a read (AZP Azimuth Processor: Interface,
// section 2). The check is bound to the SRAM macro by module name, so that it
// finds both banks in the RTL and in a flattened netlist alike.
module azp_engine_tb_bank_check (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN,
  input logic A_BIST_EN,
  input logic A_BIST_MEN,
  input logic A_BIST_WEN,
  input logic A_BIST_REN
);

  // The pin registers hold their start values until the reset has acted
  always @(posedge A_CLK) begin
    if (azp_engine_tb.rst_n) begin
      if (A_BIST_EN ? (A_BIST_MEN && A_BIST_WEN && A_BIST_REN) : (A_MEN && A_WEN && A_REN)) begin
        $display("BENCH FAIL %m: store bank read and written in one cycle at %0t, BIST port %b", $time, A_BIST_EN);
        $finish;
      end
    end
  end

endmodule

bind RM_IHPSG13_1P_256x32_c2_bm_bist azp_engine_tb_bank_check u_bank_check (
  .A_CLK     (A_CLK),
  .A_MEN     (A_MEN),
  .A_WEN     (A_WEN),
  .A_REN     (A_REN),
  .A_BIST_EN (A_BIST_EN),
  .A_BIST_MEN(A_BIST_MEN),
  .A_BIST_WEN(A_BIST_WEN),
  .A_BIST_REN(A_BIST_REN)
);
