// ============================================================================
// azp_merge.sv : lane buffers and 64-bit output stream
// ============================================================================

module azp_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [15:0] cell_data [4],
  input  logic [3:0]  cell_valid,
  output logic [3:0]  cell_ready,

  output logic [63:0] out_data,
  output logic        out_valid,
  output logic        out_first,
  input  logic        out_ready,

  input  logic        loss,
  output logic        group_done,
  output logic        empty
);

  logic [15:0] lane [4][16];
  logic [4:0]  write_ptr [4];
  logic [4:0]  read_ptr;
  logic [4:0]  fill [4];
  logic [3:0]  push;
  logic [3:0]  lane_holds;
  logic        pop;
  logic [6:0]  beat;
  logic        out_last;

  // ==========================================================================
  // Lane buffers
  // ==========================================================================

  for (genvar k = 0; k < 4; k++) begin : g_lane
    assign fill[k]       = write_ptr[k] - read_ptr;
    assign lane_holds[k] = fill[k] != '0;
    assign push[k]       = cell_valid[k] & cell_ready[k];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_ptr[k] <= '0;
      end else if (loss) begin
        write_ptr[k] <= '0;
      end else if (push[k]) begin
        write_ptr[k] <= write_ptr[k] + 5'd1;
      end
    end

    // Ready ignores the pop of this cycle to keep out_ready off the path
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cell_ready[k] <= 1'b0;
      end else if (loss) begin
        cell_ready[k] <= 1'b1;
      end else begin
        cell_ready[k] <= fill[k] + {4'd0, push[k]} < 5'd16;
      end
    end

    for (genvar e = 0; e < 16; e++) begin : g_entry
      logic        entry_clk;
      logic [15:0] entry;

      // The gate also opens while the reset is held, so that a gated register
      // sees clock edges during reset as the ungated ones do. Silicon resets it
      // asynchronously anyway; an edge-driven simulation from a random start
      // resets it only on those edges.
      azp_clock_gate u_gate_lane_entry (
        .clk        (clk),
        .enable     ((push[k] && write_ptr[k][3:0] == e) | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry <= '0;
        end else begin
          entry <= cell_data[k];
        end
      end

      assign lane[k][e] = entry;
    end
  end

  // ==========================================================================
  // Output register and skid entry
  // ==========================================================================

  // A pop goes ahead only with the skid entry empty, so the pop and the lane
  // pointers are decided from registers and out_ready steers just the load
  // of the output register and of the skid entry.
  logic [65:0] popped;
  logic [65:0] skid;
  logic        skid_valid;
  logic        out_load;
  logic        out_data_load;
  logic        skid_load;

  assign pop           = (&lane_holds) & ~skid_valid & ~loss;
  assign popped        = {beat == 7'd127, beat == 7'd0,
                          lane[3][read_ptr[3:0]], lane[2][read_ptr[3:0]], lane[1][read_ptr[3:0]], lane[0][read_ptr[3:0]]};
  assign out_load      = ~out_valid | out_ready;
  assign out_data_load = out_load & (skid_valid | pop);
  assign skid_load     = pop & ~out_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= '0;
    end else if (loss) begin
      read_ptr <= '0;
    end else if (pop) begin
      read_ptr <= read_ptr + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= '0;
    end else if (loss) begin
      beat <= '0;
    end else if (pop) begin
      beat <= beat + 7'd1;
    end
  end

  // Beats held at a loss stay offered until taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_load) begin
      out_valid  <= skid_valid | pop;
      skid_valid <= 1'b0;
    end else if (pop) begin
      skid_valid <= 1'b1;
    end
  end

  // The output and skid registers stay ungated: their load follows out_ready,
  // which arrives 3.6 ns into the period, too late for a clock gate's enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data  <= '0;
      out_first <= 1'b0;
      out_last  <= 1'b0;
    end else if (out_data_load) begin
      {out_last, out_first, out_data} <= skid_valid ? skid : popped;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid <= '0;
    end else if (skid_load) begin
      skid <= popped;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_done <= 1'b0;
    end else begin
      group_done <= out_valid && out_ready && out_last;
    end
  end

  assign empty = !out_valid && !skid_valid && lane_holds == '0;

endmodule
