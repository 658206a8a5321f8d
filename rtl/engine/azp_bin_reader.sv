// ============================================================================
// azp_bin_reader.sv : stage 2 read sequence along the bin walk
// ============================================================================

module azp_bin_reader
  import azp_engine_pkg::*;
#(
  parameter int FFT_LENGTH = 16
) (
  input  logic                                clk,
  input  logic                                rst_n,

  // store
  input  logic [1:0]                          bank_full,
  input  logic [9:0]                          walk_rate,
  output logic                                read_enable,
  output logic                                read_bank,
  output logic [7:0]                          read_address,
  output logic                                read_release,
  output logic                                release_soon,

  // reorder room
  input  logic                                region_available,
  input  logic [3:0]                          regions_free,
  input  logic                                hold_available,
  output logic                                issue,
  output logic                                issue_first,

  // correction and FFT 2
  input  logic                                pipeline_idle,
  output logic                                advance,
  output logic                                restart,
  output logic [16:0]                         phase_offset,
  output logic [$clog2(256/FFT_LENGTH)-1:0]   position,
  output logic [3:0]                          tag,
  output logic                                busy
);

  localparam int N             = FFT_LENGTH;
  localparam int S             = 256 / FFT_LENGTH;
  localparam int BIN_BITS      = $clog2(N);
  localparam int SUBARRAY_BITS = $clog2(S);
  localparam int WALK_BITS     = 9 + BIN_BITS;

  // Remaining reads of a line below which FFT 1 may start the next line into
  // this bank: its first result reaches the bank after them. The promise
  // holds only while the reorder has a free region for every frame left, so
  // that no frame of the line can wait. A frame issued in this cycle takes a
  // region that regions_free still counts as free, so it is added to the
  // frames that need one.
  localparam int RELEASE_LEAD = fft_latency(N);

  // --------------------------------------------------------------------------
  // Frame scheduling
  // --------------------------------------------------------------------------

  // The frame count wraps to 0 at the end of every line.
  logic                line_active;
  logic [BIN_BITS-1:0] frame_count;
  logic                frame_active;
  logic                frame_start;
  logic                last_frame;
  logic                next_first;
  logic                candidate;
  logic                start;
  logic                reading;
  logic                frame_end;

  assign frame_start = (position == '0);
  assign last_frame  = (frame_count == BIN_BITS'(N - 1));
  assign next_first  = ~line_active;
  assign candidate   = line_active | bank_full[read_bank];
  assign start       = frame_start & candidate & region_available & (~next_first | hold_available);
  assign reading     = start | (frame_active & ~frame_start);
  assign frame_end   = reading & (position == SUBARRAY_BITS'(S - 1));

  assign issue       = start;
  assign issue_first = start & next_first;

  // The frame grid waits at position 0 only while correction and FFT 2 hold
  // no frame, so their positions stay consistent.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position     <= '0;
      frame_active <= 1'b0;
      line_active  <= 1'b0;
      frame_count  <= '0;
      read_bank    <= 1'b0;
    end else begin
      if (!(frame_start & ~start & pipeline_idle)) begin
        position <= position + SUBARRAY_BITS'(1);
      end
      if (frame_start) begin
        frame_active <= start;
      end
      if (start & next_first) begin
        line_active <= 1'b1;
      end else if (frame_end) begin
        frame_count <= frame_count + BIN_BITS'(1);
        if (last_frame) begin
          line_active <= 1'b0;
          read_bank   <= ~read_bank;
        end
      end
    end
  end

  assign read_release = frame_end & last_frame;
  logic [BIN_BITS-1:0] frames_left;
  logic [31:0]         reads_left;

  assign frames_left  = BIN_BITS'(N - 1) - frame_count;
  assign reads_left   = 32'(frames_left) * 32'(S) + 32'(S - 1) - 32'(position);
  assign release_soon = reading & (reads_left < 32'(RELEASE_LEAD)) & (32'(regions_free) >= 32'(frames_left) + 32'(start));
  assign busy         = line_active;

  // --------------------------------------------------------------------------
  // Bin walk
  // --------------------------------------------------------------------------

  logic [WALK_BITS-1:0] walk;
  logic [WALK_BITS-1:0] walk_now;
  logic [BIN_BITS-1:0]  bin;
  logic [BIN_BITS-1:0]  column;
  logic [BIN_BITS:0]    walk_turns;

  // walk(s) = (128 + walk_rate s) >>> 8, kept modulo 2N bins
  assign walk_now = frame_start ? WALK_BITS'(128) : walk;
  assign bin      = frame_count + BIN_BITS'(N / 2);
  assign column   = bin + walk_now[8 +: BIN_BITS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk <= '0;
    end else if (reading) begin
      walk <= walk_now + WALK_BITS'($signed(walk_rate));
    end
  end

  assign read_enable  = reading;
  assign read_address = {position, column};

  // --------------------------------------------------------------------------
  // Oscillator 2 controls
  // --------------------------------------------------------------------------

  // -walk (N - 1) modulo 2N, at theta bits 16 down to 16 - log2 N
  assign walk_turns   = walk_now[8 +: BIN_BITS+1] ^ {walk_now[8], {BIN_BITS{1'b0}}};
  assign phase_offset = {walk_turns, {(16 - BIN_BITS){1'b0}}};
  assign advance      = reading;
  assign restart      = reading & frame_start;

  assign tag = {reading, line_active ? 1'b0 : 1'b1, last_frame, frame_count[0]};

endmodule
