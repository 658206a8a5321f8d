// ============================================================================
// azp_fourstate_netlist_tb.sv : four-state power cycle bench of the netlist
// ============================================================================

`timescale 1ns / 1ps

module azp_fourstate_netlist_tb;

  import fourstate_netlist_pkg::*;

  // ==========================================================================
  // Registers and timing
  // ==========================================================================

  `include "azp_ring_registers.svh"

  localparam real RING_PERIOD_NS   = 6.1;
  localparam bit  NOTE_EVERY_GROUP = 1'b1;

  // Samples wait past the flops' clock-to-Q delay
  localparam real SETTLE_NS = 0.5;

  // ==========================================================================
  // Design
  // ==========================================================================

  `include "azp_top_instance.svh"

  // Clamp enables at the clamp cells of bit 0, as the engines see them.
  // clamp_enables.svh names the enable pin of each, which repair may swap.
  `include "clamp_enables.svh"

  // VDD_AZ as the engine netlists' cells see it
  wire [3:0] engine_supply = {dut.u_engine3.u_core.vdd_az, dut.u_engine2.u_core.vdd_az,
                              dut.u_engine1.u_core.vdd_az, dut.u_engine0.u_core.vdd_az};

  // ==========================================================================
  // Clocks and errors
  // ==========================================================================

  `include "azp_bench_clocks.svh"
  `include "azp_fourstate_report.svh"

  // ==========================================================================
  // Case files
  // ==========================================================================

  `include "azp_case_files.svh"

  // ==========================================================================
  // Supply model
  // ==========================================================================

  `include "azp_supply_model.svh"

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
  longint cycles_checked = 0;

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

  `include "azp_ring_tasks.svh"

  // ==========================================================================
  // Link and output
  // ==========================================================================

  `include "azp_link_traffic.svh"

  // ==========================================================================
  // Sequences
  // ==========================================================================

  `include "azp_pass_sequences.svh"

  task automatic power_up();
    send_command(CMD_POWER_UP);
    wait_state(STATE_RUN, 60.0, "power state RUN after POWER_UP");
    if (engine_supply !== 4'b1111) begin
      fatal($sformatf("the engine cells see VDD_AZ as %b in RUN", engine_supply));
    end
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    int resume;
    int last;

    checking = 1'b0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    idle_inputs();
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

    // table, first power-up, full rate and power-down in the second group
    // with both store banks busy
    pass_with_power_down(1, "the middle of the second group", resume);

    // power-up and resume, loss of power good at full rate
    pass_with_power_loss(resume, last, resume);

    // power-up and one group from NEXT_GROUP
    last = resume + 1;
    final_pass(resume, last);
    check_outputs("end of pass", 1'b0);
    check_deliveries(last);

    $display("FIGURE groups_delivered %0d", groups_delivered);
    $display("FIGURE beats_compared %0d", beats_compared);
    $display("FIGURE cycles_checked %0d", cycles_checked);
    finish_run();
  end

endmodule
