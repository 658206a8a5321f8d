// ============================================================================
// azp_supply_model.svh : board supply of the four-state benches
// ============================================================================

localparam real RAIL_RISE_NS = 700.0;
localparam real RAIL_HOLD_NS = 400.0;

// Power good follows the switch after the rail rises and holds for a while
// after it opens. force_low models a loss at the board.
logic rail_good;
logic force_low;

assign az_power_good = rail_good & ~force_low;

initial begin
  rail_good = 1'b0;
  forever begin
    wait (az_switch_en === 1'b1);
    #(RAIL_RISE_NS);
    if (az_switch_en === 1'b1) begin
      rail_good = 1'b1;
    end
    wait (az_switch_en !== 1'b1);
    #(RAIL_HOLD_NS);
    if (az_switch_en !== 1'b1) begin
      rail_good = 1'b0;
    end
  end
end
