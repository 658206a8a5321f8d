// ============================================================================
// azp_sram_256x64.sv : parameter table SRAM wrapper
// ============================================================================

module azp_sram_256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_enable,
  input  logic        bist_men,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata
);

  // A_DLY must be tied high, as the SRAM datasheet requires
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (enable),
    .A_WEN      (write),
    .A_REN      (~write),
    .A_ADDR     (addr),
    .A_DIN      (wdata),
    .A_DLY      (1'b1),
    .A_DOUT     (rdata),
    .A_BM       ({64{1'b1}}),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_enable),
    .A_BIST_MEN (bist_men),
    .A_BIST_WEN (bist_write),
    .A_BIST_REN (~bist_write),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN (bist_wdata),
    .A_BIST_BM  ({64{1'b1}})
  );

endmodule
