// ============================================================================
// sram_stuck_bit.v : 256x32 SRAM model with one read bit stuck at 0
// ============================================================================

// Replaces the kit's wrapper of the same name around its behavioural core.
// The instance whose path matches +stuck_sram (a pattern with * as the only
// wildcard) reads bit +stuck_bit as 0.
module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);

  wire [31:0] read_data;
  reg  [31:0] stuck_mask;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(32),
    .P_ADDR_WIDTH(8)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK      (A_CLK),
    .A_MEN      (A_MEN),
    .A_WEN      (A_WEN),
    .A_REN      (A_REN),
    .A_ADDR     (A_ADDR),
    .A_DLY      (A_DLY),
    .A_DIN      (A_DIN),
    .A_DOUT     (read_data),
    .A_BM       (A_BM),
    .A_BIST_CLK (A_BIST_CLK),
    .A_BIST_EN  (A_BIST_EN),
    .A_BIST_MEN (A_BIST_MEN),
    .A_BIST_WEN (A_BIST_WEN),
    .A_BIST_REN (A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN (A_BIST_DIN),
    .A_BIST_BM  (A_BIST_BM)
  );

  assign A_DOUT = read_data & ~stuck_mask;

  function automatic bit path_matches(input string path, input string pattern);
    int    start;
    int    found;
    string part;
    start = 0;
    part = "";
    for (int index = 0; index <= pattern.len(); index++) begin
      if (index == pattern.len() || pattern.getc(index) == "*") begin
        found = -1;
        for (int place = start; place + part.len() <= path.len() && found < 0; place++) begin
          if (path.substr(place, place + part.len() - 1) == part) begin
            found = place;
          end
        end
        if (found < 0) begin
          return 0;
        end
        start = found + part.len();
        part = "";
      end else begin
        part = {part, string'(pattern.getc(index))};
      end
    end
    return 1;
  endfunction

  string pattern;
  int    stuck_bit;

  initial begin
    stuck_mask = 32'h0;
    if ($value$plusargs("stuck_sram=%s", pattern) && $value$plusargs("stuck_bit=%d", stuck_bit)
        && path_matches($sformatf("%m"), pattern)) begin
      stuck_mask = 32'h1 << stuck_bit;
      $display("note: %m reads data bit %0d stuck at 0", stuck_bit);
    end
  end

endmodule
