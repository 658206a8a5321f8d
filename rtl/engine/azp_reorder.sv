// ============================================================================
// azp_reorder.sv : bit-reversed results to output order
// ============================================================================

module azp_reorder #(
  parameter int FFT_LENGTH = 16,
  parameter int REGIONS    = 4
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // detected results
  input  logic [15:0]                       in_intensity,
  input  logic [$clog2(256/FFT_LENGTH)-1:0] in_position,
  input  logic [3:0]                        in_tag,

  // room for frames issued by the bin reader
  input  logic                              issue,
  input  logic                              issue_first,
  output logic                              region_available,
  output logic [3:0]                        regions_free,
  output logic                              hold_available,

  // cells
  output logic [15:0]                       cell_data,
  output logic                              cell_valid,
  input  logic                              cell_ready,
  output logic                              busy
);

  localparam int S             = 256 / FFT_LENGTH;
  localparam int KEEP          = S / 2;
  localparam int QUARTER       = S / 4;
  localparam int POSITION_BITS = $clog2(S);
  localparam int SLOT_BITS     = $clog2(KEEP);
  localparam int QUARTER_BITS  = $clog2(QUARTER);
  localparam int REGION_BITS   = $clog2(REGIONS);
  localparam int COUNT_BITS    = $clog2(REGIONS + 1);

  // Each issued frame owns one region of S/2 cells in a ring until its cells
  // have left. The lower quarter of the first frame of a line goes to the
  // hold of that line's parity, emitted after the line's last frame.

  // --------------------------------------------------------------------------
  // Room
  // --------------------------------------------------------------------------

  logic [COUNT_BITS-1:0] allocated;
  logic                  region_done;
  logic [1:0]            hold_busy;
  logic                  issue_parity;
  logic                  hold_done;
  logic                  read_parity;

  assign region_available = allocated < COUNT_BITS'(REGIONS);
  assign regions_free     = 4'(COUNT_BITS'(REGIONS) - allocated);
  assign hold_available   = ~hold_busy[issue_parity];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocated    <= '0;
      hold_busy    <= '0;
      issue_parity <= 1'b0;
    end else begin
      allocated <= allocated + COUNT_BITS'(issue) - COUNT_BITS'(region_done);
      for (int i = 0; i < 2; i++) begin
        if (issue_first && issue_parity == 1'(i)) begin
          hold_busy[i] <= 1'b1;
        end else if (hold_done && read_parity == 1'(i)) begin
          hold_busy[i] <= 1'b0;
        end
      end
      if (issue_first) begin
        issue_parity <= ~issue_parity;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  logic [15:0]              ring [REGIONS][KEEP];
  logic [15:0]              hold [2][QUARTER];
  logic [REGIONS-1:0]       region_first;
  logic [REGIONS-1:0]       region_last;
  logic [REGION_BITS-1:0]   write_region;
  logic                     write_parity;
  logic [COUNT_BITS-1:0]    ready_regions;
  logic                     write_valid;
  logic                     write_first;
  logic                     write_last;
  logic                     write_odd;
  logic [POSITION_BITS-1:0] bin;
  logic [POSITION_BITS-1:0] slot;
  logic                     kept;
  logic                     to_hold;
  logic                     frame_written;

  assign write_valid = in_tag[3];
  assign write_first = in_tag[2];
  assign write_last  = in_tag[1];
  assign write_odd   = in_tag[0];

  always_comb begin
    for (int i = 0; i < POSITION_BITS; i++) begin
      bin[i] = in_position[POSITION_BITS-1-i];
    end
  end

  // fine offset -S/4 .. S/4-1 becomes slot 0 .. S/2-1
  assign slot          = bin + POSITION_BITS'(QUARTER) + (write_odd ? POSITION_BITS'(KEEP) : '0);
  assign kept          = write_valid & (slot < POSITION_BITS'(KEEP));
  assign to_hold       = write_first & (slot < POSITION_BITS'(QUARTER));
  assign frame_written = write_valid & (in_position == POSITION_BITS'(S - 1));

  for (genvar r = 0; r < REGIONS; r++) begin : g_region
    for (genvar i = 0; i < KEEP; i++) begin : g_entry
      logic        entry_clk;
      logic [15:0] entry;

      // The gate also opens while the reset is held, so that a gated register
      // sees clock edges during reset as the ungated ones do. Silicon resets it
      // asynchronously anyway; an edge-driven simulation from a random start
      // resets it only on those edges.
      azp_clock_gate u_gate_region_entry (
        .clk        (clk),
        .enable     ((kept & ~to_hold & (write_region == REGION_BITS'(r)) & (SLOT_BITS'(slot) == SLOT_BITS'(i))) | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry <= '0;
        end else begin
          entry <= in_intensity;
        end
      end

      assign ring[r][i] = entry;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_hold
    for (genvar i = 0; i < QUARTER; i++) begin : g_entry
      logic        entry_clk;
      logic [15:0] entry;

      azp_clock_gate u_gate_hold_entry (
        .clk        (clk),
        .enable     ((kept & to_hold & (write_parity == 1'(p)) & (QUARTER_BITS'(slot) == QUARTER_BITS'(i))) | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry <= '0;
        end else begin
          entry <= in_intensity;
        end
      end

      assign hold[p][i] = entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region_first <= '0;
      region_last  <= '0;
      write_region <= '0;
      write_parity <= 1'b0;
    end else begin
      if (frame_written) begin
        region_first[write_region] <= write_first;
        region_last[write_region]  <= write_last;
        write_region <= (write_region == REGION_BITS'(REGIONS - 1)) ? '0 : write_region + REGION_BITS'(1);
        if (write_first) begin
          write_parity <= ~write_parity;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  logic [REGION_BITS-1:0] read_region;
  logic [SLOT_BITS-1:0]   read_slot;
  logic [SLOT_BITS-1:0]   fetch_slot;
  logic                   in_hold;
  logic                   fetch;
  logic [15:0]            fetched;
  logic                   skid_valid;
  logic [15:0]            skid_data;

  // The first region of a line starts past its lower quarter, which went to
  // the hold. While the hold is read, the next line's first region may
  // already be written, so the skip must not apply there.
  assign fetch_slot  = (~in_hold & (read_slot == '0) & region_first[read_region]) ? SLOT_BITS'(QUARTER) : read_slot;
  assign fetch       = ~skid_valid & (in_hold | (ready_regions != '0));
  assign fetched     = in_hold ? hold[read_parity][QUARTER_BITS'(read_slot)] : ring[read_region][fetch_slot];
  assign region_done = fetch & ~in_hold & (fetch_slot == SLOT_BITS'(KEEP - 1));
  assign hold_done   = fetch & in_hold & (read_slot == SLOT_BITS'(QUARTER - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_regions <= '0;
      read_region   <= '0;
      read_slot     <= '0;
      in_hold       <= 1'b0;
      read_parity   <= 1'b0;
    end else begin
      ready_regions <= ready_regions + COUNT_BITS'(frame_written) - COUNT_BITS'(region_done);
      if (region_done) begin
        read_slot   <= '0;
        read_region <= (read_region == REGION_BITS'(REGIONS - 1)) ? '0 : read_region + REGION_BITS'(1);
        in_hold     <= region_last[read_region];
      end else if (hold_done) begin
        read_slot   <= '0;
        in_hold     <= 1'b0;
        read_parity <= ~read_parity;
      end else if (fetch) begin
        read_slot <= fetch_slot + SLOT_BITS'(1);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output register and skid entry
  // --------------------------------------------------------------------------

  logic cell_load;
  logic data_load;
  logic skid_load;
  logic data_clk;
  logic skid_clk;

  assign cell_load = ~cell_valid | cell_ready;
  assign data_load = cell_load & (skid_valid | fetch);
  assign skid_load = ~cell_load & fetch;

  // A fetch goes ahead only with the skid entry empty, so cell_ready reaches
  // just the valid flags and the enables of two clock gates.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (cell_load) begin
      cell_valid <= skid_valid | fetch;
      skid_valid <= 1'b0;
    end else if (fetch) begin
      skid_valid <= 1'b1;
    end
  end

  azp_clock_gate u_gate_cell (
    .clk        (clk),
    .enable     ((data_load) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_data <= '0;
    end else begin
      cell_data <= skid_valid ? skid_data : fetched;
    end
  end

  azp_clock_gate u_gate_skid (
    .clk        (clk),
    .enable     ((skid_load) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
    end else begin
      skid_data <= fetched;
    end
  end

  assign busy = (allocated != '0) | (|hold_busy) | cell_valid | skid_valid;

endmodule
