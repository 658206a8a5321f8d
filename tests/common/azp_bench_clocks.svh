// ============================================================================
// azp_bench_clocks.svh : core and ring clocks of the top benches
// ============================================================================

// The bench sets RING_PERIOD_NS
localparam real CLK_PERIOD_NS = 7.142;

initial begin
  clk = 1'b0;
  forever begin
    #(CLK_PERIOD_NS / 2.0);
    clk = ~clk;
  end
end

initial begin
  ring_clk = 1'b0;
  #1.3;
  forever begin
    #(RING_PERIOD_NS / 2.0);
    ring_clk = ~ring_clk;
  end
end
