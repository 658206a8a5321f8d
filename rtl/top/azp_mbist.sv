// ============================================================================
// azp_mbist.sv : March C- controller for all ten SRAMs
// ============================================================================

module azp_mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       start,
  input  logic       engines_on,
  input  logic [7:0] engine_fail,
  input  logic [1:0] table_fail,

  output logic       bist_enable,
  output logic       bist_men,
  output logic       bist_write,
  output logic [7:0] bist_addr,
  output logic       bist_checkerboard,
  output logic       bist_invert,
  output logic       bist_compare,
  output logic       bist_clear,

  output logic       busy,
  output logic       done,
  output logic       finished,
  output logic [9:0] result_pass,
  output logic       tested_engines,
  output logic       tested_tables
);

  localparam logic [2:0] IDLE  = 3'd0;
  localparam logic [2:0] CLEAR = 3'd1;
  localparam logic [2:0] ENTER = 3'd2;
  localparam logic [2:0] MARCH = 3'd3;
  localparam logic [2:0] LEAVE = 3'd4;
  localparam logic [2:0] EXIT  = 3'd5;
  localparam logic [2:0] FLUSH = 3'd6;

  // Cycles after the last read until every collar has compared
  localparam logic [2:0] FLUSH_CYCLES = 3'd7;

  logic [2:0] state;
  logic [2:0] element;
  logic       second;
  logic [2:0] flush_count;

  logic       has_second;
  logic       going_down;
  logic       element_end;
  logic       march_end;
  logic [2:0] element_next;
  logic       second_next;
  logic [7:0] addr_next;
  logic       checkerboard_next;
  logic       next_down;

  // ==========================================================================
  // March sequence
  // ==========================================================================

  // Elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign has_second  = element >= 3'd1 && element <= 3'd4;
  assign going_down  = element == 3'd3 || element == 3'd4;
  assign element_end = going_down ? bist_addr == 8'd0 : bist_addr == 8'd255;
  assign march_end   = element == 3'd5 && element_end && bist_checkerboard;

  always_comb begin
    element_next      = element;
    second_next       = 1'b0;
    addr_next         = bist_addr;
    checkerboard_next = bist_checkerboard;
    if (has_second && !second) begin
      second_next = 1'b1;
    end else if (!element_end) begin
      addr_next = going_down ? bist_addr - 8'd1 : bist_addr + 8'd1;
    end else if (element == 3'd5) begin
      element_next      = 3'd0;
      addr_next         = 8'd0;
      checkerboard_next = 1'b1;
    end else begin
      element_next = element + 3'd1;
      addr_next    = next_down ? 8'd255 : 8'd0;
    end
  end

  assign next_down = element == 3'd2 || element == 3'd3;

  // ==========================================================================
  // Controller
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state             <= IDLE;
      element           <= '0;
      second            <= 1'b0;
      flush_count       <= '0;
      bist_enable       <= 1'b0;
      bist_men          <= 1'b0;
      bist_write        <= 1'b0;
      bist_addr         <= '0;
      bist_checkerboard <= 1'b0;
      bist_invert       <= 1'b0;
      bist_compare      <= 1'b0;
      bist_clear        <= 1'b0;
    end else begin
      bist_clear   <= 1'b0;
      bist_compare <= bist_men && !bist_write;
      case (state)
        IDLE: begin
          if (start) begin
            state             <= CLEAR;
            element           <= '0;
            second            <= 1'b0;
            bist_addr         <= '0;
            bist_checkerboard <= 1'b0;
            bist_clear        <= 1'b1;
          end
        end
        // Memory enables stay low one cycle on each side of A_BIST_EN changes
        CLEAR: begin
          state       <= ENTER;
          bist_enable <= 1'b1;
        end
        ENTER: begin
          state       <= MARCH;
          bist_men    <= 1'b1;
          bist_write  <= 1'b1;
          bist_invert <= 1'b0;
        end
        MARCH: begin
          if (march_end) begin
            state    <= LEAVE;
            bist_men <= 1'b0;
          end else begin
            element           <= element_next;
            second            <= second_next;
            bist_addr         <= addr_next;
            bist_checkerboard <= checkerboard_next;
            bist_write        <= element_next == 3'd0 || second_next;
            bist_invert       <= second_next ? (element_next == 3'd1 || element_next == 3'd3)
                                             : (element_next == 3'd2 || element_next == 3'd4);
          end
        end
        LEAVE: begin
          state       <= EXIT;
          bist_enable <= 1'b0;
        end
        EXIT: begin
          state       <= FLUSH;
          flush_count <= '0;
        end
        FLUSH: begin
          flush_count <= flush_count + 3'd1;
          if (flush_count == FLUSH_CYCLES) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = state != IDLE;

  // ==========================================================================
  // Results
  // ==========================================================================

  logic march_begin;
  logic march_finish;
  logic result_clk;

  assign march_begin  = state == IDLE && start;
  assign march_finish = state == FLUSH && flush_count == FLUSH_CYCLES;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finished       <= 1'b0;
      tested_engines <= 1'b0;
      tested_tables  <= 1'b0;
    end else begin
      finished <= march_finish;
      if (march_begin) begin
        tested_engines <= engines_on;
        tested_tables  <= 1'b1;
      end else if (busy && !march_finish) begin
        tested_engines <= tested_engines & engines_on;
      end
    end
  end

  // The gate also opens while the reset is held, so that a gated register
  // sees clock edges during reset as the ungated ones do. Silicon resets it
  // asynchronously anyway; an edge-driven simulation from a random start
  // resets it only on those edges.
  azp_clock_gate u_gate_result (
    .clk        (clk),
    .enable     ((march_begin || march_finish) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      done        <= 1'b0;
      result_pass <= '0;
    end else begin
      done        <= march_finish;
      result_pass <= march_finish ? {~table_fail, ~engine_fail & {8{tested_engines & engines_on}}} : '0;
    end
  end

endmodule
