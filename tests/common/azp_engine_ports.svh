// ============================================================================
// azp_engine_ports.svh : port list of the engine stand-ins
// ============================================================================

input  wire        clk,
input  wire        rst_n,
input  wire        scan_en,
input  wire        scan_mode,
input  wire [3:0]  scan_in,
output wire [3:0]  scan_out,

input  wire [47:0] beat_data,
input  wire        beat_valid,
input  wire        beat_first,
output wire        beat_ready,
input  wire [63:0] param_word,
input  wire [3:0]  detect_shift,

output wire [15:0] cell_data,
output wire        cell_valid,
input  wire        cell_ready,
output wire        idle,

input  wire        bist_enable,
input  wire        bist_men,
input  wire        bist_write,
input  wire [7:0]  bist_addr,
input  wire [1:0]  bist_background,
input  wire        bist_invert,
input  wire        bist_compare,
input  wire        bist_clear,
output wire [1:0]  bist_fail
