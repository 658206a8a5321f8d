// ============================================================================
// azp_distributor.sv : link input, skid buffer and beat routing
// ============================================================================

module azp_distributor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [47:0] in_data,
  input  logic        in_valid,
  output logic        in_ready,

  input  logic        start,
  input  logic [7:0]  count_m1,
  input  logic        power_run,
  input  logic        down_requested,
  input  logic        loss,

  input  logic        word_valid,
  input  logic [63:0] word,
  output logic        word_take,

  output logic [47:0] beat_data,
  output logic [3:0]  beat_valid,
  output logic        beat_first,
  input  logic [3:0]  beat_ready,
  output logic [63:0] param_word,

  output logic        input_done,
  output logic        input_stopped,
  output logic        group_accepted,
  output logic        empty
);

  localparam logic [8:0] LAST_BEAT = 9'd271;

  logic        accept;
  logic [8:0]  beat;
  logic [8:0]  beat_next;
  logic        group_end;
  logic [8:0]  groups_left;
  logic [8:0]  groups_left_next;

  // Tags hold the first-beat flag and the target engine
  logic        pin_valid;
  logic [47:0] pin_data;
  logic [2:0]  pin_tag;
  logic        pin_valid_next;
  logic        pin_move;

  logic [1:0]  count;
  logic [1:0]  count_next;
  logic [47:0] head_data;
  logic [2:0]  head_tag;
  logic [47:0] tail_data;
  logic [2:0]  tail_tag;
  logic [1:0]  after_pop;
  logic        pop;
  logic        head_ready;
  logic        head_allowed;
  logic        word_loaded;
  logic        in_ready_next;

  // ==========================================================================
  // Beat and group count at the pins
  // ==========================================================================

  assign accept    = in_valid & in_ready;
  assign group_end = beat == LAST_BEAT;

  always_comb begin
    beat_next = beat;
    if (loss) begin
      beat_next = '0;
    end else if (accept && group_end) begin
      beat_next = '0;
    end else if (accept) begin
      beat_next = beat + 9'd1;
    end
  end

  always_comb begin
    groups_left_next = groups_left;
    if (start) begin
      groups_left_next = {1'b0, count_m1} + 9'd1;
    end else if (loss || !power_run) begin
      groups_left_next = '0;
    end else if (accept && group_end) begin
      groups_left_next = groups_left - 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat           <= '0;
      groups_left    <= '0;
      group_accepted <= 1'b0;
    end else begin
      beat           <= beat_next;
      groups_left    <= groups_left_next;
      group_accepted <= accept && group_end && !loss;
    end
  end

  assign input_done    = groups_left == '0;
  assign input_stopped = beat == '0 && !in_ready;

  // ==========================================================================
  // Pin register
  // ==========================================================================

  assign pop        = head_allowed & head_ready;
  assign after_pop  = count - {1'b0, pop};
  assign pin_move   = pin_valid && after_pop != 2'd2;
  assign count_next = after_pop + {1'b0, pin_move};

  assign pin_valid_next = accept | (pin_valid & ~pin_move);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else if (loss) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= pin_valid_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_data <= '0;
      pin_tag  <= '0;
    end else if (accept) begin
      pin_data <= in_data;
      pin_tag  <= {beat < 9'd4, beat[1:0]};
    end
  end

  // in_ready looks only at registers, because in_valid arrives late in the
  // cycle. Every cycle with in_ready high is taken to accept a beat, so the
  // pin register must then be free or moving in the next cycle, and the last
  // beat of the pass, or of the group before a power-down, closes the link.
  // If that beat was not offered, in_ready rises again a cycle later.
  logic groups_open;
  logic group_held;
  logic pin_taken;

  assign groups_open   = start || (groups_left != '0 && !(in_ready && group_end && groups_left == 9'd1));
  assign group_held    = down_requested && (beat == '0 || (in_ready && group_end));
  assign pin_taken     = in_ready || (pin_valid && !pin_move);
  assign in_ready_next = !loss && power_run && groups_open && !group_held
                         && !(pin_taken && count_next == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= in_ready_next;
    end
  end

  // ==========================================================================
  // Skid buffer, head and tail
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (loss) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_data <= '0;
      head_tag  <= '0;
    end else if (pop && count == 2'd2) begin
      head_data <= tail_data;
      head_tag  <= tail_tag;
    end else if (pin_move && after_pop == 2'd0) begin
      head_data <= pin_data;
      head_tag  <= pin_tag;
    end
  end

  // The tail fills only while the head waits for its engine
  logic tail_clk;

  // The gate also opens while the reset is held, so that a gated register
  // sees clock edges during reset as the ungated ones do. Silicon resets it
  // asynchronously anyway; an edge-driven simulation from a random start
  // resets it only on those edges.
  azp_clock_gate u_gate_tail (
    .clk        (clk),
    .enable     ((pin_move && after_pop == 2'd1) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (tail_clk)
  );

  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_data <= '0;
      tail_tag  <= '0;
    end else begin
      tail_data <= pin_data;
      tail_tag  <= pin_tag;
    end
  end

  // ==========================================================================
  // Parameter broadcast
  // ==========================================================================

  // A first beat leaves only with its group's word in the broadcast register
  assign head_allowed = count != '0 && (!head_tag[2] || word_loaded);
  assign head_ready   = beat_ready[head_tag[1:0]];
  assign word_take    = word_valid && !word_loaded && !start && !loss;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_loaded <= 1'b0;
    end else if (start || loss) begin
      word_loaded <= 1'b0;
    end else if (word_take) begin
      word_loaded <= 1'b1;
    end else if (pop && head_tag == 3'b111) begin
      word_loaded <= 1'b0;
    end
  end

  logic param_clk;

  azp_clock_gate u_gate_param_word (
    .clk        (clk),
    .enable     ((word_take) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (param_clk)
  );

  always_ff @(posedge param_clk or negedge rst_n) begin
    if (!rst_n) begin
      param_word <= '0;
    end else begin
      param_word <= word;
    end
  end

  // ==========================================================================
  // Engine links
  // ==========================================================================

  assign beat_data  = head_data;
  assign beat_first = head_tag[2];

  for (genvar k = 0; k < 4; k++) begin : g_engine
    assign beat_valid[k] = head_allowed && head_tag[1:0] == k;
  end

  assign empty = !pin_valid && count == '0;

endmodule
