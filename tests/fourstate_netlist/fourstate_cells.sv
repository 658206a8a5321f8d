// ============================================================================
// fourstate_cells.sv : sequential cell wrappers for netlist simulation
// ============================================================================

`timescale 1ns / 1ps

// prepare_netlists.py replaces every sequential cell and SRAM of the engine
// netlist by its switched_ wrapper, whose VDD_AZ pin tells whether that rail
// is up, and every flop and SRAM of the top netlist by its always_on_
// wrapper. Each wrapper holds the kit model. The variants are separate
// modules because Icarus elaborates generate blocks in time that grows with
// the square of their number.

// ============================================================================
// Flop state
// ============================================================================

// The clock trees are zero-delay buffer chains, so a flop at a deep leaf
// would see the new Q of a flop at a shallow leaf in the same edge. Q is
// delayed by 0.1 ns to avoid that race.

// A switched flop reads unknown from the moment VDD_AZ drops until it is
// reset or clocked with the rail up. The kit model keeps running underneath,
// so a capture after power-up loads whatever its D sees.
module switched_flop_state (
  input  wire VDD_AZ,
  input  wire CLK,
  input  wire RESET_B,
  input  wire state,
  output wire Q
);

  logic lost = 1'b1;

  always @(VDD_AZ or RESET_B) begin
    if (!VDD_AZ) begin
      lost = 1'b1;
    end else if (RESET_B === 1'b0) begin
      lost = 1'b0;
    end
  end

  // Waits for a clock edge only while the state is lost, so that a running
  // engine does not wake this process on every edge.
  always begin
    wait (lost);
    @(posedge CLK);
    if (VDD_AZ) begin
      lost = 1'b0;
    end
  end

  assign #0.1 Q = lost ? 1'bx : state;

endmodule

// An always-on flop keeps the bench's count of unknown always-on flops and
// reports itself when it turns unknown once the bench checks.
module always_on_flop_state
  import fourstate_netlist_pkg::*;
(
  input  wire state,
  output wire Q
);

  logic unknown = 1'b1;

  initial begin
    always_on_flops += 1;
    unknown_flops += 1;
  end

  always @(Q) begin
    if ($isunknown(Q) !== unknown) begin
      unknown = $isunknown(Q);
      if (!unknown) begin
        unknown_flops -= 1;
      end else begin
        unknown_flops += 1;
        if (checking) begin
          unknown_events += 1;
          if (unknown_events <= 8) begin
            $display("FOURSTATE unknown flop %m at %0.1f ns", $realtime);
          end
        end
      end
    end
  end

  always @(list_unknown) begin
    if (unknown && flops_listed < 8) begin
      flops_listed += 1;
      $display("FOURSTATE unknown flop %m");
    end
  end

  assign #0.1 Q = state;

endmodule

// ============================================================================
// Scan flops
// ============================================================================

// Both wrappers of one kit scan flop, named after the cell
`define SCAN_FLOP_PINS output wire Q, input wire CLK, input wire D, input wire RESET_B, input wire SCD, input wire SCE
`define SCAN_FLOP_WRAPPERS(cell) \
  module switched_``cell (input wire VDD_AZ, `SCAN_FLOP_PINS); \
    wire state; \
    cell u_cell (.*, .Q(state)); \
    switched_flop_state u_state (.*); \
  endmodule \
  module always_on_``cell (`SCAN_FLOP_PINS); \
    wire state; \
    cell u_cell (.*, .Q(state)); \
    always_on_flop_state u_state (.*); \
  endmodule

`SCAN_FLOP_WRAPPERS(sg13g2_sdfrbpq_1)
`SCAN_FLOP_WRAPPERS(sg13g2_sdfrbpq_2)

// ============================================================================
// Clock gate
// ============================================================================

// GCLK is a clock and carries no delay. The gate reads unknown while VDD_AZ
// is down and recovers once its latch is open (CLK low) with the rail up.
// The top's clock gates are used unwrapped.
module switched_sg13g2_slgcp_1 (
  input  wire VDD_AZ,
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  wire  gated;
  logic lost = 1'b1;

  sg13g2_slgcp_1 u_cell (.GCLK(gated), .GATE(GATE), .CLK(CLK), .SCE(SCE));

  always @(VDD_AZ or CLK) begin
    if (!VDD_AZ) begin
      lost = 1'b1;
    end else if (CLK === 1'b0) begin
      lost = 1'b0;
    end
  end

  assign GCLK = lost ? 1'bx : gated;

endmodule

// ============================================================================
// SRAMs
// ============================================================================

// Pins of the kit's 256-word SRAMs, by data width
`define SRAM_PINS(bits) \
  input  wire              A_CLK, \
  input  wire              A_MEN, \
  input  wire              A_WEN, \
  input  wire              A_REN, \
  input  wire [7:0]        A_ADDR, \
  input  wire [bits - 1:0] A_DIN, \
  input  wire              A_DLY, \
  output wire [bits - 1:0] A_DOUT, \
  input  wire [bits - 1:0] A_BM, \
  input  wire              A_BIST_CLK, \
  input  wire              A_BIST_EN, \
  input  wire              A_BIST_MEN, \
  input  wire              A_BIST_WEN, \
  input  wire              A_BIST_REN, \
  input  wire [7:0]        A_BIST_ADDR, \
  input  wire [bits - 1:0] A_BIST_DIN, \
  input  wire [bits - 1:0] A_BIST_BM

// A store SRAM loses its array and its output register when VDD_AZ drops.
module switched_RM_IHPSG13_1P_256x32_c2_bm_bist (input wire VDD_AZ, `SRAM_PINS(32));

  wire [31:0] data_out;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (.*, .A_DOUT(data_out));

  always @(negedge VDD_AZ) begin
    for (int word = 0; word < 256; word++) begin
      u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = 'x;
    end
    u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r = 'x;
  end

  assign A_DOUT = VDD_AZ ? data_out : 'x;

endmodule

// A parameter table SRAM reports every clocked access whose controls are
// unknown. The kit model skips such an access instead of corrupting the
// array, which would hide an unknown on its way into a table.
module always_on_RM_IHPSG13_1P_256x64_c2_bm_bist
  import fourstate_netlist_pkg::*;
(`SRAM_PINS(64));

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (.*);

  // Icarus 13 reports $isunknown of an inline concatenation as true, so the
  // controls are gathered in wires first.
  wire       clock   = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire [1:0] select  = {A_BIST_EN, A_BIST_EN ? A_BIST_MEN : A_MEN};
  wire [9:0] access  = A_BIST_EN ? {A_BIST_WEN, A_BIST_REN, A_BIST_ADDR} : {A_WEN, A_REN, A_ADDR};

  always @(posedge clock) begin
    if (checking && ($isunknown(select) || (select[0] && $isunknown(access)))) begin
      unknown_accesses += 1;
      if (unknown_accesses <= 8) begin
        $display("FOURSTATE unknown SRAM controls %m at %0.1f ns", $realtime);
      end
    end
  end

endmodule
