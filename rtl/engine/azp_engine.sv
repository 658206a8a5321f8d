// ============================================================================
// azp_engine.sv : azimuth engine partition
// ============================================================================

module azp_engine
  import azp_engine_pkg::*;
#(
  parameter int FFT_LENGTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,

  // link
  input  logic [47:0] beat_data,
  input  logic        beat_valid,
  input  logic        beat_first,
  output logic        beat_ready,
  input  logic [63:0] param_word,
  input  logic [3:0]  detect_shift,

  // cells
  output logic [15:0] cell_data,
  output logic        cell_valid,
  input  logic        cell_ready,
  output logic        idle,

  // memory BIST
  input  logic        bist_enable,
  input  logic        bist_men,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_background,
  input  logic        bist_invert,
  input  logic        bist_compare,
  input  logic        bist_clear,
  output logic [1:0]  bist_fail
);

  localparam int N             = FFT_LENGTH;
  localparam int S             = 256 / FFT_LENGTH;
  localparam int BIN_BITS      = $clog2(N);
  localparam int SUBARRAY_BITS = $clog2(S);
  localparam int SLOT_BITS     = $clog2(2 * N) + 1;
  localparam int FFT1_TAG      = 2 + SUBARRAY_BITS;

  // Regions of the reorder ring cover a frame from its issue until its last
  // cell leaves: 8 cycles of correction, FFT 2, 3 of detect, the write, one
  // frame of results, half a frame of output, a quarter for the hold and the
  // output registers. Further regions let the bank release be promised
  // across the frames that FFT 1 needs to reach the bank.
  localparam int ISSUE_TO_FREE = 8 + fft_latency(S) + 3 + 1 + S + S / 2 + S / 4 + 2;
  localparam int REGIONS       = ISSUE_TO_FREE / S + 1 + (fft_latency(N) - 1) / S;

  // Scan is inserted by the flow, which rewires these ports.
  assign scan_out = 4'd0;

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  logic reset_n;

  azp_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_sync(reset_n)
  );

  // --------------------------------------------------------------------------
  // Stage 1
  // --------------------------------------------------------------------------

  logic [SLOT_BITS-1:0] slots_free;
  logic                 reserve;
  logic                 reserve_last;
  logic                 sample_valid;
  logic                 sample_first;
  logic signed [11:0]   sample_real;
  logic signed [11:0]   sample_imag;
  logic [63:0]          param;
  logic                 input_busy;

  azp_input_stage #(
    .FFT_LENGTH(N),
    .SLOT_BITS (SLOT_BITS)
  ) u_input_stage (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .beat_data   (beat_data),
    .beat_valid  (beat_valid),
    .beat_first  (beat_first),
    .beat_ready  (beat_ready),
    .param_word  (param_word),
    .slots_free  (slots_free),
    .reserve     (reserve),
    .reserve_last(reserve_last),
    .sample_valid(sample_valid),
    .sample_first(sample_first),
    .sample_real (sample_real),
    .sample_imag (sample_imag),
    .param       (param),
    .busy        (input_busy)
  );

  logic               deramped_valid;
  logic               deramped_first;
  logic signed [15:0] deramped_real;
  logic signed [15:0] deramped_imag;

  azp_deramp u_deramp (
    .clk             (clk),
    .rst_n           (reset_n),
    .sample_valid    (sample_valid),
    .sample_first    (sample_first),
    .sample_real     (sample_real),
    .sample_imag     (sample_imag),
    .deramp_rate     (param[63:40]),
    .deramp_frequency(param[39:24]),
    .deramped_valid  (deramped_valid),
    .deramped_first  (deramped_first),
    .deramped_real   (deramped_real),
    .deramped_imag   (deramped_imag)
  );

  logic [1:0]               bank_claimable;
  logic                     claim;
  logic                     claim_bank;
  logic                     fft1_idle;
  logic [BIN_BITS-1:0]      fft1_in_position_next;
  logic signed [15:0]       fft1_in_real;
  logic signed [15:0]       fft1_in_imag;
  logic [FFT1_TAG-1:0]      fft1_in_tag;
  logic                     overlap_busy;

  azp_overlap_buffer #(
    .FFT_LENGTH(N),
    .SLOT_BITS (SLOT_BITS),
    .TAG_WIDTH (FFT1_TAG)
  ) u_overlap_buffer (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .reserve          (reserve),
    .reserve_last     (reserve_last),
    .slots_free       (slots_free),
    .write_valid      (deramped_valid),
    .write_first      (deramped_first),
    .write_real       (deramped_real),
    .write_imag       (deramped_imag),
    .bank_claimable   (bank_claimable),
    .claim            (claim),
    .claim_bank       (claim_bank),
    .fft_idle         (fft1_idle),
    .fft_position_next(fft1_in_position_next),
    .fft_real         (fft1_in_real),
    .fft_imag         (fft1_in_imag),
    .fft_tag          (fft1_in_tag),
    .busy             (overlap_busy)
  );

  logic [BIN_BITS-1:0] fft1_out_position;
  logic signed [15:0]  fft1_out_real;
  logic signed [15:0]  fft1_out_imag;
  logic [FFT1_TAG-1:0] fft1_out_tag;

  azp_fft #(
    .LENGTH   (N),
    .TAG_WIDTH(FFT1_TAG)
  ) u_fft1 (
    .clk             (clk),
    .rst_n           (reset_n),
    .in_position_next(fft1_in_position_next),
    .in_real         (fft1_in_real),
    .in_imag         (fft1_in_imag),
    .in_tag          (fft1_in_tag),
    .out_position    (fft1_out_position),
    .out_real        (fft1_out_real),
    .out_imag        (fft1_out_imag),
    .out_tag         (fft1_out_tag),
    .idle            (fft1_idle)
  );

  // --------------------------------------------------------------------------
  // Store
  // --------------------------------------------------------------------------

  logic [1:0]       bank_full;
  logic             read_enable;
  logic             read_bank;
  logic [7:0]       read_address;
  logic             read_release;
  logic             release_soon;
  logic [9:0]       walk_rate;
  logic [13:0]      correction_rate;
  logic [1:0][31:0] read_data;
  logic             sram_bist_enable;
  logic             sram_bist_men;
  logic             sram_bist_write;
  logic [7:0]       sram_bist_addr;
  logic [31:0]      sram_bist_wdata;
  logic             store_busy;

  azp_store #(
    .FFT_LENGTH(N),
    .TAG_WIDTH (FFT1_TAG)
  ) u_store (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .write_position (fft1_out_position),
    .write_real     (fft1_out_real),
    .write_imag     (fft1_out_imag),
    .write_tag      (fft1_out_tag),
    .param_fields   (param[23:0]),
    .claim          (claim),
    .claim_bank     (claim_bank),
    .bank_claimable (bank_claimable),
    .bank_full      (bank_full),
    .read_enable    (read_enable),
    .read_bank      (read_bank),
    .read_address   (read_address),
    .read_release   (read_release),
    .release_soon   (release_soon),
    .walk_rate      (walk_rate),
    .correction_rate(correction_rate),
    .read_data      (read_data),
    .bist_enable    (sram_bist_enable),
    .bist_men       (sram_bist_men),
    .bist_write     (sram_bist_write),
    .bist_addr      (sram_bist_addr),
    .bist_wdata     (sram_bist_wdata),
    .busy           (store_busy)
  );

  azp_bist_collar u_bist_collar (
    .clk             (clk),
    .rst_n           (reset_n),
    .bist_enable     (bist_enable),
    .bist_men        (bist_men),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_compare    (bist_compare),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail),
    .sram_bist_enable(sram_bist_enable),
    .sram_bist_men   (sram_bist_men),
    .sram_bist_write (sram_bist_write),
    .sram_bist_addr  (sram_bist_addr),
    .sram_bist_wdata (sram_bist_wdata),
    .read_data       (read_data)
  );

  // --------------------------------------------------------------------------
  // Stage 2
  // --------------------------------------------------------------------------

  logic                     region_available;
  logic [3:0]               regions_free;
  logic                     hold_available;
  logic                     issue;
  logic                     issue_first;
  logic                     correction_idle;
  logic                     fft2_idle;
  logic                     advance;
  logic                     restart;
  logic [16:0]              phase_offset;
  logic [SUBARRAY_BITS-1:0] reader_position;
  logic [3:0]               reader_tag;
  logic                     reader_busy;

  azp_bin_reader #(
    .FFT_LENGTH(N)
  ) u_bin_reader (
    .clk             (clk),
    .rst_n           (reset_n),
    .bank_full       (bank_full),
    .walk_rate       (walk_rate),
    .read_enable     (read_enable),
    .read_bank       (read_bank),
    .read_address    (read_address),
    .read_release    (read_release),
    .release_soon    (release_soon),
    .region_available(region_available),
    .regions_free    (regions_free),
    .hold_available  (hold_available),
    .issue           (issue),
    .issue_first     (issue_first),
    .pipeline_idle   (correction_idle & fft2_idle),
    .advance         (advance),
    .restart         (restart),
    .phase_offset    (phase_offset),
    .position        (reader_position),
    .tag             (reader_tag),
    .busy            (reader_busy)
  );

  logic [SUBARRAY_BITS-1:0] fft2_in_position_next;
  logic signed [15:0]       fft2_in_real;
  logic signed [15:0]       fft2_in_imag;
  logic [3:0]               fft2_in_tag;

  azp_correction #(
    .FFT_LENGTH(N)
  ) u_correction (
    .clk              (clk),
    .rst_n            (reset_n),
    .advance          (advance),
    .restart          (restart),
    .phase_offset     (phase_offset),
    .correction_rate  (correction_rate),
    .read_bank        (read_bank),
    .position         (reader_position),
    .tag              (reader_tag),
    .read_data        (read_data),
    .out_position_next(fft2_in_position_next),
    .out_real         (fft2_in_real),
    .out_imag         (fft2_in_imag),
    .out_tag          (fft2_in_tag),
    .idle             (correction_idle)
  );

  logic [SUBARRAY_BITS-1:0] fft2_out_position;
  logic signed [15:0]       fft2_out_real;
  logic signed [15:0]       fft2_out_imag;
  logic [3:0]               fft2_out_tag;

  azp_fft #(
    .LENGTH   (S),
    .TAG_WIDTH(4)
  ) u_fft2 (
    .clk             (clk),
    .rst_n           (reset_n),
    .in_position_next(fft2_in_position_next),
    .in_real         (fft2_in_real),
    .in_imag         (fft2_in_imag),
    .in_tag          (fft2_in_tag),
    .out_position    (fft2_out_position),
    .out_real        (fft2_out_real),
    .out_imag        (fft2_out_imag),
    .out_tag         (fft2_out_tag),
    .idle            (fft2_idle)
  );

  logic [3:0]               shift;
  logic [15:0]              intensity;
  logic [SUBARRAY_BITS-1:0] detect_position;
  logic [3:0]               detect_tag;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      shift <= '0;
    end else begin
      shift <= detect_shift;
    end
  end

  azp_detect #(
    .POSITION_BITS(SUBARRAY_BITS)
  ) u_detect (
    .clk         (clk),
    .rst_n       (reset_n),
    .detect_shift(shift),
    .in_real     (fft2_out_real),
    .in_imag     (fft2_out_imag),
    .in_position (fft2_out_position),
    .in_tag      (fft2_out_tag),
    .intensity   (intensity),
    .out_position(detect_position),
    .out_tag     (detect_tag)
  );

  logic reorder_busy;

  azp_reorder #(
    .FFT_LENGTH(N),
    .REGIONS   (REGIONS)
  ) u_reorder (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .in_intensity    (intensity),
    .in_position     (detect_position),
    .in_tag          (detect_tag),
    .issue           (issue),
    .issue_first     (issue_first),
    .region_available(region_available),
    .regions_free    (regions_free),
    .hold_available  (hold_available),
    .cell_data       (cell_data),
    .cell_valid      (cell_valid),
    .cell_ready      (cell_ready),
    .busy            (reorder_busy)
  );

  // --------------------------------------------------------------------------
  // Idle
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      idle <= 1'b0;
    end else begin
      idle <= ~(input_busy | overlap_busy | store_busy | reader_busy | reorder_busy);
    end
  end

endmodule
