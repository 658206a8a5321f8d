// ============================================================================
// azp_overlap_buffer.sv : circular sample buffer feeding FFT 1
// ============================================================================

module azp_overlap_buffer #(
  parameter int FFT_LENGTH = 16,
  parameter int SLOT_BITS  = $clog2(2 * FFT_LENGTH) + 1,
  parameter int TAG_WIDTH  = 2 + $clog2(256 / FFT_LENGTH)
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // credit
  input  logic                               reserve,
  input  logic                               reserve_last,
  output logic [SLOT_BITS-1:0]               slots_free,

  // deramped samples
  input  logic                               write_valid,
  input  logic                               write_first,
  input  logic signed [15:0]                 write_real,
  input  logic signed [15:0]                 write_imag,

  // bank claim
  input  logic [1:0]                         bank_claimable,
  output logic                               claim,
  output logic                               claim_bank,

  // FFT 1 input
  input  logic                               fft_idle,
  output logic [$clog2(FFT_LENGTH)-1:0]      fft_position_next,
  output logic signed [15:0]                 fft_real,
  output logic signed [15:0]                 fft_imag,
  output logic [TAG_WIDTH-1:0]               fft_tag,
  output logic                               busy
);

  localparam int N             = FFT_LENGTH;
  localparam int S             = 256 / FFT_LENGTH;
  localparam int DEPTH         = 2 * N;
  localparam int ADDRESS_BITS  = $clog2(DEPTH);
  localparam int POSITION_BITS = $clog2(N);
  localparam int SUBARRAY_BITS = $clog2(S);
  localparam int PAD           = (N == 32) ? 8 : 0;
  localparam int LINE_WRITTEN  = (N == 8) ? 132 : 136;

  // --------------------------------------------------------------------------
  // Credit
  // --------------------------------------------------------------------------

  // A slot is reserved when its beat is accepted and freed when FFT 1 has read
  // it for the last time. The write side never checks for room.
  logic [SLOT_BITS-1:0] occupied;
  logic [SLOT_BITS-1:0] reserved_now;
  logic                 read_release;
  logic                 drop_release;

  assign reserved_now = reserve ? SLOT_BITS'(2 + (reserve_last ? PAD : 0)) : '0;
  assign slots_free   = SLOT_BITS'(DEPTH) - occupied - reserved_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied <= '0;
    end else begin
      occupied <= occupied + reserved_now - SLOT_BITS'(read_release) - SLOT_BITS'(drop_release);
    end
  end

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  logic [31:0]          memory [DEPTH];
  logic [SLOT_BITS-1:0] write_pointer;
  logic [7:0]           sample_index;
  logic [7:0]           index_now;
  logic                 write_enable;

  assign index_now    = write_first ? 8'd0 : sample_index;
  assign write_enable = write_valid & (index_now < 8'(LINE_WRITTEN));
  assign drop_release = write_valid & ~write_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_index  <= '0;
      write_pointer <= '0;
    end else begin
      if (write_valid) begin
        sample_index <= index_now + 8'd1;
      end
      if (write_enable) begin
        // The zero samples after the line take slots without a write.
        if (index_now == 8'd135) begin
          write_pointer <= write_pointer + SLOT_BITS'(1 + PAD);
        end else begin
          write_pointer <= write_pointer + SLOT_BITS'(1);
        end
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic        word_clk;
    logic [31:0] word;

    // The gate also opens while the reset is held, so that a gated register
    // sees clock edges during reset as the ungated ones do. Silicon resets it
    // asynchronously anyway; an edge-driven simulation from a random start
    // resets it only on those edges.
    azp_clock_gate u_gate_word (
      .clk        (clk),
      .enable     ((write_enable & (write_pointer[ADDRESS_BITS-1:0] == ADDRESS_BITS'(i))) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= {write_imag, write_real};
      end
    end

    assign memory[i] = word;
  end

  // --------------------------------------------------------------------------
  // Frame scheduling
  // --------------------------------------------------------------------------

  logic [POSITION_BITS-1:0] position;
  logic [SUBARRAY_BITS-1:0] subarray;
  logic [SLOT_BITS-1:0]     base;
  logic                     line_bank;
  logic                     active;
  logic                     frame_start;
  logic                     available;
  logic                     start;
  logic                     reading;
  logic                     frame_end;
  logic                     last_subarray;
  logic [SLOT_BITS-1:0]     filled;

  assign frame_start   = (position == '0);
  assign filled        = write_pointer - base;
  assign available     = filled >= SLOT_BITS'(N);
  assign start         = frame_start & available & ((subarray != '0) | bank_claimable[line_bank]);
  assign reading       = start | (active & ~frame_start);
  assign last_subarray = (subarray == SUBARRAY_BITS'(S - 1));
  assign frame_end     = reading & (position == POSITION_BITS'(N - 1));

  assign claim      = start & (subarray == '0);
  assign claim_bank = line_bank;

  // The frame grid waits at position 0 while FFT 1 holds no frame, so a new
  // stream starts aligned and keeps full rate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position  <= '0;
      active    <= 1'b0;
      subarray  <= '0;
      base      <= '0;
      line_bank <= 1'b0;
    end else begin
      if (!(frame_start & ~start & fft_idle)) begin
        position <= position + POSITION_BITS'(1);
      end
      if (frame_start) begin
        active <= start;
      end
      if (frame_end) begin
        if (last_subarray) begin
          subarray  <= '0;
          base      <= base + SLOT_BITS'(N);
          line_bank <= ~line_bank;
        end else begin
          subarray <= subarray + SUBARRAY_BITS'(1);
          base     <= base + SLOT_BITS'(N / 2);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  logic [ADDRESS_BITS-1:0] read_address;
  logic                    zero_sample;

  assign read_address = ADDRESS_BITS'(base + SLOT_BITS'(position));
  if (PAD != 0) begin : g_pad
    assign zero_sample = last_subarray & (position >= POSITION_BITS'(N - PAD));
  end else begin : g_no_pad
    assign zero_sample = 1'b0;
  end

  assign read_release = reading & ((position < POSITION_BITS'(N / 2)) | last_subarray);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_real     <= '0;
      fft_imag     <= '0;
      fft_tag      <= '0;
    end else begin
      if (zero_sample) begin
        fft_real <= '0;
        fft_imag <= '0;
      end else begin
        fft_real <= memory[read_address][15:0];
        fft_imag <= memory[read_address][31:16];
      end
      fft_tag <= {reading, line_bank, subarray};
    end
  end

  assign fft_position_next = position;
  assign busy              = (occupied != '0) | active;

endmodule
