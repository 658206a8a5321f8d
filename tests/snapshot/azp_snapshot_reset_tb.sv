// ============================================================================
// azp_snapshot_reset_tb.sv : NEXT_GROUP against corrupted status snapshots
// ============================================================================

`timescale 1ns / 1ps

module azp_snapshot_reset_tb;

  // ==========================================================================
  // Registers and timing
  // ==========================================================================

  `include "azp_ring_registers.svh"

  localparam real RING_PERIOD_NS   = 40.0;
  localparam real SETTLE_NS        = 0.001;
  localparam bit  NOTE_EVERY_GROUP = 1'b0;
  localparam real WATCHDOG_US      = 800.0;

  // Ring edges from one status capture to the next, with ring_clk at 25 MHz
  // and clk at 140 MHz. The bench checks each placement against the captures
  // that it counts.
  localparam int CAPTURE_EDGES = 6;

  // NEXT_GROUP trails the output by two captures and their synchronizers
  localparam real SETTLED_NS = 1200.0;

  // ==========================================================================
  // Design
  // ==========================================================================

  `include "azp_top_instance.svh"
  `include "azp_bench_clocks.svh"

  // ==========================================================================
  // Errors and verdict
  // ==========================================================================

  int error_count = 0;

  function automatic void fail(input string message);
    error_count = error_count + 1;
    $display("SNAPSHOT RESET FAIL at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void fatal(input string message);
    fail(message);
    $display("SNAPSHOT RESET FAIL run stopped with %0d errors", error_count);
    $finish;
  endfunction

  function automatic void note(input string message);
    $display("note at %0.1f ns: %s", $realtime, message);
    $fflush();
  endfunction

  initial begin
    #(WATCHDOG_US * 1000.0);
    fatal($sformatf("watchdog: run exceeded %0.0f us", WATCHDOG_US));
  end

  // ==========================================================================
  // Case, supply, ring and link
  // ==========================================================================

  `include "azp_case_files.svh"
  `include "azp_supply_model.svh"
  `include "azp_ring_tasks.svh"
  `include "azp_link_traffic.svh"

  // ==========================================================================
  // Progress at the output
  // ==========================================================================

  // First group not yet delivered, as the upstream counts it
  real progress_changed_ns = 0.0;

  function automatic int progress();
    return case_first + groups_delivered;
  endfunction

  int  progress_seen = 0;

  // Sampled half a cycle after the scoreboard counts a group
  always @(posedge clk) begin
    if (groups_delivered != progress_seen) begin
      progress_seen = groups_delivered;
      progress_changed_ns = $realtime;
    end
  end

  // ==========================================================================
  // Captures and injections
  // ==========================================================================

  longint     ring_edge = 0;
  longint     capture_edges [$];
  longint     read_edge;
  int         read_progress;
  real        read_progress_ns;
  logic [8:0] captured_progress = '0;
  event       capture_due;

  // armed by the main sequence
  logic       armed      = 1'b0;
  logic       on_change  = 1'b0;
  logic       race_reset = 1'b0;
  logic [8:0] clear_mask = '0;

  // last injection
  int         injections = 0;
  longint     injected_edge;
  real        injected_ns;
  logic [8:0] injected_true;
  logic [8:0] injected_value = '0;
  logic       forced         = 1'b0;
  logic       reload_pending = 1'b0;
  event       injected;

  always @(posedge ring_clk) begin
    ring_edge <= ring_edge + 1;
  end

  // capture_read and status_capture come from flops, so at a falling edge
  // they show what the next rising edge does
  always @(negedge ring_clk) begin
    logic [8:0] coming;

    if (dut.u_ring.capture_read === 1'b1) begin
      read_edge = ring_edge + 1;
      read_progress = progress();
      read_progress_ns = progress_changed_ns;
    end

    if (forced) begin
      release dut.u_ring_crossing.next_group_snapshot;
      forced = 1'b0;
      -> injected;
    end

    if (dut.u_ring_crossing.status_capture === 1'b1) begin
      coming = dut.u_ring_crossing.next_group_snapshot;
      if (reload_pending && coming == injected_value) begin
        fatal($sformatf("injection %0d was still in the snapshot at the next capture", injections));
      end
      reload_pending = 1'b0;
      capture_edges.push_back(ring_edge + 1);

      if (armed && (!on_change || coming != captured_progress)) begin
        injections = injections + 1;
        injected_edge = ring_edge + 1;
        injected_ns = $realtime + RING_PERIOD_NS / 2.0;
        injected_true = coming;
        injected_value = coming & ~clear_mask;
        if (injected_value == coming) begin
          fatal($sformatf("injection %0d clears no bit of progress 0x%03h", injections, coming));
        end
        force dut.u_ring_crossing.next_group_snapshot = injected_value;
        forced = 1'b1;
        reload_pending = 1'b1;
        armed = 1'b0;

        // The reset follows the capture edge by 1 ns, so the ring side takes
        // the partly cleared value and the core side is then cleared whole.
        if (race_reset) begin
          @(posedge ring_clk);
          #1.0;
          release dut.u_ring_crossing.next_group_snapshot;
          forced = 1'b0;
          reload_pending = 1'b0;
          rst_n = 1'b0;
          -> injected;
        end
      end

      captured_progress = coming;
      -> capture_due;
    end
  end

  function automatic int captures_between(input longint after_edge, input longint before_edge);
    int count;
    count = 0;
    foreach (capture_edges[i]) begin
      if (capture_edges[i] > after_edge && capture_edges[i] < before_edge) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  // ==========================================================================
  // Steps
  // ==========================================================================

  task automatic idle_inputs();
    ring_sel = 1'b0;
    ring_in = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b1;
    force_low = 1'b0;
  endtask

  task automatic power_up();
    send_command(CMD_POWER_UP);
    wait_state(STATE_RUN, 60.0, "power state RUN after POWER_UP");
  endtask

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

  // The link is fed up to the given number of groups and then waits
  task automatic start_pass(input int groups_fed);
    logic [31:0] status;
    ring_write(REG_PASS, {12'h0, 4'(case_shift), 8'(case_count - 1), 8'(case_first)});
    feed_first = case_first;
    feed_total = groups_fed * BEATS_PER_GROUP;
    feed_beat = 0;
    out_group = case_first;
    feeding = 1'b1;
    send_command(CMD_START);
    wait_status(32'h1 << BIT_PASS, 32'h1 << BIT_PASS, 20.0, "pass running after START", status);
    note($sformatf("START groups 0x%02h to 0x%02h", case_first, case_first + case_count - 1));
  endtask

  task automatic feed_until(input int groups_fed);
    feed_total = groups_fed * BEATS_PER_GROUP;
  endtask

  task automatic wait_delivered(input int groups, input real timeout_us);
    real deadline;
    deadline = $realtime + timeout_us * 1000.0;
    while (groups_delivered < groups) begin
      @(negedge clk);
      if ($realtime > deadline) begin
        fatal($sformatf("time-out after %0.1f us waiting for %0d groups delivered", timeout_us, groups));
      end
    end
  endtask

  task automatic wait_ring_edge(input longint edge_index, input string what);
    while (ring_edge < edge_index) begin
      @(negedge ring_clk);
    end
    if (ring_edge != edge_index) begin
      fatal($sformatf("%s: ring edge %0d already passed", what, edge_index));
    end
  endtask

  // Called at a falling edge of ring_clk. Bit 7 of the frame, where the
  // register is taken, is sampled nine rising edges later.
  task automatic read_next_group(output int next_group, output longint sample_edge);
    logic [31:0] value;
    longint      planned;
    planned = ring_edge + 9;
    ring_read(REG_PROGRESS, value);
    sample_edge = read_edge;
    if (sample_edge != planned) begin
      fatal($sformatf("PROGRESS taken at ring edge %0d, planned at %0d", sample_edge, planned));
    end
    next_group = int'(value[24:16]);
  endtask

  task automatic expect_progress(input string what);
    int     next_group;
    longint sample_edge;
    @(negedge ring_clk);
    while ($realtime < progress_changed_ns + SETTLED_NS) begin
      @(negedge ring_clk);
    end
    read_next_group(next_group, sample_edge);
    if (next_group != read_progress) begin
      fail($sformatf("%s: NEXT_GROUP 0x%02h, but group 0x%02h is the first not delivered", what, next_group, read_progress));
    end else begin
      note($sformatf("%s: NEXT_GROUP 0x%02h", what, next_group));
    end
  endtask

  // ==========================================================================
  // Injections
  // ==========================================================================

  function automatic string progress_text(input logic [8:0] value);
    return $sformatf("0x%03h", value);
  endfunction

  // Compares one read with what the two-snapshot rule allows. A window is the
  // number of captures between the injected one and the read.
  task automatic check_read(input int number, input int value, input int expected, input longint sample_edge,
                            input int window);
    int corrupted;
    corrupted = int'(injected_value);
    note($sformatf("injection %0d at ring edge %0d: progress %s captured as %s, NEXT_GROUP 0x%02h at edge %0d, window %0d",
                   number, injected_edge, progress_text(injected_true), progress_text(injected_value),
                   value, sample_edge, window));
    if (value == expected) begin
      return;
    end
    if (value == corrupted && corrupted != int'(injected_true)) begin
      fail($sformatf("injection %0d: NEXT_GROUP 0x%02h is the corrupted value, expected 0x%02h", number, value, expected));
    end else if (window == 1 && value == int'(injected_true)) begin
      fail($sformatf("injection %0d: NEXT_GROUP 0x%02h one snapshot early, expected 0x%02h until two snapshots agree",
                     number, value, expected));
    end else begin
      fail($sformatf("injection %0d: NEXT_GROUP 0x%02h, expected 0x%02h", number, value, expected));
    end
  endtask

  // Injection made, and read after the planned number of captures
  task automatic check_injection(input int number, input longint sample_edge, input int window);
    int seen;

    if (injections != number) begin
      fatal($sformatf("injection %0d not made, %0d made so far", number, injections));
    end
    seen = captures_between(injected_edge, sample_edge);
    if (seen != window) begin
      fatal($sformatf("injection %0d: read after %0d captures, planned %0d", number, seen, window));
    end
  endtask

  // Stable progress: the snapshot after the next capture is corrupted. The
  // frame is started so that the read falls in the given window.
  task automatic inject_stable(input int number, input logic [8:0] mask, input int window);
    longint capture;
    longint sample_edge;
    int     value;
    int     expected;

    @(capture_due);
    capture = ring_edge + 1;
    clear_mask = mask;
    on_change = 1'b0;
    race_reset = 1'b0;
    armed = 1'b1;
    wait_ring_edge(capture + CAPTURE_EDGES * window, $sformatf("injection %0d", number));
    read_next_group(value, sample_edge);

    check_injection(number, sample_edge, window);
    expected = read_progress;
    if (read_progress_ns > injected_ns - SETTLED_NS || int'(injected_true) != expected) begin
      fatal($sformatf("injection %0d: progress 0x%02h not settled, last delivery at %0.1f ns", number, expected,
                      read_progress_ns));
    end
    check_read(number, value, expected, sample_edge, window);
  endtask

  // Running traffic: the first capture that carries the group just delivered
  // is corrupted. Armed before the core counts the group.
  task automatic inject_on_change(input int number, input int delivered_groups, input logic [8:0] mask,
                                  input int window);
    longint sample_edge;
    int     value;
    int     expected;

    wait_delivered(delivered_groups, 40.0);
    clear_mask = mask;
    on_change = 1'b1;
    race_reset = 1'b0;
    armed = 1'b1;
    @(injected);
    wait_ring_edge(injected_edge + CAPTURE_EDGES * (window - 1), $sformatf("injection %0d", number));
    read_next_group(value, sample_edge);

    check_injection(number, sample_edge, window);
    if (int'(injected_true) != read_progress || read_progress_ns > injected_ns) begin
      fatal($sformatf("injection %0d: captured 0x%03h, group 0x%02h was the first not delivered at the read", number,
                      injected_true, read_progress));
    end
    expected = (window < 2) ? read_progress - 1 : read_progress;
    check_read(number, value, expected, sample_edge, window);
  endtask

  // A core reset 1 ns after the corrupted capture. NEXT_GROUP must keep the
  // progress from before the reset, while the reset is held and after it.
  task automatic inject_with_reset(input int number, input logic [8:0] mask, input int reads);
    longint      sample_edge;
    longint      released_edge;
    logic [31:0] status;
    int          value;
    int          expected;

    @(capture_due);
    clear_mask = mask;
    on_change = 1'b0;
    race_reset = 1'b1;
    armed = 1'b1;
    @(injected);
    feeding = 1'b0;
    cut_allowed = 1'b1;
    expected = progress();
    if (injections != number || progress_changed_ns > injected_ns - SETTLED_NS || int'(injected_true) != expected) begin
      fatal($sformatf("injection %0d not placed on settled progress 0x%02h", number, expected));
    end
    note($sformatf("rst_n asserted 1 ns after ring edge %0d, at output beat %0d of group 0x%02h, %0d of %0d input beats taken",
                   injected_edge, out_beat, expected, feed_beat, feed_total));
    // first read while rst_n is still asserted, when no snapshot is taken
    repeat (4) @(negedge ring_clk);
    read_next_group(value, sample_edge);
    check_read(number, value, expected, sample_edge, captures_between(injected_edge, sample_edge));
    rst_n = 1'b1;
    @(negedge ring_clk);
    released_edge = ring_edge;

    for (int r = 1; r < reads; r++) begin
      repeat (4) @(negedge ring_clk);
      read_next_group(value, sample_edge);
      check_read(number, value, expected, sample_edge, captures_between(injected_edge, sample_edge));
    end
    if (captures_between(released_edge, sample_edge) < 2 * (reads - 1)) begin
      fail($sformatf("only %0d captures after the reset", captures_between(released_edge, sample_edge)));
    end

    wait_status(32'hF | (32'h1 << BIT_PASS), {28'h0, STATE_OFF}, 10.0, "power state OFF and no pass after rst_n", status);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    idle_inputs();
    read_case("tests/cases/resume");

    // reset
    repeat (12) @(negedge clk);
    ring_rst_n = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);

    load_table();
    power_up();

    // full rate, the first capture of a new group corrupted
    start_pass(5);
    inject_on_change(1, 1, 9'h1FF, 1);
    inject_on_change(2, 3, 9'h0F0, 1);
    inject_on_change(3, 5, 9'h020, 2);

    // stable at group 0x25
    wait_delivered(5, 20.0);
    expect_progress("five groups delivered");
    inject_stable(4, 9'h001, 0);
    inject_stable(5, 9'h004, 0);
    inject_stable(6, 9'h1FF, 0);
    inject_stable(7, 9'h0FF, 0);
    inject_stable(8, 9'h0F0, 1);

    // three more groups, then stable at group 0x28
    feed_until(8);
    inject_on_change(9, 6, 9'h0FF, 2);
    wait_delivered(8, 20.0);
    expect_progress("eight groups delivered");
    inject_stable(10, 9'h008, 0);
    inject_stable(11, 9'h028, 2);

    // last two groups, rst_n racing a capture in group 0x29
    feed_until(10);
    wait_delivered(9, 20.0);
    #(SETTLED_NS);
    inject_with_reset(12, 9'h021, 4);

    if (injections != 12) begin
      fail($sformatf("%0d injections made, 12 planned", injections));
    end
    for (int g = case_first; g < case_first + 9; g++) begin
      if (delivered[g] != 1) begin
        fail($sformatf("group 0x%02h delivered %0d times, expected once", g, delivered[g]));
      end
    end
    $display("FIGURE injections %0d", injections);
    $display("FIGURE captures %0d", capture_edges.size());
    $display("FIGURE groups_delivered %0d", groups_delivered);
    $display("FIGURE simulated_us %0.1f", $realtime / 1000.0);
    if (error_count == 0) begin
      $display("SNAPSHOT RESET PASS");
    end else begin
      $display("SNAPSHOT RESET FAIL %0d errors", error_count);
    end
    $finish;
  end

endmodule
