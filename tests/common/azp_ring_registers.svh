// ============================================================================
// azp_ring_registers.svh : ring register map for the top benches
// ============================================================================

localparam logic [6:0] REG_ID         = 7'h00;
localparam logic [6:0] REG_COMMAND    = 7'h01;
localparam logic [6:0] REG_PASS       = 7'h02;
localparam logic [6:0] REG_TABLE_LOW  = 7'h03;
localparam logic [6:0] REG_TABLE_HIGH = 7'h04;
localparam logic [6:0] REG_STATUS     = 7'h05;
localparam logic [6:0] REG_BIST       = 7'h06;
localparam logic [6:0] REG_PROGRESS   = 7'h07;

localparam logic [31:0] ID_VALUE = 32'h415A_0100;

// command bits
localparam int CMD_START      = 0;
localparam int CMD_POWER_UP   = 1;
localparam int CMD_POWER_DOWN = 2;
localparam int CMD_SWAP       = 3;
localparam int CMD_LOAD_START = 4;
localparam int CMD_BIST_START = 5;
localparam int CMD_CLEAR      = 6;

// power states
localparam logic [3:0] STATE_OFF = 4'd0;
localparam logic [3:0] STATE_RUN = 4'd5;

// status bits
localparam int BIT_PASS         = 4;
localparam int BIT_SWAP_PENDING = 8;
localparam int BIT_LOADING      = 9;
localparam int BIT_POWER_LOSS   = 10;
localparam int BIT_BIST_BUSY    = 13;
localparam int BIT_BIST_DONE    = 14;
