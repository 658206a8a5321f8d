// ============================================================================
// azp_fourstate_netlist_tb.sv : four-state power cycle bench of the netlist
// ============================================================================

`timescale 1ns / 1ps

module azp_fourstate_netlist_tb;

  import fourstate_netlist_pkg::*;

  // ==========================================================================
  // Sizes, registers and codes
  // ==========================================================================

  localparam int BEATS_PER_GROUP = 272;
  localparam int CELLS_PER_GROUP = 128;
  localparam int TABLE_WORDS     = 256;
  localparam int CASE_GROUPS     = 10;

  localparam logic [6:0] REG_COMMAND    = 7'h01;
  localparam logic [6:0] REG_PASS       = 7'h02;
  localparam logic [6:0] REG_TABLE_LOW  = 7'h03;
  localparam logic [6:0] REG_TABLE_HIGH = 7'h04;
  localparam logic [6:0] REG_STATUS     = 7'h05;
  localparam logic [6:0] REG_PROGRESS   = 7'h07;

  localparam int CMD_START      = 0;
  localparam int CMD_POWER_UP   = 1;
  localparam int CMD_POWER_DOWN = 2;
  localparam int CMD_SWAP       = 3;
  localparam int CMD_LOAD_START = 4;
  localparam int CMD_CLEAR      = 6;

  localparam logic [3:0] STATE_OFF = 4'd0;
  localparam logic [3:0] STATE_RUN = 4'd5;

  localparam int BIT_PASS         = 4;
  localparam int BIT_SWAP_PENDING = 8;
  localparam int BIT_LOADING      = 9;
  localparam int BIT_POWER_LOSS   = 10;

  localparam real CLK_PERIOD_NS  = 7.142;
  localparam real RING_PERIOD_NS = 6.1;
  localparam real SETTLE_NS      = 0.5;
  localparam real RAIL_RISE_NS   = 700.0;
  localparam real RAIL_HOLD_NS   = 400.0;
  localparam real WATCHDOG_US    = 900.0;

  // A status read reflects the core at most about 2 us back
  localparam real STATUS_AGE_NS = 2500.0;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic [47:0] in_data;
  logic        in_valid;
  logic        in_ready;
  logic [63:0] out_data;
  logic        out_valid;
  logic        out_first;
  logic        out_ready;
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
    .in_data      (in_data),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .out_first    (out_first),
    .out_ready    (out_ready),
    .az_switch_en (az_switch_en),
    .az_power_good(az_power_good),
    .ring_sel     (ring_sel),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (20'd0),
    .scan_out     (scan_out)
  );

  // Clamp enables at the clamp cells of bit 0, as the engines see them.
  // clamp_enables.svh names the enable pin of each, which repair may swap.
  `include "clamp_enables.svh"

  // VDD_AZ as the engine netlists' cells see it
  wire [3:0] engine_supply = {dut.u_engine3.u_core.vdd_az, dut.u_engine2.u_core.vdd_az,
                              dut.u_engine1.u_core.vdd_az, dut.u_engine0.u_core.vdd_az};

  // ==========================================================================
  // Clocks and errors
  // ==========================================================================

  int     error_count;
  longint cycle;

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #1.3;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    #(WATCHDOG_US * 1000.0);
    fatal($sformatf("watchdog: run exceeded %0.0f us", WATCHDOG_US));
  end

  function automatic void fail(input string message);
    error_count = error_count + 1;
    $display("FOURSTATE FAIL at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void fatal(input string message);
    fail(message);
    $display("FOURSTATE FAIL run stopped with %0d errors", error_count);
    $finish;
  endfunction

  function automatic void note(input string message);
    $display("note at %0.1f ns: %s", $realtime, message);
    $fflush();
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [31:0] case_config [0:4];
  logic [63:0] case_params [0:TABLE_WORDS-1];
  logic [47:0] case_input  [0:CASE_GROUPS*BEATS_PER_GROUP-1];
  logic [67:0] case_expect [0:CASE_GROUPS*CELLS_PER_GROUP-1];
  logic [7:0]  case_groups [0:CASE_GROUPS-1];
  int          group_index [0:TABLE_WORDS-1];
  int          delivered   [0:TABLE_WORDS-1];
  int          case_first;
  int          case_count;
  int          case_shift;

  task automatic read_case(input string folder);
    for (int i = 0; i < 5; i++) begin
      case_config[i] = 32'hFFFF_FFFF;
    end
    for (int i = 0; i < TABLE_WORDS; i++) begin
      case_params[i] = 64'hx;
      group_index[i] = -1;
      delivered[i] = 0;
    end
    for (int i = 0; i < CASE_GROUPS*CELLS_PER_GROUP; i++) begin
      case_expect[i] = 68'hx;
    end
    $readmemh({folder, "/config.hex"}, case_config);
    $readmemh({folder, "/params.hex"}, case_params);
    $readmemh({folder, "/groups.hex"}, case_groups);
    $readmemh({folder, "/input.hex"}, case_input);
    $readmemh({folder, "/expect.hex"}, case_expect);

    case_first = int'(case_config[0]);
    case_count = int'(case_config[1]);
    case_shift = int'(case_config[2]);
    if (case_config[3] != CASE_GROUPS || case_config[4] != 32'd16 || case_count != CASE_GROUPS) begin
      fatal($sformatf("case %s: config.hex missing or not %0d groups at FFT_LENGTH 16", folder, CASE_GROUPS));
    end
    if ($isunknown(case_params[TABLE_WORDS-1]) || $isunknown(case_input[CASE_GROUPS*BEATS_PER_GROUP-1])
        || $isunknown(case_expect[CASE_GROUPS*CELLS_PER_GROUP-1])) begin
      fatal($sformatf("case %s: a file is missing or short", folder));
    end
    for (int i = 0; i < CASE_GROUPS; i++) begin
      group_index[case_groups[i]] = i;
    end
    note($sformatf("case %s: groups %0d to %0d, detect_shift %0d", folder, case_first, case_first + case_count - 1, case_shift));
  endtask

  // ==========================================================================
  // Supply model
  // ==========================================================================

  // Power good follows the switch after the rail rises and holds for a while
  // after it opens. force_low models a loss at the board.
  logic rail_good;
  logic force_low;

  assign az_power_good = rail_good & ~force_low;

  initial begin
    rail_good = 1'b0;
    forever begin
      wait (az_switch_en === 1'b1);
      #(RAIL_RISE_NS);
      if (az_switch_en === 1'b1) begin
        rail_good = 1'b1;
      end
      wait (az_switch_en !== 1'b1);
      #(RAIL_HOLD_NS);
      if (az_switch_en !== 1'b1) begin
        rail_good = 1'b0;
      end
    end
  end

  // The engine cells lose their state whenever power good is low, a loss at
  // the board included. Engine outputs are unknown unless the switch is on,
  // power good is high and every clamp is open.
  always @* begin
    vdd_az_on = az_power_good === 1'b1;
    engines_dark = !(az_switch_en === 1'b1 && vdd_az_on && clamps_open === 4'b1111);
  end

  // ==========================================================================
  // Always-on flops and outputs
  // ==========================================================================

  // The flop wrappers register themselves in fourstate_netlist_pkg and keep
  // the count of unknown ones. always_on_flops.svh gives the count of flops
  // in the top netlist.
  `include "always_on_flops.svh"

  task automatic check_flops(input string step, input logic quiet);
    if (always_on_flops != ALWAYS_ON_FLOPS) begin
      fatal($sformatf("%0d flop wrappers registered, but the top netlist holds %0d flops", always_on_flops, ALWAYS_ON_FLOPS));
    end else if (unknown_flops > 0 || unknown_events > 0) begin
      list_unknown = ~list_unknown;
      #0;
      fatal($sformatf("%s: %0d of %0d always-on flops unknown, %0d turned unknown since the reset",
                      step, unknown_flops, ALWAYS_ON_FLOPS, unknown_events));
    end else if (unknown_accesses > 0) begin
      fatal($sformatf("%s: %0d parameter table accesses with unknown controls", step, unknown_accesses));
    end else if (!quiet) begin
      $display("FOURSTATE PASS %-34s %0d always-on flops known", step, ALWAYS_ON_FLOPS);
      $fflush();
    end
  endtask

  // Every one-bit output, and out_data. In functional mode an engine chain
  // can end in a datapath flop without reset, so scan_out of an engine is
  // checked only while its clamp is closed.
  task automatic check_outputs(input string step, input logic quiet);
    string unknown;
    unknown = "";
    if ($isunknown(in_ready))     unknown = {unknown, " in_ready"};
    if ($isunknown(out_valid))    unknown = {unknown, " out_valid"};
    if ($isunknown(out_first))    unknown = {unknown, " out_first"};
    if ($isunknown(az_switch_en)) unknown = {unknown, " az_switch_en"};
    if ($isunknown(ring_out))     unknown = {unknown, " ring_out"};
    for (int chain = 0; chain < 20; chain++) begin
      if ($isunknown(scan_out[chain]) && !(chain < 16 && clamps_open[chain / 4] === 1'b1)) begin
        unknown = {unknown, $sformatf(" scan_out[%0d]", chain)};
      end
    end
    if ($isunknown(out_data))     unknown = {unknown, " out_data"};
    if (unknown != "") begin
      check_flops(step, 1'b1);
      fatal($sformatf("%s: outputs unknown:%s", step, unknown));
    end else if (!quiet) begin
      $display("FOURSTATE PASS %-34s every output known", step);
    end
  endtask

  // Every cycle once the first reset has been applied
  longint cycles_checked;

  always @(negedge clk) begin
    #(SETTLE_NS);
    if (checking) begin
      check_flops($sformatf("cycle %0d", cycle), 1'b1);
      check_outputs($sformatf("cycle %0d", cycle), 1'b1);
      cycles_checked = cycles_checked + 1;
    end
  end

  // ==========================================================================
  // Ring
  // ==========================================================================

  // Bits are driven on the falling edge, and ring_out is sampled after it,
  // which is the value that the next rising edge sees. The sample waits past
  // the flops' clock-to-Q delay.
  task automatic ring_frame(input logic write, input logic [6:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    logic [39:0] frame;
    frame = {write, address, data};
    read_data = '0;
    for (int e = 0; e < 40; e++) begin
      @(negedge ring_clk);
      ring_sel = 1'b1;
      ring_in = frame[39-e];
      #(SETTLE_NS);
      if (!write && e >= 8) begin
        read_data[39-e] = ring_out;
      end
    end
    @(negedge ring_clk);
    ring_sel = 1'b0;
    ring_in = 1'b0;
    if (!write && $isunknown(read_data)) begin
      fail($sformatf("register 0x%02h read with unknown bits", address));
    end
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ring_frame(1'b1, address, data, unused);
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [31:0] data);
    ring_frame(1'b0, address, 32'h0, data);
  endtask

  task automatic send_command(input int command);
    ring_write(REG_COMMAND, 32'h1 << command);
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
        fatal($sformatf("time-out after %0.1f us waiting for %s, STATUS 0x%08h", timeout_us, what, status));
      end
    end
  endtask

  task automatic wait_state(input logic [3:0] state, input real timeout_us, input string what);
    logic [31:0] status;
    wait_status(32'hF, {28'h0, state}, timeout_us, what, status);
  endtask

  task automatic read_next_group(output int next_group);
    logic [31:0] progress;
    #(STATUS_AGE_NS);
    ring_read(REG_PROGRESS, progress);
    next_group = int'(progress[23:16]);
  endtask

  // ==========================================================================
  // Link
  // ==========================================================================

  logic feeding;
  int   feed_first;
  int   feed_total;
  int   feed_beat;

  // The beat offered now is taken at the next rising edge if in_ready is high
  always @(negedge clk) begin
    #(SETTLE_NS);
    if (feeding && feed_beat < feed_total) begin
      in_valid = 1'b1;
      in_data = case_input[group_index[feed_first + feed_beat / BEATS_PER_GROUP] * BEATS_PER_GROUP
                           + feed_beat % BEATS_PER_GROUP];
      if (in_ready === 1'b1) begin
        feed_beat = feed_beat + 1;
      end
    end else begin
      in_valid = 1'b0;
      in_data = '0;
    end
  end

  // ==========================================================================
  // Output
  // ==========================================================================

  logic group_open;
  logic cut_allowed;
  int   out_group;
  int   out_beat;
  int   out_mismatches;
  int   groups_delivered;
  int   beats_compared;

  // out_ready is held high, so a valid beat is taken at the next rising edge
  always @(negedge clk) begin
    #(SETTLE_NS);
    out_ready = 1'b1;
    if (out_valid === 1'b1) begin
      take_beat(out_first, out_data);
    end
  end

  task automatic take_beat(input logic first, input logic [63:0] data);
    logic [67:0] expected;
    if ($isunknown(first) || $isunknown(data)) begin
      fail($sformatf("output beat with unknown bits: 0x%016h first %b", data, first));
    end
    if (first === 1'b1) begin
      if (group_open) begin
        if (cut_allowed) begin
          note($sformatf("group %0d cut short after %0d beats, discarded", out_group, out_beat));
        end else begin
          fail($sformatf("group %0d left after %0d beats without a cause", out_group, out_beat));
        end
        out_group = out_group + 1;
      end
      cut_allowed = 1'b0;
      group_open = 1'b1;
      out_beat = 0;
      out_mismatches = 0;
    end else if (!group_open) begin
      fail($sformatf("output beat 0x%016h without out_first", data));
      return;
    end
    if (group_index[out_group] < 0) begin
      fail($sformatf("output of group %0d, which is not in the case", out_group));
      group_open = 1'b0;
      return;
    end
    expected = case_expect[group_index[out_group] * CELLS_PER_GROUP + out_beat];
    beats_compared = beats_compared + 1;
    if (data !== expected[63:0] || first !== expected[64]) begin
      out_mismatches = out_mismatches + 1;
      if (out_mismatches <= 3) begin
        fail($sformatf("group %0d beat %0d: 0x%016h, expected 0x%016h", out_group, out_beat, data, expected[63:0]));
      end
    end
    out_beat = out_beat + 1;
    if (out_beat == CELLS_PER_GROUP) begin
      if (out_mismatches > 0) begin
        fail($sformatf("group %0d: %0d of 128 beats wrong", out_group, out_mismatches));
      end else begin
        note($sformatf("group %0d: 128 beats as expected", out_group));
      end
      delivered[out_group] = delivered[out_group] + 1;
      groups_delivered = groups_delivered + 1;
      group_open = 1'b0;
      out_group = out_group + 1;
    end
  endtask

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic load_table();
    logic [31:0] status;
    send_command(CMD_LOAD_START);
    for (int w = 0; w < TABLE_WORDS; w++) begin
      if (w == 0 || case_params[w][31:0] != case_params[w-1][31:0]) begin
        ring_write(REG_TABLE_LOW, case_params[w][31:0]);
      end
      ring_write(REG_TABLE_HIGH, case_params[w][63:32]);
    end
    wait_status(32'h1 << BIT_LOADING, 32'h0, 40.0, "end of the table load", status);
    send_command(CMD_SWAP);
    wait_status(32'h1 << BIT_SWAP_PENDING, 32'h1 << BIT_SWAP_PENDING, 20.0, "SWAP_PENDING", status);
  endtask

  task automatic power_up();
    send_command(CMD_POWER_UP);
    wait_state(STATE_RUN, 60.0, "power state RUN after POWER_UP");
    if (engine_supply !== 4'b1111) begin
      fatal($sformatf("the engine cells see VDD_AZ as %b in RUN", engine_supply));
    end
  endtask

  task automatic start_pass(input int first, input int count);
    logic [31:0] status;
    ring_write(REG_PASS, {12'h0, 4'(case_shift), 8'(count - 1), 8'(first)});
    feed_first = first;
    feed_total = count * BEATS_PER_GROUP;
    feed_beat = 0;
    out_group = first;
    feeding = 1'b1;
    send_command(CMD_START);
    wait_status(32'h1 << BIT_PASS, 32'h1 << BIT_PASS, 20.0, "pass running after START", status);
    note($sformatf("START groups %0d to %0d", first, first + count - 1));
  endtask

  task automatic wait_input_beat(input int beat, input real timeout_us, input string what);
    real deadline;
    deadline = $realtime + timeout_us * 1000.0;
    while (feed_beat < beat) begin
      @(negedge clk);
      if ($realtime > deadline) begin
        fatal($sformatf("time-out after %0.1f us waiting for %s", timeout_us, what));
      end
    end
  endtask

  task automatic wait_delivered(input int groups, input real timeout_us, input string what);
    real deadline;
    deadline = $realtime + timeout_us * 1000.0;
    while (groups_delivered < groups) begin
      @(negedge clk);
      if ($realtime > deadline) begin
        fatal($sformatf("time-out after %0.1f us waiting for %s", timeout_us, what));
      end
    end
  endtask

  task automatic expect_next_group(input int expected, input string what);
    int next_group;
    read_next_group(next_group);
    if (next_group != expected) begin
      fail($sformatf("%s: NEXT_GROUP %0d, but group %0d is the first not delivered", what, next_group, expected));
    end
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    int          resume;
    int          last;
    logic [31:0] status;

    error_count = 0;
    cycle = 0;
    checking = 1'b0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_sel = 1'b0;
    ring_in = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b1;
    force_low = 1'b0;
    feeding = 1'b0;
    group_open = 1'b0;
    cut_allowed = 1'b0;
    groups_delivered = 0;
    beats_compared = 0;
    cycles_checked = 0;
    read_case("tests/cases/resume");
    last = case_first + case_count;

    // unknown start, then both resets
    // Every flop and SRAM word starts unknown, and both clocks run for a
    // while before the resets are asserted.
    #(SETTLE_NS);
    if (unknown_flops != ALWAYS_ON_FLOPS) begin
      fatal($sformatf("%0d of %0d always-on flops start unknown", unknown_flops, ALWAYS_ON_FLOPS));
    end
    repeat (8) @(negedge clk);
    note($sformatf("%0d of %0d always-on flops unknown before the resets", unknown_flops, ALWAYS_ON_FLOPS));
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (12) @(negedge clk);
    #(SETTLE_NS);
    check_flops("in reset", 1'b0);
    check_outputs("in reset", 1'b0);
    checking = 1'b1;
    ring_rst_n = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);
    #(SETTLE_NS);
    check_flops("reset released", 1'b0);
    check_outputs("reset released", 1'b0);

    // table and first power-up
    load_table();
    check_flops("table loaded", 1'b0);
    power_up();
    check_flops("power-up", 1'b0);

    // full rate, power-down in the second group with both store banks busy
    start_pass(case_first, case_count);
    wait_input_beat(BEATS_PER_GROUP + BEATS_PER_GROUP / 2, 100.0, "the middle of the second group");
    check_flops("full rate", 1'b0);
    send_command(CMD_POWER_DOWN);
    wait_state(STATE_OFF, 100.0, "power state OFF after POWER_DOWN");
    feeding = 1'b0;
    check_flops("power-down in mid-pass", 1'b0);
    resume = case_first + feed_beat / BEATS_PER_GROUP;
    if (feed_beat % BEATS_PER_GROUP != 0) begin
      fail($sformatf("POWER_DOWN stopped the link at beat %0d of a group", feed_beat % BEATS_PER_GROUP));
    end
    if (out_group != resume || group_open) begin
      fail($sformatf("%0d groups accepted before power-down, output up to group %0d", resume - case_first, out_group));
    end
    expect_next_group(resume, "after power-down");

    // power-up and resume, loss of power good at full rate
    wait (rail_good === 1'b0);
    power_up();
    check_flops("second power-up", 1'b0);
    start_pass(resume, last - resume);
    wait_delivered(groups_delivered + 1, 100.0, "the first group after the resume");
    wait_input_beat(2 * BEATS_PER_GROUP + 142, 100.0, "the middle of a group at full rate");
    check_flops("resumed at full rate", 1'b0);
    force_low = 1'b1;
    cut_allowed = 1'b1;
    note($sformatf("power good lost at input beat %0d, output beat %0d of group %0d",
                   feed_beat % BEATS_PER_GROUP, out_beat, out_group));
    repeat (16) @(negedge clk);
    feeding = 1'b0;
    wait_status(32'hF | (32'h1 << BIT_POWER_LOSS) | (32'h1 << BIT_PASS), {28'h0, STATE_OFF} | (32'h1 << BIT_POWER_LOSS),
                20.0, "OFF with POWER_LOSS after the loss", status);
    check_flops("loss of power good", 1'b0);
    if (group_open) begin
      note($sformatf("group %0d cut short after %0d beats, discarded", out_group, out_beat));
      group_open = 1'b0;
    end
    read_next_group(resume);
    if (resume >= last || delivered[resume] != 0 || (resume > case_first && delivered[resume - 1] != 1)) begin
      fail($sformatf("NEXT_GROUP %0d after the loss does not follow the delivered groups", resume));
    end
    wait (rail_good === 1'b0);
    force_low = 1'b0;
    send_command(CMD_CLEAR);
    wait_status(32'h1 << BIT_POWER_LOSS, 32'h0, 20.0, "POWER_LOSS cleared", status);

    // power-up and one group from NEXT_GROUP
    power_up();
    check_flops("third power-up", 1'b0);
    last = resume + 1;
    start_pass(resume, last - resume);
    wait_delivered(groups_delivered + last - resume, 100.0, "the last group of the pass");
    feeding = 1'b0;
    wait_status(32'h1 << BIT_PASS, 32'h0, 20.0, "pass end", status);
    expect_next_group(last, "end of pass");
    check_flops("end of pass", 1'b0);
    check_outputs("end of pass", 1'b0);

    // every group up to the last exactly once
    for (int g = case_first; g < last; g++) begin
      if (delivered[g] != 1) begin
        fail($sformatf("group %0d delivered %0d times, expected once", g, delivered[g]));
      end
    end

    $display("FIGURE groups_delivered %0d", groups_delivered);
    $display("FIGURE beats_compared %0d", beats_compared);
    $display("FIGURE cycles_checked %0d", cycles_checked);
    $display("FIGURE simulated_us %0.1f", $realtime / 1000.0);
    if (error_count == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL %0d errors", error_count);
    end
    $finish;
  end

endmodule
