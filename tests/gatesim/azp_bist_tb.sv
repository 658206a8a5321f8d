// ============================================================================
// azp_bist_tb.sv : memory BIST of the chip netlist over the ring
// ============================================================================

`timescale 1ns / 1ps

module azp_bist_tb;

  // ==========================================================================
  // Registers and timing
  // ==========================================================================

  `include "azp_ring_registers.svh"

  localparam real RING_PERIOD_NS = 40.0;
  localparam real SETTLE_NS      = 0.001;

  // The board raises power good this long after the switch closes, and
  // drops it this long after the switch opens
  localparam real RAIL_RISE_NS = 2000.0;
  localparam real RAIL_HOLD_NS = 1000.0;

  // ==========================================================================
  // Design
  // ==========================================================================

  `include "azp_top_instance.svh"

  // link idle
  assign in_data   = '0;
  assign in_valid  = 1'b0;
  assign out_ready = 1'b1;

  // ==========================================================================
  // Clocks, board and watchdog
  // ==========================================================================

  `include "azp_bench_clocks.svh"

  initial begin
    az_power_good = 1'b0;
    forever begin
      wait (az_switch_en === 1'b1);
      #(RAIL_RISE_NS);
      az_power_good = az_switch_en;
      wait (az_switch_en !== 1'b1);
      #(RAIL_HOLD_NS);
      az_power_good = 1'b0;
    end
  end

  initial begin
    #2000000;
    fatal($sformatf("watchdog at %0.1f us", $realtime / 1000.0));
  end

  // ==========================================================================
  // Errors and ring frames
  // ==========================================================================

  int errors;

  function automatic void fail(input string message);
    errors++;
    $display("BIST FAIL %s", message);
  endfunction

  function automatic void fatal(input string message);
    $display("BIST FAIL %s", message);
    $finish;
  endfunction

  `include "azp_ring_tasks.svh"

  // ==========================================================================
  // Result
  // ==========================================================================

  function automatic string sram_name(input int number);
    if (number < 8) begin
      return $sformatf("engine %0d bank %0d", number / 2, number % 2);
    end
    return $sformatf("parameter table %0d", number - 8);
  endfunction

  // SRAMs 0 to 7 are the engines' stores and 8, 9 the parameter tables
  function automatic void check_result(input logic [31:0] bist, input logic [9:0] tested_expected, input string run);
    logic tested;
    logic passed;
    $display("BIST register 0x%08h %s", bist, run);
    if ($isunknown(bist) || bist[20] !== 1'b1) begin
      fail($sformatf("%s: done bit not set", run));
    end
    for (int number = 0; number < 10; number++) begin
      tested = bist[10 + number];
      passed = bist[number];
      $display("  SRAM %0d  %-18s tested %0d  pass %0d", number, sram_name(number), tested, passed);
      if (tested !== tested_expected[number]) begin
        fail($sformatf("%s: SRAM %0d (%s) tested %0d, expected %0d", run, number, sram_name(number), tested, tested_expected[number]));
      end else if (tested === 1'b1 && passed !== 1'b1) begin
        fail($sformatf("%s: SRAM %0d (%s) failed", run, number, sram_name(number)));
      end
    end
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] data;
    logic [31:0] status;
    real         started;

    errors = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_sel = 1'b0;
    ring_in = 1'b0;

    // reset release, ring first
    repeat (12) @(negedge clk);
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    ring_read(REG_ID, data);
    if (data !== ID_VALUE) begin
      fatal($sformatf("ID read 0x%08h, expected 0x%08h", data, ID_VALUE));
    end

    // engines off: parameter tables alone
    send_command(CMD_BIST_START);
    wait_status(32'h1 << BIT_BIST_BUSY | 32'h1 << BIT_BIST_DONE, 32'h1 << BIT_BIST_DONE, 300.0, "BIST done with engines off", status);
    ring_read(REG_BIST, data);
    check_result(data, 10'h300, "with engines off");

    // engines on: all ten
    send_command(CMD_POWER_UP);
    wait_state(STATE_RUN, 100.0, "power state RUN");
    started = $realtime;
    send_command(CMD_BIST_START);
    wait_status(32'h1 << BIT_BIST_BUSY, 32'h1 << BIT_BIST_BUSY, 20.0, "BIST busy with engines on", status);
    wait_status(32'h1 << BIT_BIST_BUSY | 32'h1 << BIT_BIST_DONE, 32'h1 << BIT_BIST_DONE, 300.0, "BIST done with engines on", status);
    $display("BIST with engines on done within %0.1f us of the command", ($realtime - started) / 1000.0);
    if (status[3:0] !== STATE_RUN) begin
      fail($sformatf("power state %0d after BIST, expected RUN", status[3:0]));
    end
    ring_read(REG_BIST, data);
    check_result(data, 10'h3FF, "with engines on");

    if (errors == 0) begin
      $display("BIST PASS all ten SRAMs tested and passed");
    end else begin
      $display("BIST FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
