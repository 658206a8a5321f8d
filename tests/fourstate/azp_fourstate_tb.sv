// ============================================================================
// azp_fourstate_tb.sv : four-state power cycle bench of the top
// ============================================================================

`timescale 1ns / 1ps

module azp_fourstate_tb;

  // ==========================================================================
  // Registers and timing
  // ==========================================================================

  `include "azp_ring_registers.svh"

  localparam real RING_PERIOD_NS   = 6.1;
  localparam real SETTLE_NS        = 0.001;
  localparam bit  NOTE_EVERY_GROUP = 1'b0;

  // ==========================================================================
  // Design
  // ==========================================================================

  `include "azp_top_instance.svh"

  // Clamp enables at the clamp cells, as the engines see them
`ifndef CLAMP_ENABLE_PINS
  `define CLAMP_ENABLE_PINS {dut.\u_clamp0.g_bit[0].u_gate .B, dut.\u_clamp1.g_bit[0].u_gate .B, \
                             dut.\u_clamp2.g_bit[0].u_gate .B, dut.\u_clamp3.g_bit[0].u_gate .B}
`endif

  // The bad-input run holds every clamp open. It must end with unknown
  // always-on flops.
`ifdef CLAMPS_OPEN
  initial begin
    force dut.isolation_n = 1'b1;
  end
`endif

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

  // Engine outputs are unknown unless the switch is on, power good is high
  // and every clamp is open
  logic engines_dark;

  assign engines_dark = !(az_switch_en === 1'b1 && az_power_good === 1'b1 && `CLAMP_ENABLE_PINS === 4'b1111);

  // ==========================================================================
  // Always-on flops
  // ==========================================================================

  int unknown_flops;
  int flops_checked;

  task automatic flop(input string name, input logic value);
    if ($isunknown(value)) begin
      unknown_flops = unknown_flops + 1;
      if (unknown_flops <= 8) begin
        $display("FOURSTATE unknown flop %s", name);
      end
    end
  endtask

  // The list is written from the netlist's flop instances by always_on_flops.py
  task automatic check_flops(input string step, input logic quiet);
    unknown_flops = 0;
    `include "always_on_flops.svh"
    if (unknown_flops > 0) begin
      fatal($sformatf("%s: %0d of %0d always-on flops unknown", step, unknown_flops, flops_checked));
    end else if (!quiet) begin
      $display("FOURSTATE PASS %-34s %0d always-on flops known", step, flops_checked);
    end
  endtask

  // Between the steps every 256 cycles
  always @(negedge clk) begin
    if (cycle % 256 == 255) begin
      #(SETTLE_NS);
      check_flops($sformatf("cycle %0d", cycle), 1'b1);
    end
  end

  // ==========================================================================
  // Ring
  // ==========================================================================

  `include "azp_ring_tasks.svh"

  // ==========================================================================
  // Link and output
  // ==========================================================================

  // Handshake outputs must be known once the reset is released
  always @(negedge clk) begin
    #(SETTLE_NS);
    if (rst_n === 1'b1 && $isunknown(in_ready)) begin
      fail("in_ready unknown");
    end
    if (rst_n === 1'b1 && $isunknown(out_valid)) begin
      fail("out_valid unknown");
    end
  end

  `include "azp_link_traffic.svh"

  // ==========================================================================
  // Sequences
  // ==========================================================================

  `include "azp_pass_sequences.svh"

  task automatic power_up();
    send_command(CMD_POWER_UP);
    wait_state(STATE_RUN, 60.0, "power state RUN after POWER_UP");
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    int resume;
    int last;

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    idle_inputs();
    read_case("tests/cases/resume");
    last = case_first + case_count;

    // reset
    repeat (12) @(negedge clk);
    ring_rst_n = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);
    check_flops("reset", 1'b0);

    // table, first power-up, full rate and power-down in the third group
    pass_with_power_down(2, "the middle of the third group", resume);

    // power-up and resume, loss of power good in the second group
    pass_with_power_loss(resume, last, resume);

    // power-up and two groups from NEXT_GROUP, which keeps the run short
    last = (resume + 2 < last) ? resume + 2 : last;
    final_pass(resume, last);
    check_deliveries(last);

    $display("FIGURE groups_delivered %0d", groups_delivered);
    finish_run();
  end

endmodule
