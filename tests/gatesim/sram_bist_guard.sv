// ============================================================================
// sram_bist_guard.sv : memory enables around A_BIST_EN changes
// ============================================================================

// Bound into every instance of the kit's SRAM models, so each SRAM checks its
// own pins as the netlist drives them.
module sram_bist_guard (
  input logic clk,
  input logic bist_enable,
  input logic memory_enable,
  input logic bist_memory_enable
);

  localparam int IDLE_EDGES = 8;
  localparam int MISSES_SHOWN = 4;

  // ==========================================================================
  // SRAM number from the instance path
  // ==========================================================================

  function automatic int digit_after(input string path, input string key);
    for (int place = 0; place + key.len() < path.len(); place++) begin
      if (path.substr(place, place + key.len() - 1) == key) begin
        return int'(path.getc(place + key.len())) - 48;
      end
    end
    return -1;
  endfunction

  string path;
  string name;
  int    number;
  int    engine;
  int    bank;
  int    table_index;

  initial begin
    path = $sformatf("%m");
    engine = digit_after(path, "u_engine");
    bank = digit_after(path, "g_bank[");
    table_index = digit_after(path, "g_table[");
    if (engine >= 0 && engine < 4 && bank >= 0 && bank < 2) begin
      number = 2 * engine + bank;
      name = $sformatf("engine %0d bank %0d", engine, bank);
    end else if (table_index >= 0 && table_index < 2) begin
      number = 8 + table_index;
      name = $sformatf("parameter table %0d", table_index);
    end else begin
      number = -1;
      name = path;
    end
  end

  // ==========================================================================
  // Edge sampling
  // ==========================================================================

  // The start state of the simulation is random and cleared by reset, so
  // changes count only after the three pins were low at IDLE_EDGES edges in
  // a row. An SRAM that never gets there sees no change and fails below.
  logic armed;
  int   idle_count;
  logic enable_before;
  logic memory_before;
  logic bist_memory_before;
  int   rises;
  int   falls;
  int   misses;
  int   pin_changes;

  initial begin
    armed = 1'b0;
    idle_count = 0;
    rises = 0;
    falls = 0;
    misses = 0;
    pin_changes = 0;
  end

  function automatic void miss(input string pin, input string side, input string change);
    misses++;
    if (misses <= MISSES_SHOWN) begin
      $display("guard miss SRAM %0d (%s): %s high at the edge %s A_BIST_EN %s, %0.3f us",
               number, name, pin, side, change, $realtime / 1000.0);
    end
  endfunction

  // The edge before the change is the last one that samples the old
  // A_BIST_EN, the edge after it the first one that samples the new value.
  always @(posedge clk) begin
    string change;

    if (armed && bist_enable != enable_before) begin
      change = bist_enable ? "rose" : "fell";
      if (bist_enable) begin
        rises++;
      end else begin
        falls++;
      end
      if (memory_before !== 1'b0) begin
        miss("A_MEN", "before", change);
      end
      if (bist_memory_before !== 1'b0) begin
        miss("A_BIST_MEN", "before", change);
      end
      if (memory_enable !== 1'b0) begin
        miss("A_MEN", "after", change);
      end
      if (bist_memory_enable !== 1'b0) begin
        miss("A_BIST_MEN", "after", change);
      end
    end

    if (!armed) begin
      if (bist_enable === 1'b0 && memory_enable === 1'b0 && bist_memory_enable === 1'b0) begin
        idle_count++;
      end else begin
        idle_count = 0;
      end
      armed = idle_count >= IDLE_EDGES;
    end

    enable_before = bist_enable;
    memory_before = memory_enable;
    bist_memory_before = bist_memory_enable;
  end

  // A pulse between two edges escapes the sampling, so every change at the
  // pin is counted as well.
  always @(bist_enable) begin
    if (armed) begin
      pin_changes++;
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  final begin
    string verdict;

    verdict = "pass";
    if (number < 0) begin
      verdict = "FAIL not one of the ten SRAMs";
    end else if (!armed) begin
      verdict = "FAIL pins never idle";
    end else if (misses > 0) begin
      verdict = "FAIL";
    end else if (pin_changes != rises + falls) begin
      verdict = $sformatf("FAIL %0d changes at the pin, %0d at edges", pin_changes, rises + falls);
    end else if (rises == 0 || falls == 0) begin
      verdict = "FAIL no A_BIST_EN rise and fall seen";
    end
    $display("guard SRAM %0d  %-18s  rises %0d  falls %0d  misses %0d  %s",
             number, name, rises, falls, misses, verdict);
  end

endmodule

// ============================================================================
// Binding to the kit's SRAM models
// ============================================================================

bind RM_IHPSG13_1P_256x32_c2_bm_bist sram_bist_guard u_bist_guard (
  .clk               (A_CLK),
  .bist_enable       (A_BIST_EN),
  .memory_enable     (A_MEN),
  .bist_memory_enable(A_BIST_MEN)
);

bind RM_IHPSG13_1P_256x64_c2_bm_bist sram_bist_guard u_bist_guard (
  .clk               (A_CLK),
  .bist_enable       (A_BIST_EN),
  .memory_enable     (A_MEN),
  .bist_memory_enable(A_BIST_MEN)
);
