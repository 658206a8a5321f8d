// ============================================================================
// azp_top_instance.svh : top instance and its signals for the benches
// ============================================================================

logic        clk;
logic        rst_n;
logic        ring_clk;
logic        ring_rst_n;
logic [47:0] in_data;
logic        in_valid;
logic        in_ready;
logic [63:0] out_data;
logic        out_valid;
logic        out_first;
logic        out_ready;
logic        az_switch_en;
logic        az_power_good;
logic        ring_sel;
logic        ring_in;
logic        ring_out;
logic [19:0] scan_out;

azp_top dut (
  .clk          (clk),
  .rst_n        (rst_n),
  .ring_clk     (ring_clk),
  .ring_rst_n   (ring_rst_n),
  .in_data      (in_data),
  .in_valid     (in_valid),
  .in_ready     (in_ready),
  .out_data     (out_data),
  .out_valid    (out_valid),
  .out_first    (out_first),
  .out_ready    (out_ready),
  .az_switch_en (az_switch_en),
  .az_power_good(az_power_good),
  .ring_sel     (ring_sel),
  .ring_in      (ring_in),
  .ring_out     (ring_out),
  .scan_en      (1'b0),
  .scan_mode    (1'b0),
  .scan_in      (20'd0),
  .scan_out     (scan_out)
);
