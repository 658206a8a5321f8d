// ============================================================================
// azp_power_seq.sv : engine supply, isolation and reset sequencer
// ============================================================================

module azp_power_seq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_mode,

  input  logic       az_power_good,
  output logic       az_switch_en,

  input  logic       power_up,
  input  logic       power_down,
  input  logic       clear,
  input  logic       bist_done,
  input  logic       input_stopped,
  input  logic       drained,

  output logic [3:0] state,
  output logic       run,
  output logic       off,
  output logic       down_requested,
  output logic       loss,
  output logic       power_loss,
  output logic       reset_hold,

  output logic       isolation_n,
  output logic       engine_clock_en,
  output logic       engine_rst_n
);

  // ==========================================================================
  // States, coded as POWER_STATE
  // ==========================================================================

  localparam logic [3:0] OFF      = 4'd0;
  localparam logic [3:0] WAIT_LOW = 4'd1;
  localparam logic [3:0] RAMP     = 4'd2;
  localparam logic [3:0] RESET    = 4'd3;
  localparam logic [3:0] RELEASE  = 4'd4;
  localparam logic [3:0] RUN      = 4'd5;
  localparam logic [3:0] DRAIN    = 4'd6;
  localparam logic [3:0] ISOLATE  = 4'd7;
  localparam logic [3:0] SHUTDOWN = 4'd8;

  localparam logic [5:0] STABLE_CYCLES  = 6'd63;
  localparam logic [5:0] RESET_CYCLES   = 6'd15;
  localparam logic [5:0] RELEASE_CYCLES = 6'd3;

  logic [3:0] state_next;
  logic [5:0] count;
  logic [5:0] count_next;
  logic       power_good_sync;
  logic       loss_flag;
  logic       loss_flag_sync;
  logic       loss_set_n;
  logic       expect_power;
  logic       enter_reset;
  logic       early_loss;
  logic       switch_on;
  logic       isolate;
  logic       engine_run;
  logic       reset_hold_next;

  // ==========================================================================
  // Power good
  // ==========================================================================

  azp_sync u_sync_power_good (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (az_power_good),
    .q    (power_good_sync)
  );

  // The loss flag sets asynchronously so that the clamps close before the
  // synchronizer has seen the drop. It also sets during rst_n, which is
  // harmless because the isolation register clamps in OFF.
  assign loss_set_n = rst_n & ~(~az_power_good & expect_power & ~scan_mode);

  always_ff @(posedge clk or negedge loss_set_n) begin
    if (!loss_set_n) begin
      loss_flag <= 1'b1;
    end else if (enter_reset) begin
      loss_flag <= 1'b0;
    end
  end

  azp_sync #(
    .RESET_VALUE(1'b1)
  ) u_sync_loss (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (loss_flag),
    .q    (loss_flag_sync)
  );

  // ==========================================================================
  // State machine
  // ==========================================================================

  assign run        = state == RUN;
  assign off        = state == OFF;
  assign loss       = (state == RUN || state == DRAIN) && loss_flag_sync;
  assign early_loss = (state == RESET || state == RELEASE) && !power_good_sync;

  always_comb begin
    state_next = state;
    count_next = count;
    case (state)
      OFF: begin
        if (power_up) begin
          state_next = WAIT_LOW;
        end
      end
      WAIT_LOW: begin
        count_next = '0;
        if (!power_good_sync) begin
          state_next = RAMP;
        end
      end
      RAMP: begin
        if (!power_good_sync) begin
          count_next = '0;
        end else if (count == STABLE_CYCLES) begin
          count_next = '0;
          state_next = RESET;
        end else begin
          count_next = count + 6'd1;
        end
      end
      RESET: begin
        if (early_loss) begin
          state_next = OFF;
        end else if (count == RESET_CYCLES) begin
          count_next = '0;
          state_next = RELEASE;
        end else begin
          count_next = count + 6'd1;
        end
      end
      RELEASE: begin
        if (early_loss) begin
          state_next = OFF;
        end else if (count == RELEASE_CYCLES) begin
          count_next = '0;
          state_next = RUN;
        end else begin
          count_next = count + 6'd1;
        end
      end
      RUN: begin
        if (loss) begin
          state_next = OFF;
        end else if (down_requested && input_stopped) begin
          state_next = DRAIN;
        end
        // Engine reset after BIST
        if (reset_hold) begin
          count_next = count + 6'd1;
        end else if (bist_done) begin
          count_next = '0;
        end
      end
      DRAIN: begin
        if (loss) begin
          state_next = OFF;
        end else if (drained) begin
          state_next = ISOLATE;
        end
      end
      ISOLATE: begin
        state_next = SHUTDOWN;
      end
      SHUTDOWN: begin
        state_next = OFF;
      end
      default: begin
        state_next = OFF;
      end
    endcase
  end

  assign enter_reset = state == RAMP && state_next == RESET;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= OFF;
      count <= '0;
    end else begin
      state <= state_next;
      count <= count_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      down_requested <= 1'b0;
    end else if (state_next != RUN) begin
      down_requested <= 1'b0;
    end else if (power_down) begin
      down_requested <= 1'b1;
    end
  end

  assign reset_hold_next = state_next == RUN && (bist_done || (reset_hold && count != RESET_CYCLES));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_hold <= 1'b0;
    end else begin
      reset_hold <= reset_hold_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_loss <= 1'b0;
    end else if (loss || early_loss) begin
      power_loss <= 1'b1;
    end else if (clear) begin
      power_loss <= 1'b0;
    end
  end

  // ==========================================================================
  // Outputs from registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_on       <= 1'b0;
      isolate         <= 1'b1;
      engine_clock_en <= 1'b0;
      engine_run      <= 1'b0;
      expect_power    <= 1'b0;
    end else begin
      switch_on       <= state_next != OFF && state_next != WAIT_LOW;
      isolate         <= state_next != RUN && state_next != DRAIN;
      engine_clock_en <= state_next == RESET || state_next == RELEASE || state_next == RUN || state_next == DRAIN || state_next == ISOLATE;
      engine_run      <= (state_next == RELEASE || state_next == RUN || state_next == DRAIN || state_next == ISOLATE) && !reset_hold_next;
      expect_power    <= state_next == RUN || state_next == DRAIN;
    end
  end

  // Scan keeps the engines supplied, unclamped and out of reset
  assign az_switch_en = switch_on | scan_mode;
  assign isolation_n  = ~((isolate | loss_flag) & ~scan_mode);
  assign engine_rst_n = engine_run | scan_mode;

endmodule
