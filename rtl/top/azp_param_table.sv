// ============================================================================
// azp_param_table.sv : chirp parameter tables, load and read-ahead
// ============================================================================

module azp_param_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [7:0]  first_group,
  input  logic        swap,
  input  logic        load_start,
  input  logic        table_write,
  input  logic [63:0] table_word,
  input  logic        ring_in_reset,
  input  logic        loss,

  output logic [1:0]  table_valid,
  output logic        in_use,
  output logic        swap_pending,
  output logic        loading,
  output logic [8:0]  words_loaded,

  output logic        word_valid,
  output logic [63:0] word,
  input  logic        word_take,

  input  logic        bist_enable,
  input  logic        bist_men,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_checkerboard,
  input  logic        bist_invert,
  input  logic        bist_compare,
  input  logic        bist_clear,
  input  logic        bist_start,
  output logic [1:0]  bist_fail
);

  logic        in_use_next;
  logic [7:0]  read_group;
  logic        read_issue;
  logic        read_active;
  logic        read_return;
  logic [1:0]  table_read;
  logic [1:0]  table_load;
  logic [1:0]  sram_enable;
  logic [1:0]  sram_write;
  logic [7:0]  sram_addr [2];
  logic [63:0] sram_rdata [2];
  logic [63:0] capture [2];

  logic        bist_even;
  logic        bist_odd;
  logic [63:0] bist_wdata;
  logic        bist_read_return;
  logic [1:0]  expect_pattern;
  logic [1:0]  compare_pattern;
  logic        compare_now;

  // ==========================================================================
  // Table state
  // ==========================================================================

  assign in_use_next = (start && swap_pending) ? ~in_use : in_use;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_use       <= 1'b0;
      swap_pending <= 1'b0;
    end else if (start) begin
      in_use       <= in_use_next;
      swap_pending <= 1'b0;
    end else if (bist_start) begin
      swap_pending <= 1'b0;
    end else if (swap) begin
      swap_pending <= 1'b1;
    end
  end

  // A load fills the table not in use, which no pass reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b0;
    end else if (load_start) begin
      loading <= 1'b1;
    end else if (ring_in_reset) begin
      loading <= 1'b0;
    end else if (table_write) begin
      loading <= words_loaded != 9'd255;
    end
  end

  logic count_clk;

  // The gate also opens while the reset is held, so that a gated register
  // sees clock edges during reset as the ungated ones do. Silicon resets it
  // asynchronously anyway; an edge-driven simulation from a random start
  // resets it only on those edges.
  azp_clock_gate u_gate_word_count (
    .clk        (clk),
    .enable     ((load_start || (table_write && !ring_in_reset)) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      words_loaded <= '0;
    end else if (load_start) begin
      words_loaded <= '0;
    end else begin
      words_loaded <= words_loaded + 9'd1;
    end
  end

  for (genvar t = 0; t < 2; t++) begin : g_valid
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        table_valid[t] <= 1'b0;
      end else if (bist_start) begin
        table_valid[t] <= 1'b0;
      end else if (load_start && in_use != t) begin
        table_valid[t] <= 1'b0;
      end else if (table_write && !ring_in_reset && in_use != t && words_loaded == 9'd255) begin
        table_valid[t] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Read-ahead
  // ==========================================================================

  assign read_issue = start | word_take;

  logic group_clk;

  azp_clock_gate u_gate_read_group (
    .clk        (clk),
    .enable     ((read_issue) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (group_clk)
  );

  always_ff @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_group <= '0;
    end else if (start) begin
      read_group <= first_group;
    end else begin
      read_group <= read_group + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_return <= 1'b0;
      word_valid  <= 1'b0;
    end else if (loss) begin
      read_active <= 1'b0;
      read_return <= 1'b0;
      word_valid  <= 1'b0;
    end else begin
      read_active <= read_issue;
      read_return <= read_active;
      if (read_return) begin
        word_valid <= 1'b1;
      end else if (read_issue) begin
        word_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // SRAM ports from registers
  // ==========================================================================

  for (genvar t = 0; t < 2; t++) begin : g_table
    assign table_read[t] = read_issue && in_use_next == t;
    assign table_load[t] = table_write && !ring_in_reset && in_use != t;

    logic       address_clk;
    logic [7:0] address;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sram_enable[t] <= 1'b0;
        sram_write[t]  <= 1'b0;
      end else begin
        sram_enable[t] <= table_read[t] | table_load[t];
        sram_write[t]  <= table_load[t];
      end
    end

    azp_clock_gate u_gate_address (
      .clk        (clk),
      .enable     ((table_read[t] | table_load[t]) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk  (address_clk)
    );

    always_ff @(posedge address_clk or negedge rst_n) begin
      if (!rst_n) begin
        address <= '0;
      end else if (table_load[t]) begin
        address <= words_loaded[7:0];
      end else begin
        address <= start ? first_group : read_group + 8'd1;
      end
    end

    assign sram_addr[t] = address;

    azp_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (sram_enable[t]),
      .write      (sram_write[t]),
      .addr       (sram_addr[t]),
      .wdata      (table_word),
      .rdata      (sram_rdata[t]),
      .bist_enable(bist_enable),
      .bist_men   (bist_men),
      .bist_write (bist_write),
      .bist_addr  (bist_addr),
      .bist_wdata (bist_wdata)
    );

    logic        capture_clk;
    logic [63:0] captured;

    azp_clock_gate u_gate_capture (
      .clk        (clk),
      .enable     (((read_return && in_use == t) || bist_read_return) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk  (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        captured <= '0;
      end else begin
        captured <= sram_rdata[t];
      end
    end

    assign capture[t] = captured;
  end

  assign word = in_use ? capture[1] : capture[0];

  // ==========================================================================
  // BIST collar
  // ==========================================================================

  // Pattern bits for even and odd data bits
  assign bist_even = (bist_checkerboard & ~bist_addr[0]) ^ bist_invert;
  assign bist_odd  = (bist_checkerboard & bist_addr[0]) ^ bist_invert;

  for (genvar b = 0; b < 32; b++) begin : g_pattern
    assign bist_wdata[2*b]   = bist_even;
    assign bist_wdata[2*b+1] = bist_odd;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_read_return <= 1'b0;
      expect_pattern   <= '0;
      compare_pattern  <= '0;
      compare_now      <= 1'b0;
    end else begin
      bist_read_return <= bist_enable && bist_men && !bist_write;
      expect_pattern   <= {bist_odd, bist_even};
      compare_pattern  <= expect_pattern;
      compare_now      <= bist_compare;
    end
  end

  for (genvar t = 0; t < 2; t++) begin : g_compare
    logic [63:0] expected;

    for (genvar b = 0; b < 32; b++) begin : g_bit
      assign expected[2*b]   = compare_pattern[0];
      assign expected[2*b+1] = compare_pattern[1];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bist_fail[t] <= 1'b0;
      end else if (bist_clear) begin
        bist_fail[t] <= 1'b0;
      end else if (compare_now && capture[t] != expected) begin
        bist_fail[t] <= 1'b1;
      end
    end
  end

endmodule
