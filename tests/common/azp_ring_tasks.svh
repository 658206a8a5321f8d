// ============================================================================
// azp_ring_tasks.svh : ring frames and status polling for the top benches
// ============================================================================

// The bench provides SETTLE_NS and the functions fail and fatal, which print
// its own verdict lines.

// Bits are driven on the falling edge, and ring_out is sampled SETTLE_NS
// after it, which is the value that the next rising edge sees.
task automatic ring_frame(input logic write, input logic [6:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
  logic [39:0] frame;
  frame = {write, address, data};
  read_data = '0;
  for (int bit_index = 0; bit_index < 40; bit_index++) begin
    @(negedge ring_clk);
    ring_sel = 1'b1;
    ring_in = frame[39 - bit_index];
    #(SETTLE_NS);
    if (!write && bit_index >= 8) begin
      read_data[39 - bit_index] = ring_out;
    end
  end
  @(negedge ring_clk);
  ring_sel = 1'b0;
  ring_in = 1'b0;
  if (!write && $isunknown(read_data)) begin
    fail($sformatf("register 0x%02h read with unknown bits", address));
  end
endtask

task automatic ring_write(input logic [6:0] address, input logic [31:0] data);
  logic [31:0] unused;
  ring_frame(1'b1, address, data, unused);
endtask

task automatic ring_read(input logic [6:0] address, output logic [31:0] data);
  ring_frame(1'b0, address, 32'h0, data);
endtask

task automatic send_command(input int command);
  ring_write(REG_COMMAND, 32'h1 << command);
endtask

task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input real timeout_us,
                           input string what, output logic [31:0] status);
  real deadline;
  deadline = $realtime + timeout_us * 1000.0;
  forever begin
    ring_read(REG_STATUS, status);
    if ((status & mask) == value) begin
      return;
    end
    if ($realtime > deadline) begin
      fatal($sformatf("time-out after %0.1f us waiting for %s, STATUS 0x%08h", timeout_us, what, status));
    end
  end
endtask

task automatic wait_state(input logic [3:0] state, input real timeout_us, input string what);
  logic [31:0] status;
  wait_status(32'hF, {28'h0, state}, timeout_us, what, status);
endtask
