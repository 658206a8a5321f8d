// ============================================================================
// azp_scan_tb.sv : scan shift and capture through every chain
// ============================================================================

`timescale 1ns / 1ps

module azp_scan_tb;

  `include "chains.svh"

  // Pattern bits beyond the longest chain, all of which must come out unchanged
  localparam int MARGIN   = 256;
  localparam int BITS     = LONGEST + MARGIN;
  localparam int MAX_LAG  = LONGEST + MARGIN / 2;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic              clk;
  logic              ring_clk;
  logic              rst_n;
  logic              ring_rst_n;
  logic              scan_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  logic              az_switch_en;
  logic              az_power_good;

  azp_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .in_data      (48'h0),
    .in_valid     (1'b0),
    .in_ready     (),
    .out_data     (),
    .out_valid    (),
    .out_first    (),
    .out_ready    (1'b0),
    .az_switch_en (az_switch_en),
    .az_power_good(az_power_good),
    .ring_sel     (1'b0),
    .ring_in      (1'b0),
    .ring_out     (),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  azp_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .beat_data      (48'h0),
    .beat_valid     (1'b0),
    .beat_first     (1'b0),
    .beat_ready     (),
    .param_word     (64'h0),
    .detect_shift   (4'h0),
    .cell_data      (),
    .cell_valid     (),
    .cell_ready     (1'b0),
    .idle           (),
    .bist_enable    (1'b0),
    .bist_men       (1'b0),
    .bist_write     (1'b0),
    .bist_addr      (8'h0),
    .bist_background(2'h0),
    .bist_invert    (1'b0),
    .bist_compare   (1'b0),
    .bist_clear     (1'b0),
    .bist_fail      ()
  );
`endif

  // ==========================================================================
  // Board supply
  // ==========================================================================

  string phase;
  int    cycle;

`ifdef SCAN_TOP
  // The board's load switch feeds VDD_AZ while az_switch_en is high, and the
  // board lowers az_power_good as soon as the rail falls (AZP Azimuth
  // Processor: Integration, section 2). The rail is taken to fall in the
  // instant that the switch opens, so that an opening of any length shows as
  // a fall of power good.
  localparam real RAIL_RISE_NS = 700.0;

  int   cycles_checked = 0;
  int   switch_drops = 0;
  int   power_good_lows = 0;
  logic supply_armed = 1'b0;

  initial begin
    az_power_good = 1'b0;
    forever begin
      wait (az_switch_en === 1'b1);
      fork
        #(RAIL_RISE_NS);
        wait (az_switch_en !== 1'b1);
      join_any
      disable fork;
      if (az_switch_en === 1'b1) begin
        az_power_good = 1'b1;
        wait (az_switch_en !== 1'b1);
      end
      az_power_good = 1'b0;
    end
  end

  // scan_mode forces az_switch_en high, so that the engines keep their supply
  // through every shift and capture (AZP Azimuth Processor: Specification,
  // section 4.3, and AZP Azimuth Processor: Interface, section 1). Every
  // change of the enable is watched, and power good is sampled before the
  // edges of every cycle.
  task automatic check_switch();
    if (supply_armed && scan_mode === 1'b1 && az_switch_en !== 1'b1) begin
      switch_drops++;
      if (switch_drops <= 3) begin
        $display("SCAN SHIFT FAIL az_switch_en %b with scan_mode high at %0.0f ns, %s cycle %0d",
                 az_switch_en, $realtime, phase, cycle);
      end
    end
  endtask

  always @(az_switch_en or scan_mode) begin
    check_switch();
  end

  task automatic power_good_low(input string where);
    power_good_lows++;
    if (power_good_lows <= 3) begin
      $display("SCAN SHIFT FAIL az_power_good %b at %0.0f ns, %s", az_power_good, $realtime, where);
    end
  endtask

  // A tester waits for power good before the first shift
  task automatic wait_for_rail();
    supply_armed = 1'b1;
    check_switch();
    fork
      wait (az_power_good === 1'b1);
      #(2 * RAIL_RISE_NS);
    join_any
    disable fork;
    if (az_power_good !== 1'b1) begin
      power_good_low("still low before the first shift");
    end
  endtask

  function automatic int report_supply();
    if (switch_drops == 0 && power_good_lows == 0) begin
      $display("SCAN SUPPLY az_switch_en high throughout, az_power_good high in all %0d shift and capture cycles",
               cycles_checked);
    end else begin
      $display("SCAN SHIFT FAIL supply: az_switch_en low %0d times with scan_mode high, az_power_good low %0d times",
               switch_drops, power_good_lows);
    end
    return switch_drops + power_good_lows;
  endfunction
`endif

  task automatic check_supply();
`ifdef SCAN_TOP
    cycles_checked++;
    if (az_power_good !== 1'b1) begin
      power_good_low($sformatf("%s cycle %0d", phase, cycle));
    end
`endif
  endtask

  // ==========================================================================
  // Shift cycles
  // ==========================================================================

  logic sent [CHAINS][BITS];
  logic seen [CHAINS][BITS];
  int   errors;

  // One 40 ns cycle of both shift clocks, ring_clk a quarter period behind
  // clk. scan_out is sampled before the edges, so a bit sent in cycle c comes
  // out in cycle c + L on a chain of L flops.
  task automatic shift_cycle(input int index);
    cycle = index;
    for (int chain = 0; chain < CHAINS; chain++) begin
      seen[chain][index] = scan_out[chain];
      scan_in[chain] = sent[chain][index];
    end
    #10;
    check_supply();
    clk = 1'b1;
    #10 ring_clk = 1'b1;
    #10 clk = 1'b0;
    #10 ring_clk = 1'b0;
  endtask

  // A 31-bit maximal-length sequence, seeded apart for every chain and phase
  task automatic make_pattern(input int phase);
    logic [30:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 31'h1234567 * (chain + 1) + 31'h0F0F0F1 * phase + 31'd1;
      for (int index = 0; index < BITS; index++) begin
        sent[chain][index] = state[30];
        state = {state[29:0], state[30] ^ state[27]};
      end
    end
  endtask

  task automatic shift_pattern(input int phase);
    make_pattern(phase);
    for (int index = 0; index < BITS; index++) begin
      shift_cycle(index);
    end
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  function automatic logic pattern_at(input int chain, input int lag, input logic inverted);
    for (int index = lag; index < BITS; index++) begin
      if (seen[chain][index] !== (sent[chain][index - lag] ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // The lag is searched, not assumed, so that a chain of the wrong length
  // reports the length that it has.
  function automatic void check_lengths(input string phase);
    int found;
    int lag_found;
    for (int chain = 0; chain < CHAINS; chain++) begin
      found = 0;
      lag_found = -1;
      for (int lag = 0; lag <= MAX_LAG; lag++) begin
        if (pattern_at(chain, lag, 1'b0)) begin
          found++;
          lag_found = lag;
        end
      end
      if (found == 1 && lag_found == CHAIN_LENGTH[chain]) begin
        $display("CHAIN %0d %s length %0d, pattern of %0d bits unchanged", chain, phase, lag_found, BITS - lag_found);
      end else if (found == 1) begin
        errors++;
        $display("SCAN SHIFT FAIL chain %0d %s: length %0d, expected %0d", chain, phase, lag_found, CHAIN_LENGTH[chain]);
      end else if (pattern_at(chain, CHAIN_LENGTH[chain], 1'b1)) begin
        errors++;
        $display("SCAN SHIFT FAIL chain %0d %s: pattern inverted", chain, phase);
      end else begin
        errors++;
        $display("SCAN SHIFT FAIL chain %0d %s: pattern lost, no length up to %0d passes it", chain, phase, MAX_LAG);
      end
    end
  endfunction

  // Captured bits in unload order, position 0 being the flop at scan_out
  function automatic void print_capture();
    string bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bits = "";
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        bits = {bits, (seen[chain][position] === 1'b1) ? "1" : (seen[chain][position] === 1'b0) ? "0" : "x"};
      end
      $display("CAPTURE %0d %s", chain, bits);
    end
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    #2000000;
    $display("SCAN SHIFT FAIL watchdog");
    $finish;
  end

  initial begin
    errors = 0;
    cycle = 0;
    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    phase = "power-up";
    #100;

`ifdef SCAN_TOP
    wait_for_rail();
`endif

    // load and measure
    phase = "shift";
    shift_pattern(1);
    check_lengths("shift");

    // one capture cycle, then unload behind a new pattern
    phase = "capture";
    cycle = 0;
    scan_en = 1'b0;
    #10;
    check_supply();
    clk = 1'b1;
    #10 ring_clk = 1'b1;
    #10 clk = 1'b0;
    #10 ring_clk = 1'b0;
    scan_en = 1'b1;
    phase = "shift after capture";
    shift_pattern(2);
    check_lengths("after capture");
    print_capture();

    // scan_mode must hold every reset inactive
    phase = "shift with resets asserted";
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    shift_pattern(3);
    check_lengths("with resets asserted");
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

`ifdef SCAN_TOP
    errors += report_supply();
`endif

    if (errors == 0) begin
      $display("SCAN SHIFT PASS %0d chains", CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
