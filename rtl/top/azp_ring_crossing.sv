// ============================================================================
// azp_ring_crossing.sv : ring to core request and status handshakes
// ============================================================================

module azp_ring_crossing #(
  parameter int STATUS_WIDTH = 43
) (
  input  logic                    scan_en,

  // ring side
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,
  input  logic                    ring_full_rst_n,
  input  logic                    send,
  output logic                    pending,
  input  logic [7:0]              ring_command,
  input  logic [7:0]              ring_first_group,
  input  logic [7:0]              ring_count_m1,
  input  logic [3:0]              ring_detect_shift,
  input  logic [63:0]             ring_table_word,
  output logic [STATUS_WIDTH-1:0] ring_status,
  output logic [8:0]              ring_next_group,

  // core side
  input  logic                    clk,
  input  logic                    rst_n,
  output logic                    command_valid,
  output logic                    command_discarded,
  output logic [7:0]              command,
  output logic [7:0]              first_group,
  output logic [7:0]              count_m1,
  output logic [3:0]              detect_shift,
  output logic [63:0]             table_word,
  input  logic [STATUS_WIDTH-1:0] core_status,
  input  logic [8:0]              core_next_group,
  output logic                    ring_in_reset
);

  logic                    request;
  logic                    request_core;
  logic                    acknowledge;
  logic                    acknowledge_ring;
  logic [1:0]              settle;
  logic                    armed;
  logic                    take;
  logic                    discard;

  logic                    status_request;
  logic                    status_request_ring;
  logic                    status_acknowledge;
  logic                    status_acknowledge_core;
  logic [STATUS_WIDTH-1:0] status_snapshot;
  logic [8:0]              next_group_snapshot;

  logic                    ring_alive;
  logic                    ring_alive_core;

  // ==========================================================================
  // Command request, ring side
  // ==========================================================================

  // A request already raised is kept through ring_rst_n, with the registers
  // that it carries, so the core takes either the written values or nothing
  always_ff @(posedge ring_clk or negedge ring_full_rst_n) begin
    if (!ring_full_rst_n) begin
      request <= 1'b0;
    end else if (send) begin
      request <= 1'b1;
    end else if (acknowledge_ring) begin
      request <= 1'b0;
    end
  end

  azp_sync u_sync_acknowledge (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (acknowledge),
    .q    (acknowledge_ring)
  );

  assign pending = request | acknowledge_ring;

  // ==========================================================================
  // Command request, core side
  // ==========================================================================

  azp_sync u_sync_request (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request),
    .q    (request_core)
  );

  // A request already high when the synchronizer has settled after rst_n is
  // acknowledged without being taken, so a command sent during reset is lost.
  // The discard is reported as a refusal.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle      <= '0;
      armed       <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      if (settle[1]) begin
        armed       <= armed | ~request_core;
        acknowledge <= request_core;
      end
    end
  end

  assign take    = settle[1] & armed & request_core & ~acknowledge;
  assign discard = settle[1] & ~armed & request_core & ~acknowledge;

  // Ring registers are stable while the request is pending
  logic command_clk;

  // The gate also opens while the reset is held, so that a gated register
  // sees clock edges during reset as the ungated ones do. Silicon resets it
  // asynchronously anyway; an edge-driven simulation from a random start
  // resets it only on those edges.
  azp_clock_gate u_gate_command (
    .clk        (clk),
    .enable     ((take) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      command      <= '0;
      first_group  <= '0;
      count_m1     <= '0;
      detect_shift <= '0;
      table_word   <= '0;
    end else begin
      command      <= ring_command;
      first_group  <= ring_first_group;
      count_m1     <= ring_count_m1;
      detect_shift <= ring_detect_shift;
      table_word   <= ring_table_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid     <= 1'b0;
      command_discarded <= 1'b0;
    end else begin
      command_valid     <= take;
      command_discarded <= discard;
    end
  end

  // ==========================================================================
  // Status snapshot, core side
  // ==========================================================================

  azp_sync u_sync_status_acknowledge (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (status_acknowledge),
    .q    (status_acknowledge_core)
  );

  logic snapshot_load;
  logic snapshot_clk;

  assign snapshot_load = !status_request && !status_acknowledge_core;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_request <= 1'b0;
    end else if (snapshot_load) begin
      status_request <= 1'b1;
    end else if (status_request && status_acknowledge_core) begin
      status_request <= 1'b0;
    end
  end

  azp_clock_gate u_gate_snapshot (
    .clk        (clk),
    .enable     ((snapshot_load) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_snapshot     <= '0;
      next_group_snapshot <= '0;
    end else begin
      status_snapshot     <= core_status;
      next_group_snapshot <= core_next_group;
    end
  end

  // ==========================================================================
  // Status snapshot, ring side
  // ==========================================================================

  azp_sync u_sync_status_request (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (status_request),
    .q    (status_request_ring)
  );

  logic       status_capture;
  logic       status_clk;
  logic [8:0] progress_previous;
  logic       progress_agrees;
  logic       next_group_clk;

  assign status_capture = status_request_ring && !status_acknowledge;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= status_request_ring;
    end
  end

  azp_clock_gate u_gate_status (
    .clk        (ring_clk),
    .enable     ((status_capture) | ~ring_rst_n),
    .test_enable(scan_en),
    .gated_clk  (status_clk)
  );

  always_ff @(posedge status_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_status       <= '0;
      progress_previous <= '0;
    end else begin
      ring_status       <= status_snapshot;
      progress_previous <= next_group_snapshot;
    end
  end

  // A core reset at the capture edge can clear some snapshot bits as they
  // are sampled, so the copy takes a value only when two successive
  // snapshots agree
  assign progress_agrees = progress_previous == next_group_snapshot;

  azp_clock_gate u_gate_next_group (
    .clk        (ring_clk),
    .enable     ((status_capture && progress_agrees) | ~ring_rst_n),
    .test_enable(scan_en),
    .gated_clk  (next_group_clk)
  );

  always_ff @(posedge next_group_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_next_group <= '0;
    end else begin
      ring_next_group <= next_group_snapshot;
    end
  end

  // ==========================================================================
  // Ring reset seen in the core
  // ==========================================================================

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_alive <= 1'b0;
    end else begin
      ring_alive <= 1'b1;
    end
  end

  azp_sync u_sync_ring_alive (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (ring_alive),
    .q    (ring_alive_core)
  );

  assign ring_in_reset = ~ring_alive_core;

endmodule
