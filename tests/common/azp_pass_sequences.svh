// ============================================================================
// azp_pass_sequences.svh : table load, passes and power cycles of four-state runs
// ============================================================================

// The bench provides power_up and check_flops.

// A status read reflects the core at most about 2 us back
localparam real STATUS_AGE_NS = 2500.0;

// ----------------------------------------------------------------------------
// Steps
// ----------------------------------------------------------------------------

// Inputs at rest, the resets excepted
task automatic idle_inputs();
  ring_sel = 1'b0;
  ring_in = 1'b0;
  in_valid = 1'b0;
  in_data = '0;
  out_ready = 1'b1;
  force_low = 1'b0;
endtask

task automatic read_next_group(output int next_group);
  logic [31:0] progress;
  #(STATUS_AGE_NS);
  ring_read(REG_PROGRESS, progress);
  next_group = int'(progress[24:16]);
endtask

task automatic expect_next_group(input int expected, input string what);
  int next_group;
  read_next_group(next_group);
  if (next_group != expected) begin
    fail($sformatf("%s: NEXT_GROUP %0d, but group %0d is the first not delivered", what, next_group, expected));
  end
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

// Waits for the link to reach the given counts of input beats and of
// delivered groups
task automatic wait_link(input int beats, input int groups, input real timeout_us, input string what);
  real deadline;
  deadline = $realtime + timeout_us * 1000.0;
  while (feed_beat < beats || groups_delivered < groups) begin
    @(negedge clk);
    if ($realtime > deadline) begin
      fatal($sformatf("time-out after %0.1f us waiting for %s", timeout_us, what));
    end
  end
endtask

// ----------------------------------------------------------------------------
// Power cycles
// ----------------------------------------------------------------------------

// Table load and first power-up, then a pass at full rate from the first
// group of the case until POWER_DOWN in the middle of the given input group.
// The link must stop at a group boundary, and resume is the first group not
// taken.
task automatic pass_with_power_down(input int group, input string what, output int resume);
  load_table();
  check_flops("table loaded", 1'b0);
  power_up();
  check_flops("power-up", 1'b0);
  start_pass(case_first, case_count);
  wait_link(group * BEATS_PER_GROUP + BEATS_PER_GROUP / 2, 0, 100.0, what);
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
endtask

// Power-up and resume from first, then a loss of power good in the middle of
// a group at full rate. POWER_LOSS is cleared once the rail is down, and
// next_group returns NEXT_GROUP as read after the loss.
task automatic pass_with_power_loss(input int first, input int last, output int next_group);
  logic [31:0] status;
  wait (rail_good === 1'b0);
  power_up();
  check_flops("second power-up", 1'b0);
  start_pass(first, last - first);
  wait_link(0, groups_delivered + 1, 100.0, "the first group after the resume");
  wait_link(2 * BEATS_PER_GROUP + 142, 0, 100.0, "the middle of a group at full rate");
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
  read_next_group(next_group);
  if (next_group >= last || delivered[next_group] != 0 || (next_group > case_first && delivered[next_group - 1] != 1)) begin
    fail($sformatf("NEXT_GROUP %0d after the loss does not follow the delivered groups", next_group));
  end
  wait (rail_good === 1'b0);
  force_low = 1'b0;
  send_command(CMD_CLEAR);
  wait_status(32'h1 << BIT_POWER_LOSS, 32'h0, 20.0, "POWER_LOSS cleared", status);
endtask

// Power-up and a pass from first up to, not including, last
task automatic final_pass(input int first, input int last);
  logic [31:0] status;
  power_up();
  check_flops("third power-up", 1'b0);
  start_pass(first, last - first);
  wait_link(0, groups_delivered + last - first, 100.0, "the last group of the pass");
  feeding = 1'b0;
  wait_status(32'h1 << BIT_PASS, 32'h0, 20.0, "pass end", status);
  expect_next_group(last, "end of pass");
  check_flops("end of pass", 1'b0);
endtask

// Every group up to the last exactly once
task automatic check_deliveries(input int last);
  for (int g = case_first; g < last; g++) begin
    if (delivered[g] != 1) begin
      fail($sformatf("group %0d delivered %0d times, expected once", g, delivered[g]));
    end
  end
endtask
