// ============================================================================
// azp_ring.sv : configuration ring frames and registers
// ============================================================================

module azp_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        full_rst_n,
  input  logic        scan_en,
  input  logic        ring_sel,
  input  logic        ring_in,
  output logic        ring_out,

  output logic        send,
  input  logic        pending,
  output logic [7:0]  command,
  output logic [7:0]  first_group,
  output logic [7:0]  count_m1,
  output logic [3:0]  detect_shift,
  output logic [63:0] table_word,

  input  logic [13:0] core_status,
  input  logic [11:0] bist_result,
  input  logic [17:0] progress
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [6:0]  ADDR_ID         = 7'h00;
  localparam logic [6:0]  ADDR_COMMAND    = 7'h01;
  localparam logic [6:0]  ADDR_PASS       = 7'h02;
  localparam logic [6:0]  ADDR_TABLE_LOW  = 7'h03;
  localparam logic [6:0]  ADDR_TABLE_HIGH = 7'h04;
  localparam logic [6:0]  ADDR_STATUS     = 7'h05;
  localparam logic [6:0]  ADDR_BIST       = 7'h06;
  localparam logic [6:0]  ADDR_PROGRESS   = 7'h07;

  localparam logic [31:0] ID_VALUE        = 32'h415A_0100;
  localparam logic [5:0]  LAST_BIT        = 6'd39;
  localparam logic [5:0]  FRAME_DONE      = 6'd40;

  logic [5:0]  bit_index;
  logic        write_frame;
  logic [6:0]  addr;
  logic [30:0] shift;
  logic        refused;
  logic        overrun;

  logic [6:0]  read_addr;
  logic [31:0] read_value;
  logic        capture_read;
  logic        write_now;
  logic [31:0] write_data;
  logic        writable;
  logic        command_valid;

  // ==========================================================================
  // Frame receiver
  // ==========================================================================

  // A frame already running when the reset ends is ignored until ring_sel
  // falls, so that no write lands on a shifted address
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      bit_index <= FRAME_DONE;
    end else if (!ring_sel) begin
      bit_index <= '0;
    end else if (bit_index != FRAME_DONE) begin
      bit_index <= bit_index + 6'd1;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      write_frame <= 1'b0;
    end else if (ring_sel && bit_index == 6'd0) begin
      write_frame <= ring_in;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      addr <= '0;
    end else if (ring_sel && bit_index >= 6'd1 && bit_index <= 6'd7) begin
      addr <= {addr[5:0], ring_in};
    end
  end

  // Read data is loaded at bit 7 and shifted out, write data shifted in
  assign read_addr    = {addr[5:0], ring_in};
  assign capture_read = ring_sel && bit_index == 6'd7 && !write_frame;

  logic shift_clk;

  // The gate also opens while the reset is held, so that a gated register
  // sees clock edges during reset as the ungated ones do. Silicon resets it
  // asynchronously anyway; an edge-driven simulation from a random start
  // resets it only on those edges.
  azp_clock_gate u_gate_shift (
    .clk        (ring_clk),
    .enable     ((ring_sel) | ~ring_rst_n),
    .test_enable(scan_en),
    .gated_clk  (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shift <= '0;
    end else if (capture_read) begin
      shift <= read_value[30:0];
    end else begin
      shift <= {shift[29:0], ring_in};
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out <= 1'b0;
    end else if (capture_read) begin
      ring_out <= read_value[31];
    end else if (ring_sel && !write_frame && bit_index >= 6'd8 && bit_index < LAST_BIT) begin
      ring_out <= shift[30];
    end else begin
      ring_out <= 1'b0;
    end
  end

  // ==========================================================================
  // Read multiplexer
  // ==========================================================================

  always_comb begin
    read_value = '0;
    case (read_addr)
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_PASS:       read_value = {12'd0, detect_shift, count_m1, first_group};
      ADDR_TABLE_LOW:  read_value = table_word[31:0];
      ADDR_TABLE_HIGH: read_value = table_word[63:32];
      ADDR_STATUS:     read_value = {17'd0, core_status[13:12], overrun, core_status[11] | refused, core_status[10:0]};
      ADDR_BIST:       read_value = {11'd0, core_status[13], {2{bist_result[10]}}, {8{bist_result[11]}}, bist_result[9:0]};
      ADDR_PROGRESS:   read_value = {7'd0, progress[17:9], 7'd0, progress[8:0]};
      default:         read_value = '0;
    endcase
  end

  // ==========================================================================
  // Register writes
  // ==========================================================================

  assign write_now  = ring_sel && write_frame && bit_index == LAST_BIT;
  assign write_data = {shift, ring_in};
  assign writable   = addr == ADDR_COMMAND || addr == ADDR_PASS || addr == ADDR_TABLE_LOW || addr == ADDR_TABLE_HIGH;

  // Exactly one command bit and nothing above it
  assign command_valid = write_data[31:7] == '0 && write_data[6:0] != '0 && (write_data[6:0] & (write_data[6:0] - 7'd1)) == '0;

  logic [31:0] table_low;
  logic [31:0] table_high;
  logic        pass_write;
  logic        table_low_write;
  logic        table_high_write;
  logic        command_write;
  logic        pass_clk;
  logic        table_low_clk;
  logic        table_high_clk;
  logic        command_clk;

  // Every write waits for the transfer in flight, because the core may still
  // be sampling these registers. The registers that a transfer carries, and
  // its send, are cleared only by both resets together, so a ring reset
  // during a transfer cannot hand the core half-cleared fields.
  assign pass_write       = write_now && !pending && addr == ADDR_PASS;
  assign table_low_write  = write_now && !pending && addr == ADDR_TABLE_LOW;
  assign table_high_write = write_now && !pending && addr == ADDR_TABLE_HIGH;
  assign command_write    = table_high_write || (write_now && !pending && addr == ADDR_COMMAND && command_valid);

  azp_clock_gate u_gate_pass (
    .clk        (ring_clk),
    .enable     ((pass_write) | ~full_rst_n),
    .test_enable(scan_en),
    .gated_clk  (pass_clk)
  );

  always_ff @(posedge pass_clk or negedge full_rst_n) begin
    if (!full_rst_n) begin
      first_group  <= '0;
      count_m1     <= '0;
      detect_shift <= '0;
    end else begin
      first_group  <= write_data[7:0];
      count_m1     <= write_data[15:8];
      detect_shift <= write_data[19:16];
    end
  end

  azp_clock_gate u_gate_table_low (
    .clk        (ring_clk),
    .enable     ((table_low_write) | ~full_rst_n),
    .test_enable(scan_en),
    .gated_clk  (table_low_clk)
  );

  always_ff @(posedge table_low_clk or negedge full_rst_n) begin
    if (!full_rst_n) begin
      table_low <= '0;
    end else begin
      table_low <= write_data;
    end
  end

  azp_clock_gate u_gate_table_high (
    .clk        (ring_clk),
    .enable     ((table_high_write) | ~full_rst_n),
    .test_enable(scan_en),
    .gated_clk  (table_high_clk)
  );

  always_ff @(posedge table_high_clk or negedge full_rst_n) begin
    if (!full_rst_n) begin
      table_high <= '0;
    end else begin
      table_high <= write_data;
    end
  end

  assign table_word = {table_high, table_low};

  // Command bit 7 marks a table word
  azp_clock_gate u_gate_command (
    .clk        (ring_clk),
    .enable     ((command_write) | ~full_rst_n),
    .test_enable(scan_en),
    .gated_clk  (command_clk)
  );

  always_ff @(posedge command_clk or negedge full_rst_n) begin
    if (!full_rst_n) begin
      command <= '0;
    end else if (table_high_write) begin
      command <= 8'h80;
    end else begin
      command <= {1'b0, write_data[6:0]};
    end
  end

  always_ff @(posedge ring_clk or negedge full_rst_n) begin
    if (!full_rst_n) begin
      send <= 1'b0;
    end else begin
      send <= command_write;
    end
  end

  // ==========================================================================
  // Ring-side flags
  // ==========================================================================

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      refused <= 1'b0;
      overrun <= 1'b0;
    end else if (write_now && writable && pending) begin
      overrun <= 1'b1;
    end else if (write_now && addr == ADDR_COMMAND && !command_valid) begin
      refused <= 1'b1;
    end else if (write_now && addr == ADDR_COMMAND && write_data[6]) begin
      refused <= 1'b0;
      overrun <= 1'b0;
    end
  end

endmodule
