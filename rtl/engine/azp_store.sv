// ============================================================================
// azp_store.sv : ping-pong corner-turn store of two banks
// ============================================================================

module azp_store #(
  parameter int FFT_LENGTH = 16,
  parameter int TAG_WIDTH  = 2 + $clog2(256 / FFT_LENGTH)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // FFT 1 results
  input  logic [$clog2(FFT_LENGTH)-1:0] write_position,
  input  logic signed [15:0]            write_real,
  input  logic signed [15:0]            write_imag,
  input  logic [TAG_WIDTH-1:0]          write_tag,
  input  logic [23:0]                   param_fields,

  // bank handover
  input  logic                          claim,
  input  logic                          claim_bank,
  output logic [1:0]                    bank_claimable,
  output logic [1:0]                    bank_full,

  // stage 2 reads
  input  logic                          read_enable,
  input  logic                          read_bank,
  input  logic [7:0]                    read_address,
  input  logic                          read_release,
  input  logic                          release_soon,
  output logic [9:0]                    walk_rate,
  output logic [13:0]                   correction_rate,
  output logic [1:0][31:0]              read_data,

  // BIST port
  input  logic                          bist_enable,
  input  logic                          bist_men,
  input  logic                          bist_write,
  input  logic [7:0]                    bist_addr,
  input  logic [31:0]                   bist_wdata,
  output logic                          busy
);

  localparam int N             = FFT_LENGTH;
  localparam int S             = 256 / FFT_LENGTH;
  localparam int POSITION_BITS = $clog2(N);
  localparam int SUBARRAY_BITS = $clog2(S);

  // --------------------------------------------------------------------------
  // FFT 1 result address
  // --------------------------------------------------------------------------

  logic                     write_valid;
  logic                     write_bank;
  logic [SUBARRAY_BITS-1:0] write_subarray;
  logic [POSITION_BITS-1:0] write_bin;
  logic                     first_write;
  logic                     last_write;

  assign write_valid    = write_tag[TAG_WIDTH-1];
  assign write_bank     = write_tag[TAG_WIDTH-2];
  assign write_subarray = write_tag[SUBARRAY_BITS-1:0];
  assign first_write    = write_valid & (write_subarray == '0) & (write_position == '0);
  assign last_write     = write_valid & (write_subarray == SUBARRAY_BITS'(S - 1))
                        & (write_position == POSITION_BITS'(N - 1));

  always_comb begin
    for (int i = 0; i < POSITION_BITS; i++) begin
      write_bin[i] = write_position[POSITION_BITS-1-i];
    end
  end

  // --------------------------------------------------------------------------
  // Bank state
  // --------------------------------------------------------------------------

  // A bank may be claimed while stage 2 still drains it, when its last read
  // is issued before FFT 1 can deliver the first word of the new line.
  logic [1:0]  claimed;
  logic [9:0]  bank_walk_rate [2];
  logic [13:0] bank_correction_rate [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claimed   <= '0;
      bank_full <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (claim && claim_bank == 1'(i)) begin
          claimed[i] <= 1'b1;
        end else if (last_write && write_bank == 1'(i)) begin
          claimed[i] <= 1'b0;
        end
        if (last_write && write_bank == 1'(i)) begin
          bank_full[i] <= 1'b1;
        end else if (read_release && read_bank == 1'(i)) begin
          bank_full[i] <= 1'b0;
        end
      end
    end
  end

  // stage 2 parameters per bank
  for (genvar i = 0; i < 2; i++) begin : g_bank_param
    logic        param_clk;
    logic [23:0] fields;

    // The gate also opens while the reset is held, so that a gated register
    // sees clock edges during reset as the ungated ones do. Silicon resets it
    // asynchronously anyway; an edge-driven simulation from a random start
    // resets it only on those edges.
    azp_clock_gate u_gate_bank_param (
      .clk        (clk),
      .enable     ((first_write & (write_bank == 1'(i))) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk  (param_clk)
    );

    always_ff @(posedge param_clk or negedge rst_n) begin
      if (!rst_n) begin
        fields <= '0;
      end else begin
        fields <= param_fields;
      end
    end

    assign bank_walk_rate[i]       = fields[9:0];
    assign bank_correction_rate[i] = fields[23:10];
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      bank_claimable[i] = ~claimed[i] & (~bank_full[i] | (release_soon & (read_bank == 1'(i))));
    end
  end

  assign walk_rate       = bank_walk_rate[read_bank];
  assign correction_rate = bank_correction_rate[read_bank];
  assign busy            = |claimed | |bank_full;

  // --------------------------------------------------------------------------
  // SRAM pin registers
  // --------------------------------------------------------------------------

  logic [1:0]  sram_enable;
  logic [1:0]  sram_write;
  logic [7:0]  sram_address [2];
  logic [31:0] sram_wdata;
  logic [31:0] sram_rdata [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= '0;
      sram_write  <= '0;
      sram_wdata  <= '0;
      for (int i = 0; i < 2; i++) begin
        sram_address[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (write_valid && write_bank == 1'(i)) begin
          sram_enable[i]  <= 1'b1;
          sram_write[i]   <= 1'b1;
          sram_address[i] <= {write_subarray, write_bin};
        end else if (read_enable && read_bank == 1'(i)) begin
          sram_enable[i]  <= 1'b1;
          sram_write[i]   <= 1'b0;
          sram_address[i] <= read_address;
        end else begin
          sram_enable[i] <= 1'b0;
          sram_write[i]  <= 1'b0;
        end
      end
      if (write_valid) begin
        sram_wdata <= {write_imag, write_real};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < 2; i++) begin : g_bank
    azp_sram_256x32 u_sram (
      .clk        (clk),
      .enable     (sram_enable[i]),
      .write      (sram_write[i]),
      .addr       (sram_address[i]),
      .wdata      (sram_wdata),
      .rdata      (sram_rdata[i]),
      .bist_enable(bist_enable),
      .bist_men   (bist_men),
      .bist_write (bist_write),
      .bist_addr  (bist_addr),
      .bist_wdata (bist_wdata)
    );
  end

  // read data is registered at the macro before any use
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        read_data[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 2; i++) begin
        read_data[i] <= sram_rdata[i];
      end
    end
  end

endmodule
