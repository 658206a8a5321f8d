// ============================================================================
// azp_link_traffic.svh : input feed and output scoreboard of four-state runs
// ============================================================================

// The bench sets NOTE_EVERY_GROUP.

// ----------------------------------------------------------------------------
// Input
// ----------------------------------------------------------------------------

logic feeding = 1'b0;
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

// ----------------------------------------------------------------------------
// Output
// ----------------------------------------------------------------------------

logic group_open       = 1'b0;
logic cut_allowed      = 1'b0;
int   out_group;
int   out_beat;
int   out_mismatches;
int   groups_delivered = 0;
int   beats_compared   = 0;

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
    end else if (NOTE_EVERY_GROUP) begin
      note($sformatf("group %0d: 128 beats as expected", out_group));
    end
    delivered[out_group] = delivered[out_group] + 1;
    groups_delivered = groups_delivered + 1;
    group_open = 1'b0;
    out_group = out_group + 1;
  end
endtask
