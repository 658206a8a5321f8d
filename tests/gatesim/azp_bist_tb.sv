// ============================================================================
// azp_bist_tb.sv : memory BIST of the chip netlist over the ring
// ============================================================================

`timescale 1ns / 1ps

module azp_bist_tb;

  localparam real CLK_PERIOD_NS  = 7.142;
  localparam real RING_PERIOD_NS = 40.0;

  // The board raises power good this long after the switch closes, and
  // drops it this long after the switch opens
  localparam real RAIL_RISE_NS = 2000.0;
  localparam real RAIL_HOLD_NS = 1000.0;

  localparam logic [6:0] REG_ID      = 7'h00;
  localparam logic [6:0] REG_COMMAND = 7'h01;
  localparam logic [6:0] REG_STATUS  = 7'h05;
  localparam logic [6:0] REG_BIST    = 7'h06;

  localparam logic [31:0] ID_VALUE = 32'h415A_0100;

  localparam int CMD_POWER_UP   = 1;
  localparam int CMD_BIST_START = 5;

  localparam int BIT_BIST_BUSY = 13;
  localparam int BIT_BIST_DONE = 14;
  localparam int STATE_RUN     = 5;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        in_ready;
  logic [63:0] out_data;
  logic        out_valid;
  logic        out_first;
  logic        az_switch_en;
  logic        az_power_good;
  logic        ring_sel;
  logic        ring_in;
  logic        ring_out;
  logic [19:0] scan_out;

  azp_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .in_data      (48'h0),
    .in_valid     (1'b0),
    .in_ready     (in_ready),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .out_first    (out_first),
    .out_ready    (1'b1),
    .az_switch_en (az_switch_en),
    .az_power_good(az_power_good),
    .ring_sel     (ring_sel),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (20'h0),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Clocks, board and watchdog
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #1.3;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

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
    $display("BIST FAIL watchdog at %0.1f us", $realtime / 1000.0);
    $finish;
  end

  // ==========================================================================
  // Ring frames
  // ==========================================================================

  // Bits are driven on the falling edge of ring_clk. ring_out is read just
  // after it, which is the value that the next rising edge sees.
  task automatic ring_frame(input logic write, input logic [6:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    logic [39:0] frame;
    frame = {write, address, data};
    read_data = '0;
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      @(negedge ring_clk);
      ring_sel = 1'b1;
      ring_in = frame[39 - bit_index];
      #0.001;
      if (!write && bit_index >= 8) begin
        read_data[39 - bit_index] = ring_out;
      end
    end
    @(negedge ring_clk);
    ring_sel = 1'b0;
    ring_in = 1'b0;
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ring_frame(1'b1, address, data, unused);
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [31:0] data);
    ring_frame(1'b0, address, 32'h0, data);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input real timeout_us,
                             input string what, output logic [31:0] status);
    real deadline;
    deadline = $realtime + timeout_us * 1000.0;
    forever begin
      ring_read(REG_STATUS, status);
      if ((status & mask) == value) begin
        return;
      end
      if ($realtime > deadline) begin
        $display("BIST FAIL time-out after %0.1f us waiting for %s, STATUS 0x%08h", timeout_us, what, status);
        $finish;
      end
    end
  endtask

  // ==========================================================================
  // Result
  // ==========================================================================

  int errors;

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
      errors++;
      $display("BIST FAIL %s: done bit not set", run);
    end
    for (int number = 0; number < 10; number++) begin
      tested = bist[10 + number];
      passed = bist[number];
      $display("  SRAM %0d  %-18s tested %0d  pass %0d", number, sram_name(number), tested, passed);
      if (tested !== tested_expected[number]) begin
        errors++;
        $display("BIST FAIL %s: SRAM %0d (%s) tested %0d, expected %0d", run, number, sram_name(number), tested, tested_expected[number]);
      end else if (tested === 1'b1 && passed !== 1'b1) begin
        errors++;
        $display("BIST FAIL %s: SRAM %0d (%s) failed", run, number, sram_name(number));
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
      $display("BIST FAIL ID read 0x%08h, expected 0x%08h", data, ID_VALUE);
      $finish;
    end

    // engines off: parameter tables alone
    ring_write(REG_COMMAND, 32'h1 << CMD_BIST_START);
    wait_status(32'h1 << BIT_BIST_BUSY | 32'h1 << BIT_BIST_DONE, 32'h1 << BIT_BIST_DONE, 300.0, "BIST done with engines off", status);
    ring_read(REG_BIST, data);
    check_result(data, 10'h300, "with engines off");

    // engines on: all ten
    ring_write(REG_COMMAND, 32'h1 << CMD_POWER_UP);
    wait_status(32'hF, STATE_RUN, 100.0, "power state RUN", status);
    started = $realtime;
    ring_write(REG_COMMAND, 32'h1 << CMD_BIST_START);
    wait_status(32'h1 << BIT_BIST_BUSY, 32'h1 << BIT_BIST_BUSY, 20.0, "BIST busy with engines on", status);
    wait_status(32'h1 << BIT_BIST_BUSY | 32'h1 << BIT_BIST_DONE, 32'h1 << BIT_BIST_DONE, 300.0, "BIST done with engines on", status);
    $display("BIST with engines on done within %0.1f us of the command", ($realtime - started) / 1000.0);
    if (status[3:0] !== STATE_RUN[3:0]) begin
      errors++;
      $display("BIST FAIL power state %0d after BIST, expected RUN", status[3:0]);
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
