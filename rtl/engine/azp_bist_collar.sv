// ============================================================================
// azp_bist_collar.sv : store SRAM BIST pins and local compare
// ============================================================================

module azp_bist_collar (
  input  logic             clk,
  input  logic             rst_n,

  // BIST bus
  input  logic             bist_enable,
  input  logic             bist_men,
  input  logic             bist_write,
  input  logic [7:0]       bist_addr,
  input  logic [1:0]       bist_background,
  input  logic             bist_invert,
  input  logic             bist_compare,
  input  logic             bist_clear,
  output logic [1:0]       bist_fail,

  // SRAM BIST pins and read data
  output logic             sram_bist_enable,
  output logic             sram_bist_men,
  output logic             sram_bist_write,
  output logic [7:0]       sram_bist_addr,
  output logic [31:0]      sram_bist_wdata,
  input  logic [1:0][31:0] read_data
);

  // --------------------------------------------------------------------------
  // Boundary registers
  // --------------------------------------------------------------------------

  logic [1:0] background;
  logic       invert;
  logic       compare;
  logic       clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_bist_enable <= 1'b0;
      sram_bist_men    <= 1'b0;
      sram_bist_write  <= 1'b0;
      sram_bist_addr   <= '0;
      background       <= '0;
      invert           <= 1'b0;
      compare          <= 1'b0;
      clear            <= 1'b0;
    end else begin
      sram_bist_enable <= bist_enable;
      sram_bist_men    <= bist_men;
      sram_bist_write  <= bist_write;
      sram_bist_addr   <= bist_addr;
      background       <= bist_background;
      invert           <= bist_invert;
      compare          <= bist_compare;
      clear            <= bist_clear;
    end
  end

  // --------------------------------------------------------------------------
  // Data pattern
  // --------------------------------------------------------------------------

  // value of the even and of the odd data bits
  logic even_bit;
  logic odd_bit;

  always_comb begin
    case (background)
      2'd0: begin
        even_bit = 1'b0;
        odd_bit  = 1'b0;
      end
      2'd1: begin
        even_bit = 1'b1;
        odd_bit  = 1'b1;
      end
      2'd2: begin
        even_bit = ~sram_bist_addr[0];
        odd_bit  = sram_bist_addr[0];
      end
      default: begin
        even_bit = sram_bist_addr[0];
        odd_bit  = ~sram_bist_addr[0];
      end
    endcase
  end

  assign sram_bist_wdata = {16{odd_bit ^ invert, even_bit ^ invert}};

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------

  // The read data reaches its register two cycles after the read's pattern,
  // one cycle after the compare request.
  logic [1:0] pattern;
  logic [1:0] expected;
  logic       checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pattern   <= '0;
      expected  <= '0;
      checking  <= 1'b0;
      bist_fail <= '0;
    end else begin
      pattern  <= {odd_bit ^ invert, even_bit ^ invert};
      expected <= pattern;
      checking <= compare;
      for (int i = 0; i < 2; i++) begin
        if (clear) begin
          bist_fail[i] <= 1'b0;
        end else if (checking && read_data[i] != {16{expected}}) begin
          bist_fail[i] <= 1'b1;
        end
      end
    end
  end

endmodule
