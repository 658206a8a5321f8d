// ============================================================================
// azp_top_tb.sv : self-checking testbench of the azimuth processor
// ============================================================================

`timescale 1ns / 1ps

module azp_top_tb;

  // ==========================================================================
  // Sizes, registers and codes
  // ==========================================================================

  localparam int BEATS_PER_GROUP = 272;
  localparam int CELLS_PER_GROUP = 128;
  localparam int TABLE_WORDS     = 256;
  localparam int MAX_GROUPS      = 256;
  localparam int SLOTS           = 2;
  localparam int MAX_OUTPUTS     = 1024;

  localparam logic [6:0] REG_ID         = 7'h00;
  localparam logic [6:0] REG_COMMAND    = 7'h01;
  localparam logic [6:0] REG_PASS       = 7'h02;
  localparam logic [6:0] REG_TABLE_LOW  = 7'h03;
  localparam logic [6:0] REG_TABLE_HIGH = 7'h04;
  localparam logic [6:0] REG_STATUS     = 7'h05;
  localparam logic [6:0] REG_BIST       = 7'h06;
  localparam logic [6:0] REG_PROGRESS   = 7'h07;

  localparam logic [31:0] ID_VALUE = 32'h415A_0100;

  localparam int CMD_START      = 0;
  localparam int CMD_POWER_UP   = 1;
  localparam int CMD_POWER_DOWN = 2;
  localparam int CMD_SWAP       = 3;
  localparam int CMD_LOAD_START = 4;
  localparam int CMD_BIST_START = 5;
  localparam int CMD_CLEAR      = 6;

  localparam logic [31:0] STATE_OFF      = 32'd0;
  localparam logic [31:0] STATE_WAIT_LOW = 32'd1;
  localparam logic [31:0] STATE_RAMP     = 32'd2;
  localparam logic [31:0] STATE_RUN      = 32'd5;
  localparam logic [31:0] STATE_DRAIN    = 32'd6;

  localparam int BIT_PASS         = 4;
  localparam int BIT_VALID0       = 5;
  localparam int BIT_VALID1       = 6;
  localparam int BIT_IN_USE       = 7;
  localparam int BIT_SWAP_PENDING = 8;
  localparam int BIT_LOADING      = 9;
  localparam int BIT_POWER_LOSS   = 10;
  localparam int BIT_REFUSED      = 11;
  localparam int BIT_OVERRUN      = 12;
  localparam int BIT_BIST_BUSY    = 13;
  localparam int BIT_BIST_DONE    = 14;

  localparam logic [31:0] MASK_STATE = 32'h0000_000F;

  // PROGRESS fields
  localparam int NEXT_GROUP_LSB   = 16;
  localparam int NEXT_GROUP_WIDTH = 9;

  // Output held at each group's first beat in the backpressure run, and the
  // groups that fill the pipeline before the link stalls settle
  localparam int HOLD_CYCLES = 200;
  localparam int HOLD_SETTLE = 3;

  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;

  // Settling delay after a clock edge before the bench samples or drives
  localparam real SETTLE_NS = 0.001;

  // A status read reflects the core at most about 2 us back
  localparam real STATUS_AGE_NS = 2500.0;

  // ==========================================================================
  // Ports
  // ==========================================================================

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
  logic        scan_en;
  logic        scan_mode;
  logic [19:0] scan_in;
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
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Run settings and clocks
  // ==========================================================================

  string  test_name;
  string  case_names [0:SLOTS-1];
  real    clk_period_ns;
  real    ring_period_ns;
  real    watchdog_us;
  int     seed;
  int     error_count;
  longint cycle;
  logic   checks_armed;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 7.142;
    end
    clk = 1'b0;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The ring clock starts off phase to the core clock and may be changed by a test
  initial begin
    ring_clk = 1'b0;
    #1.3;
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // The main sequence sets the limit at time 0
  initial begin
    #1.0;
    #(watchdog_us * 1000.0);
    fatal($sformatf("watchdog: run exceeded %0.0f us", watchdog_us));
  end

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  function automatic void fail(input string message);
    error_count = error_count + 1;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    if (error_count >= 25) begin
      $display("BENCH FAIL too many errors, run stopped");
      $finish;
    end
  endfunction

  // The calling process runs on to its next timing control after $finish,
  // so the error count is raised to keep a later line from reading as a pass.
  function automatic void fatal(input string message);
    error_count = error_count + 1;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    $finish;
  endfunction

  function automatic void note(input string message);
    $display("note at %0.1f ns: %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [63:0] case_params [0:SLOTS*TABLE_WORDS-1];
  logic [47:0] case_input  [0:SLOTS*MAX_GROUPS*BEATS_PER_GROUP-1];
  logic [67:0] case_expect [0:SLOTS*MAX_GROUPS*CELLS_PER_GROUP-1];
  logic [7:0]  case_groups [0:SLOTS*MAX_GROUPS-1];
  logic [31:0] case_config [0:SLOTS*8-1];
  int          group_index [0:SLOTS*TABLE_WORDS-1];
  int          delivered   [0:SLOTS*TABLE_WORDS-1];
  logic        slot_used   [0:SLOTS-1];

  function automatic int case_first(input int slot);
    return int'(case_config[slot*8]);
  endfunction

  function automatic int case_count(input int slot);
    return int'(case_config[slot*8+1]);
  endfunction

  function automatic int case_shift(input int slot);
    return int'(case_config[slot*8+2]);
  endfunction

  task automatic read_case(input int slot, input string name);
    string folder;
    int    files_groups;
    int    first;
    int    count;
    folder = {"tests/cases/", name};
    case_names[slot] = name;

    // sentinels reveal short files
    for (int i = 0; i < 8; i++) begin
      case_config[slot*8+i] = 32'hFFFF_FFFF;
    end
    for (int i = 0; i < TABLE_WORDS; i++) begin
      case_params[slot*TABLE_WORDS+i] = 64'hDEAD_BEEF_0BAD_F00D;
      group_index[slot*TABLE_WORDS+i] = -1;
      delivered[slot*TABLE_WORDS+i] = 0;
    end
    for (int i = 0; i < MAX_GROUPS; i++) begin
      case_groups[slot*MAX_GROUPS+i] = 8'h00;
    end
    for (int i = 0; i < MAX_GROUPS*BEATS_PER_GROUP; i++) begin
      case_input[slot*MAX_GROUPS*BEATS_PER_GROUP+i] = 48'hDEAD_0BAD_F00D;
    end
    for (int i = 0; i < MAX_GROUPS*CELLS_PER_GROUP; i++) begin
      case_expect[slot*MAX_GROUPS*CELLS_PER_GROUP+i] = {4'hF, 64'h0};
    end

    $readmemh({folder, "/config.hex"}, case_config, slot*8);
    $readmemh({folder, "/params.hex"}, case_params, slot*TABLE_WORDS);
    $readmemh({folder, "/groups.hex"}, case_groups, slot*MAX_GROUPS);
    $readmemh({folder, "/input.hex"}, case_input, slot*MAX_GROUPS*BEATS_PER_GROUP);
    $readmemh({folder, "/expect.hex"}, case_expect, slot*MAX_GROUPS*CELLS_PER_GROUP);

    // consistency
    files_groups = int'(case_config[slot*8+3]);
    first = case_first(slot);
    count = case_count(slot);
    if (case_config[slot*8+4] === 32'hFFFF_FFFF) begin
      fatal($sformatf("case %s: config.hex missing or short", name));
    end
    if (case_config[slot*8+4] != 32'd16) begin
      fatal($sformatf("case %s: made for FFT_LENGTH %0d, the top uses 16", name, case_config[slot*8+4]));
    end
    if (files_groups < 1 || files_groups > MAX_GROUPS) begin
      fatal($sformatf("case %s: %0d groups in the files", name, files_groups));
    end
    if (count < 1 || count > 256 || first + count > 256) begin
      fatal($sformatf("case %s: pass of %0d groups from %0d", name, count, first));
    end
    if (case_config[slot*8+2] > 32'd15) begin
      fatal($sformatf("case %s: detect_shift %0d", name, case_config[slot*8+2]));
    end
    if (case_params[slot*TABLE_WORDS+TABLE_WORDS-1] === 64'hDEAD_BEEF_0BAD_F00D) begin
      fatal($sformatf("case %s: params.hex shorter than 256 words", name));
    end
    if (case_input[slot*MAX_GROUPS*BEATS_PER_GROUP+files_groups*BEATS_PER_GROUP-1] === 48'hDEAD_0BAD_F00D) begin
      fatal($sformatf("case %s: input.hex shorter than %0d groups", name, files_groups));
    end
    for (int i = 0; i < files_groups; i++) begin
      int group;
      group = int'(case_groups[slot*MAX_GROUPS+i]);
      if (group_index[slot*TABLE_WORDS+group] != -1) begin
        fatal($sformatf("case %s: group %0d listed twice", name, group));
      end
      group_index[slot*TABLE_WORDS+group] = i;
      for (int j = 0; j < CELLS_PER_GROUP; j++) begin
        logic [67:0] line;
        line = case_expect[slot*MAX_GROUPS*CELLS_PER_GROUP+i*CELLS_PER_GROUP+j];
        if (line[67:64] != ((j == 0) ? 4'h1 : 4'h0)) begin
          fatal($sformatf("case %s: expect.hex short or out_first wrong at group %0d beat %0d", name, group, j));
        end
      end
    end
    for (int g = first; g < first + count; g++) begin
      if (group_index[slot*TABLE_WORDS+g] == -1) begin
        fatal($sformatf("case %s: group %0d of the pass is not in the files", name, g));
      end
    end
    note($sformatf("case %s: groups %0d to %0d, detect_shift %0d", name, first, first + count - 1, case_shift(slot)));
  endtask

  // Repeats the groups of a case over groups first to first + count - 1. A
  // group's output depends only on its input and its word, so a placed group
  // keeps the expected output of the group whose input and word it takes.
  task automatic place_case(input int slot, input int first, input int count);
    int          source_first;
    int          source_count;
    int          source;
    int          index [0:TABLE_WORDS-1];
    logic [63:0] words [0:TABLE_WORDS-1];
    source_first = case_first(slot);
    source_count = case_count(slot);
    for (int g = 0; g < TABLE_WORDS; g++) begin
      index[g] = group_index[slot*TABLE_WORDS+g];
      words[g] = case_params[slot*TABLE_WORDS+g];
    end
    for (int g = 0; g < TABLE_WORDS; g++) begin
      if (g >= first && g < first + count) begin
        source = source_first + (g - first) % source_count;
        group_index[slot*TABLE_WORDS+g] = index[source];
        case_params[slot*TABLE_WORDS+g] = words[source];
      end else begin
        group_index[slot*TABLE_WORDS+g] = -1;
        case_params[slot*TABLE_WORDS+g] = 64'h0;
      end
      delivered[slot*TABLE_WORDS+g] = 0;
    end
    case_config[slot*8] = 32'(first);
    case_config[slot*8+1] = 32'(count);
    note($sformatf("case %s placed at groups %0d to %0d", case_names[slot], first, first + count - 1));
  endtask

  function automatic logic [47:0] input_beat(input int slot, input int group, input int beat);
    int index;
    index = group_index[slot*TABLE_WORDS+group];
    return case_input[slot*MAX_GROUPS*BEATS_PER_GROUP+index*BEATS_PER_GROUP+beat];
  endfunction

  function automatic logic [67:0] expect_beat(input int slot, input int group, input int position);
    int index;
    index = group_index[slot*TABLE_WORDS+group];
    return case_expect[slot*MAX_GROUPS*CELLS_PER_GROUP+index*CELLS_PER_GROUP+position];
  endfunction

  // ==========================================================================
  // Power-good model
  // ==========================================================================

  // The board raises power good a while after the switch closes and holds it
  // for a while after the switch opens, as the rail capacitance discharges.
  logic rail_good;
  logic force_low;
  logic force_high;
  real  rail_rise_ns;
  real  rail_hold_ns;

  assign az_power_good = (rail_good & ~force_low) | force_high;

  initial begin
    rail_good = 1'b0;
    forever begin
      wait (az_switch_en === 1'b1);
      #(rail_rise_ns);
      if (az_switch_en === 1'b1) begin
        rail_good = 1'b1;
      end
      wait (az_switch_en !== 1'b1);
      #(rail_hold_ns);
      if (az_switch_en !== 1'b1) begin
        rail_good = 1'b0;
      end
    end
  end

  // switch raised only after power good was seen low
  always @(posedge az_switch_en) begin
    if (checks_armed && scan_mode === 1'b0 && az_power_good !== 1'b0) begin
      fail("az_switch_en raised while az_power_good is still high");
    end
  end

  // ==========================================================================
  // Ring driver
  // ==========================================================================

  int   ring_bit;
  logic ring_active;
  logic release_ring_reset_at_frame;
  logic refusal_expected;
  logic overrun_expected;
  logic loss_expected;

  logic        frame_request;
  int          frame_bits;
  logic        frame_write;
  logic [6:0]  frame_address;
  logic [31:0] frame_data;
  logic [31:0] frame_read_data;

  // One process drives every frame, so the frame code exists once. Bits are
  // driven on the falling edge, and ring_out is sampled just after it, which
  // is the value that the next rising edge sees.
  initial begin
    frame_request = 1'b0;
    forever begin
      wait (frame_request === 1'b1);
      serve_frame();
      frame_request = 1'b0;
    end
  end

  task automatic serve_frame();
    logic [39:0] frame;
    frame = {frame_write, frame_address, frame_data};
    frame_read_data = '0;
    ring_active = 1'b1;
    for (int e = 0; e < frame_bits; e++) begin
      @(negedge ring_clk);
      if (release_ring_reset_at_frame && e == 0) begin
        ring_rst_n = 1'b1;
        release_ring_reset_at_frame = 1'b0;
      end
      ring_bit = e;
      ring_sel = 1'b1;
      ring_in = (e < 40) ? frame[39-e] : 1'($urandom);
      #(SETTLE_NS);
      if (!frame_write && e >= 8 && e < 40) begin
        frame_read_data[39-e] = ring_out;
        if ($isunknown(ring_out)) begin
          fail($sformatf("ring_out unknown in read data of register 0x%02h", frame_address));
        end
      end else if (ring_out !== 1'b0) begin
        fail($sformatf("ring_out high outside read data, frame bit %0d, register 0x%02h", e, frame_address));
      end
    end
    @(negedge ring_clk);
    ring_sel = 1'b0;
    ring_in = 1'b0;
    ring_bit = 40;
    #(SETTLE_NS);
    if (ring_out !== 1'b0) begin
      fail($sformatf("ring_out high after the read data of register 0x%02h", frame_address));
    end
    if (!frame_write && frame_address == REG_STATUS) begin
      check_status_flags(frame_read_data);
    end
    ring_active = 1'b0;
  endtask

  task automatic ring_frame(input logic write, input logic [6:0] address, input logic [31:0] data, output logic [31:0] read_data);
    frame_write = write;
    frame_address = address;
    frame_data = data;
    frame_request = 1'b1;
    wait (frame_request === 1'b0);
    read_data = frame_read_data;
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ring_frame(1'b1, address, data, unused);
  endtask

  // A write frame cut short (below 40 bits) or held on past bit 39
  task automatic ring_write_bits(input logic [6:0] address, input logic [31:0] data, input int bits);
    logic [31:0] unused;
    frame_bits = bits;
    ring_frame(1'b1, address, data, unused);
    frame_bits = 40;
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [31:0] data);
    ring_frame(1'b0, address, 32'h0, data);
  endtask

  task automatic ring_read_expect(input logic [6:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ring_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register 0x%02h read 0x%08h, expected 0x%08h", what, address, data, expected));
    end
  endtask

  // Sticky error flags may appear only where a test provokes them
  function automatic void check_status_flags(input logic [31:0] status);
    if (status[BIT_REFUSED] && !refusal_expected) begin
      fail($sformatf("STATUS.REFUSED set by a command that should have been accepted (STATUS 0x%08h)", status));
      refusal_expected = 1'b1;
    end
    if (status[BIT_OVERRUN] && !overrun_expected) begin
      fail($sformatf("STATUS.OVERRUN set although ring writes were spaced (STATUS 0x%08h)", status));
      overrun_expected = 1'b1;
    end
    if (status[BIT_POWER_LOSS] && !loss_expected) begin
      fail($sformatf("STATUS.POWER_LOSS set with power good held (STATUS 0x%08h)", status));
      loss_expected = 1'b1;
    end
  endfunction

  task automatic send_command(input int command);
    ring_write(REG_COMMAND, 32'h1 << command);
  endtask

  logic        status_request;
  logic        status_fatal;
  logic        status_found;
  logic [31:0] status_mask;
  logic [31:0] status_value;
  logic [31:0] status_result;
  real         status_timeout_us;
  string       status_what;

  // Shared sequences run in their own process, because Verilator copies a
  // task into every caller and the bench would otherwise build slowly.
  initial begin
    status_request = 1'b0;
    forever begin
      wait (status_request === 1'b1);
      serve_wait_status();
      status_request = 1'b0;
    end
  end

  task automatic serve_wait_status();
    real deadline;
    deadline = $realtime + status_timeout_us * 1000.0;
    forever begin
      ring_read(REG_STATUS, status_result);
      if ((status_result & status_mask) == status_value) begin
        status_found = 1'b1;
        return;
      end
      if ($realtime > deadline) begin
        status_found = 1'b0;
        if (status_fatal) begin
          fatal($sformatf("time-out after %0.1f us waiting for %s, STATUS 0x%08h", status_timeout_us, status_what, status_result));
        end
        return;
      end
    end
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input real timeout_us, input string what, output logic [31:0] status);
    status_mask = mask;
    status_value = value;
    status_timeout_us = timeout_us;
    status_what = what;
    status_fatal = 1'b1;
    status_request = 1'b1;
    wait (status_request === 1'b0);
    status = status_result;
  endtask

  // As wait_status, but a time-out is reported and the test goes on
  task automatic poll_status(input logic [31:0] mask, input logic [31:0] value, input real timeout_us, input string what, output logic [31:0] status, output logic found);
    status_mask = mask;
    status_value = value;
    status_timeout_us = timeout_us;
    status_what = what;
    status_fatal = 1'b0;
    status_request = 1'b1;
    wait (status_request === 1'b0);
    status = status_result;
    found = status_found;
    if (!found) begin
      fail($sformatf("time-out after %0.1f us waiting for %s, STATUS 0x%08h", timeout_us, what, status));
    end
  endtask

  task automatic wait_state(input logic [31:0] state, input real timeout_us, input string what);
    logic [31:0] status;
    wait_status(MASK_STATE, state, timeout_us, what, status);
  endtask

  task automatic settle_status(output logic [31:0] status);
    #(STATUS_AGE_NS);
    ring_read(REG_STATUS, status);
  endtask

  // PROGRESS is a copy of the core state as old as STATUS may be
  task automatic read_progress(output logic [31:0] progress);
    #(STATUS_AGE_NS);
    ring_read(REG_PROGRESS, progress);
  endtask

  task automatic clear_flags();
    logic [31:0] status;
    send_command(CMD_CLEAR);
    wait_status((32'h1 << BIT_REFUSED) | (32'h1 << BIT_OVERRUN) | (32'h1 << BIT_POWER_LOSS), 32'h0, 20.0, "CLEAR", status);
    refusal_expected = 1'b0;
    overrun_expected = 1'b0;
    loss_expected = 1'b0;
  endtask

  logic  refusal_request;
  int    refusal_command;
  string refusal_what;

  initial begin
    refusal_request = 1'b0;
    forever begin
      wait (refusal_request === 1'b1);
      serve_expect_refused();
      refusal_request = 1'b0;
    end
  end

  task automatic serve_expect_refused();
    logic [31:0] status;
    refusal_expected = 1'b1;
    send_command(refusal_command);
    wait_status(32'h1 << BIT_REFUSED, 32'h1 << BIT_REFUSED, 20.0, {"REFUSED after ", refusal_what}, status);
    send_command(CMD_CLEAR);
    wait_status(32'h1 << BIT_REFUSED, 32'h0, 20.0, "CLEAR after a refusal", status);
    refusal_expected = 1'b0;
    note({"refused as required: ", refusal_what});
  endtask

  task automatic expect_refused(input int command, input string what);
    refusal_command = command;
    refusal_what = what;
    refusal_request = 1'b1;
    wait (refusal_request === 1'b0);
  endtask

  function automatic int next_group_of(input logic [31:0] progress);
    return int'(progress[NEXT_GROUP_LSB +: NEXT_GROUP_WIDTH]);
  endfunction

  task automatic expect_progress_next(input int expected, input string what);
    logic [31:0] progress;
    read_progress(progress);
    if (next_group_of(progress) != expected) begin
      fail($sformatf("%s: PROGRESS.next_group %0d, but group %0d is the first not delivered", what, next_group_of(progress), expected));
    end
  endtask

  // ==========================================================================
  // Table and power commands
  // ==========================================================================

  logic bench_in_use;
  logic bench_swap_pending;

  // TABLE_LOW holds its value, so it is written only when the next word
  // needs another low half. This nearly halves a load of mostly zero words.
  task automatic write_table_words(input int slot, input int first_word, input int words);
    logic [63:0] word;
    for (int w = first_word; w < first_word + words; w++) begin
      word = case_params[slot*TABLE_WORDS+w];
      if (w == first_word || word[31:0] != case_params[slot*TABLE_WORDS+w-1][31:0]) begin
        ring_write(REG_TABLE_LOW, word[31:0]);
      end
      ring_write(REG_TABLE_HIGH, word[63:32]);
    end
  endtask

  logic install_request;
  int   install_slot;

  initial begin
    install_request = 1'b0;
    forever begin
      wait (install_request === 1'b1);
      serve_install_table();
      install_request = 1'b0;
    end
  end

  task automatic serve_install_table();
    logic [31:0] status;
    logic [31:0] progress;
    int          valid_bit;
    valid_bit = bench_in_use ? BIT_VALID0 : BIT_VALID1;
    send_command(CMD_LOAD_START);
    write_table_words(install_slot, 0, TABLE_WORDS);
    wait_status((32'h1 << valid_bit) | (32'h1 << BIT_LOADING), 32'h1 << valid_bit, 40.0, "table valid after a full load", status);
    read_progress(progress);
    if (progress[8:0] != 9'd256) begin
      fail($sformatf("PROGRESS words loaded %0d after a full load", progress[8:0]));
    end
    send_command(CMD_SWAP);
    wait_status(32'h1 << BIT_SWAP_PENDING, 32'h1 << BIT_SWAP_PENDING, 20.0, "SWAP_PENDING", status);
    bench_swap_pending = 1'b1;
  endtask

  // Loads the table not in use with a case's parameters and requests the swap
  task automatic install_table(input int slot);
    install_slot = slot;
    install_request = 1'b1;
    wait (install_request === 1'b0);
  endtask

  task automatic power_up();
    send_command(CMD_POWER_UP);
    wait_state(STATE_RUN, (rail_rise_ns + rail_hold_ns) / 1000.0 + 40.0, "power state RUN after POWER_UP");
    if (az_switch_en !== 1'b1) begin
      fail("az_switch_en low in power state RUN");
    end
  endtask

  task automatic power_down();
    send_command(CMD_POWER_DOWN);
    wait_state(STATE_OFF, 100.0, "power state OFF after POWER_DOWN");
    if (az_switch_en !== 1'b0) begin
      fail("az_switch_en high in power state OFF");
    end
  endtask

  // ==========================================================================
  // Link driver
  // ==========================================================================

  logic feed_active;
  logic link_open;
  int   feed_slot;
  int   feed_first;
  int   feed_total;
  int   feed_beat;
  int   feed_limit;
  int   feed_hold_at;
  int   gap_percent;
  int   gap_per_mille_long;
  int   gap_left;
  int   link_stalls [0:MAX_GROUPS-1];

  task automatic driver_new_pass(input int slot, input int first, input int count);
    feed_slot = slot;
    feed_first = first;
    feed_total = count * BEATS_PER_GROUP;
    feed_beat = 0;
    feed_limit = feed_total;
    feed_hold_at = -1;
    feed_active = 1'b1;
    for (int g = 0; g < MAX_GROUPS; g++) begin
      link_stalls[g] = 0;
    end
  endtask

  function automatic logic offer_gap();
    if (gap_left > 0) begin
      gap_left = gap_left - 1;
      return 1'b1;
    end
    if (gap_per_mille_long > 0 && $urandom_range(999, 0) < gap_per_mille_long) begin
      gap_left = $urandom_range(300, 20);
      return 1'b1;
    end
    return $urandom_range(99, 0) < gap_percent;
  endfunction

  // The beat offered now is taken at the next rising edge if in_ready is high
  always @(negedge clk) begin
    #(SETTLE_NS);
    input_cycle();
  end

  task automatic input_cycle();
    logic ready;
    logic offer;
    ready = in_ready;
    if (checks_armed) begin
      if (rst_n !== 1'b1 && ready !== 1'b0) begin
        fail("in_ready high while rst_n is asserted");
      end else if (rst_n === 1'b1 && $isunknown(ready)) begin
        fail("in_ready unknown after reset");
      end else if (ready === 1'b1 && !link_open) begin
        fail("in_ready high outside a pass");
      end else if (ready === 1'b1 && feed_active && feed_beat >= feed_total) begin
        fail($sformatf("in_ready high after the last group of the pass was accepted (%0d beats)", feed_beat));
      end
    end
    offer = feed_active && feed_beat < feed_total && feed_beat != feed_hold_at && !offer_gap();
    if (offer) begin
      if (ready !== 1'b1 && rst_n === 1'b1) begin
        link_stalls[feed_beat / BEATS_PER_GROUP] = link_stalls[feed_beat / BEATS_PER_GROUP] + 1;
      end
      in_valid = 1'b1;
      in_data = input_beat(feed_slot, feed_first + feed_beat / BEATS_PER_GROUP, feed_beat % BEATS_PER_GROUP);
      if (ready === 1'b1 && rst_n === 1'b1) begin
        if (feed_beat >= feed_limit) begin
          fail($sformatf("beat %0d of group %0d accepted after the group boundary that closes the pass", feed_beat % BEATS_PER_GROUP, feed_first + feed_beat / BEATS_PER_GROUP));
        end
        feed_beat = feed_beat + 1;
      end
    end else begin
      in_valid = 1'b0;
      in_data = 48'({$urandom, $urandom});
    end
  endtask

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  int          ready_mode;
  int          ready_percent;
  int          stall_per_mille;
  int          stall_min;
  int          stall_max;
  int          stall_left;
  logic        handover_stalls;
  int          handover_beat;
  logic        handover_done;
  int          group_hold_cycles;
  int          held_group;
  logic        out_hold_pending;
  logic [63:0] out_hold_data;
  logic        out_hold_first;
  int          reset_samples;

  logic        mon_pass_open;
  int          mon_slot;
  int          mon_pass_next;
  int          mon_pass_end;
  logic        mon_open;
  int          mon_beat;
  logic        cut_expected;
  logic [63:0] group_beats [0:CELLS_PER_GROUP-1];
  int          outputs_done;
  longint      output_first_cycle [0:MAX_OUTPUTS-1];
  real         output_first_ns    [0:MAX_OUTPUTS-1];
  longint      open_first_cycle;
  longint      group_done_cycle;
  real         open_first_ns;
  int          groups_bad;

  function automatic logic choose_out_ready();
    if (stall_left > 0) begin
      stall_left = stall_left - 1;
      return 1'b0;
    end
    if (ready_mode == READY_HIGH) begin
      return 1'b1;
    end
    if ($urandom_range(999, 0) < stall_per_mille) begin
      stall_left = $urandom_range(stall_max, stall_min);
      return 1'b0;
    end
    return $urandom_range(99, 0) < ready_percent;
  endfunction

  task automatic monitor_new_pass(input int slot, input int first, input int count);
    if (mon_open) begin
      if (cut_expected) begin
        note($sformatf("group %0d cut short after %0d beats, discarded", mon_pass_next, mon_beat));
      end else begin
        fail($sformatf("group %0d left unfinished after %0d beats without a cause", mon_pass_next, mon_beat));
      end
      mon_open = 1'b0;
      mon_beat = 0;
    end
    cut_expected = 1'b0;
    mon_slot = slot;
    mon_pass_next = first;
    mon_pass_end = first + count;
    mon_pass_open = 1'b1;
    slot_used[slot] = 1'b1;
  endtask

  always @(negedge clk) begin
    #(SETTLE_NS);
    output_cycle();
  end

  task automatic output_cycle();
    logic take;
    if (rst_n !== 1'b1) begin
      if (checks_armed && out_valid !== 1'b0) begin
        fail("out_valid high while rst_n is asserted");
      end
      if (checks_armed && scan_mode === 1'b0 && az_switch_en !== 1'b0) begin
        fail("az_switch_en high while rst_n is asserted");
      end
      out_hold_pending = 1'b0;
      reset_samples = 2;
    end else begin
      if (checks_armed && $isunknown({out_valid, az_switch_en})) begin
        fail("out_valid or az_switch_en unknown after reset");
      end

      // the sample at the release and the one after the first rising edge
      if (reset_samples > 0) begin
        if (checks_armed && out_valid !== 1'b0) begin
          fail("out_valid high in the first cycle after rst_n");
        end
        reset_samples = reset_samples - 1;
      end
      if (out_hold_pending) begin
        if (out_valid !== 1'b1) begin
          fail("out_valid fell before the beat was taken");
        end else if (out_data !== out_hold_data || out_first !== out_hold_first) begin
          fail($sformatf("output beat changed before it was taken: 0x%016h first %0d, then 0x%016h first %0d", out_hold_data, out_hold_first, out_data, out_first));
        end
      end
    end
    // A long stall late in a group holds stage 2 while the next lines arrive,
    // which brings the store bank handover to its limit.
    if (handover_stalls && mon_open && !handover_done && mon_beat == handover_beat) begin
      stall_left = $urandom_range(800, 200);
      handover_done = 1'b1;
    end
    if (group_hold_cycles > 0 && out_valid === 1'b1 && out_first === 1'b1 && held_group != mon_pass_next) begin
      stall_left = group_hold_cycles;
      held_group = mon_pass_next;
    end
    out_ready = choose_out_ready();
    take = rst_n === 1'b1 && out_valid === 1'b1 && out_ready === 1'b1;
    out_hold_pending = rst_n === 1'b1 && out_valid === 1'b1 && out_ready !== 1'b1;
    out_hold_data = out_data;
    out_hold_first = out_first;
    if (take) begin
      take_output_beat(out_first, out_data);
    end
  endtask

  task automatic take_output_beat(input logic first, input logic [63:0] data);
    if ($isunknown({first, data})) begin
      fail("output beat with unknown bits");
    end
    if (!mon_pass_open) begin
      fail($sformatf("output beat 0x%016h while no pass was started", data));
      return;
    end
    if (first) begin
      if (mon_open) begin
        fail($sformatf("out_first at beat %0d of group %0d", mon_beat, mon_pass_next));
      end
      if (mon_pass_next >= mon_pass_end) begin
        fail($sformatf("group output beyond the last group %0d of the pass", mon_pass_end - 1));
      end
      mon_open = 1'b1;
      mon_beat = 0;
      handover_beat = $urandom_range(126, 96);
      handover_done = 1'b0;
      open_first_cycle = cycle;
      open_first_ns = $realtime;
    end else if (!mon_open) begin
      fail($sformatf("output beat 0x%016h without out_first after a complete group", data));
      return;
    end
    group_beats[mon_beat] = data;
    mon_beat = mon_beat + 1;
    if (mon_beat == CELLS_PER_GROUP) begin
      finish_group();
    end
  endtask

  task automatic finish_group();
    int          group;
    int          mismatches;
    logic [67:0] expected;
    group = mon_pass_next;
    mismatches = 0;
    if (group < mon_pass_end) begin
      for (int j = 0; j < CELLS_PER_GROUP; j++) begin
        expected = expect_beat(mon_slot, group, j);
        if (group_beats[j] !== expected[63:0]) begin
          mismatches = mismatches + 1;
          if (mismatches <= 3) begin
            fail($sformatf("case %s group %0d beat %0d: 0x%016h, expected 0x%016h", case_names[mon_slot], group, j, group_beats[j], expected[63:0]));
          end
        end
      end
      if (mismatches > 0) begin
        groups_bad = groups_bad + 1;
        fail($sformatf("case %s group %0d: %0d of 128 beats wrong", case_names[mon_slot], group, mismatches));
      end
      delivered[mon_slot*TABLE_WORDS+group] = delivered[mon_slot*TABLE_WORDS+group] + 1;
      if (delivered[mon_slot*TABLE_WORDS+group] > 1) begin
        fail($sformatf("case %s group %0d delivered %0d times", case_names[mon_slot], group, delivered[mon_slot*TABLE_WORDS+group]));
      end
    end
    if (outputs_done < MAX_OUTPUTS) begin
      output_first_cycle[outputs_done] = open_first_cycle;
      output_first_ns[outputs_done] = open_first_ns;
    end
    outputs_done = outputs_done + 1;
    group_done_cycle = cycle;
    mon_open = 1'b0;
    mon_beat = 0;
    mon_pass_next = mon_pass_next + 1;
  endtask

  // ==========================================================================
  // Pass control
  // ==========================================================================

  logic start_request;
  int   start_slot;
  int   start_first;
  int   start_count;
  int   start_shift;

  initial begin
    start_request = 1'b0;
    forever begin
      wait (start_request === 1'b1);
      serve_start_pass();
      start_request = 1'b0;
    end
  end

  function automatic logic [31:0] pass_word_of(input int first, input int count, input int shift);
    return {12'h0, 4'(shift), 8'(count - 1), 8'(first)};
  endfunction

  task automatic serve_start_pass();
    logic [31:0] pass_word;
    logic [31:0] status;
    pass_word = pass_word_of(start_first, start_count, start_shift);
    ring_write(REG_PASS, pass_word);
    ring_read_expect(REG_PASS, pass_word, "PASS read back");
    monitor_new_pass(start_slot, start_first, start_count);
    if (!feed_active || feed_slot != start_slot || feed_first != start_first || feed_total != start_count * BEATS_PER_GROUP || feed_beat != 0) begin
      driver_new_pass(start_slot, start_first, start_count);
    end
    link_open = 1'b1;
    send_command(CMD_START);
    note($sformatf("START case %s groups %0d to %0d", case_names[start_slot], start_first, start_first + start_count - 1));
    if (bench_swap_pending) begin
      bench_in_use = !bench_in_use;
      bench_swap_pending = 1'b0;
    end
    wait_status((32'h1 << BIT_IN_USE) | (32'h1 << BIT_SWAP_PENDING), 32'(bench_in_use) << BIT_IN_USE, 20.0, "swap applied by START", status);
  endtask

  task automatic start_pass(input int slot, input int first, input int count, input int shift);
    start_slot = slot;
    start_first = first;
    start_count = count;
    start_shift = shift;
    start_request = 1'b1;
    wait (start_request === 1'b0);
  endtask

  task automatic wait_cycles_until_beat(input int beat, input real timeout_us, input string what);
    real deadline;
    deadline = $realtime + timeout_us * 1000.0;
    while (feed_beat < beat) begin
      @(negedge clk);
      if ($realtime > deadline) begin
        fatal($sformatf("time-out after %0.1f us waiting for %s (beat %0d of %0d taken)", timeout_us, what, feed_beat, feed_total));
      end
    end
  endtask

  task automatic wait_outputs(input int groups, input real timeout_us, input string what);
    real deadline;
    deadline = $realtime + timeout_us * 1000.0;
    while (mon_pass_next < groups) begin
      @(negedge clk);
      if ($realtime > deadline) begin
        fatal($sformatf("time-out after %0.1f us waiting for %s (output: group %0d next, %0d beats of it; input: %0d of %0d beats taken)", timeout_us, what, mon_pass_next, mon_beat, feed_beat, feed_total));
      end
    end
  endtask

  logic finish_request;
  real  finish_timeout_us;

  initial begin
    finish_request = 1'b0;
    forever begin
      wait (finish_request === 1'b1);
      serve_finish_pass();
      finish_request = 1'b0;
    end
  end

  task automatic serve_finish_pass();
    logic [31:0] status;
    wait_outputs(mon_pass_end, finish_timeout_us, "the last group of the pass");
    link_open = 1'b0;
    feed_active = 1'b0;
    wait_status(32'h1 << BIT_PASS, 32'h0, 20.0, "pass end", status);
    expect_progress_next(mon_pass_end, "end of pass");
  endtask

  task automatic finish_pass(input real timeout_us);
    finish_timeout_us = timeout_us;
    finish_request = 1'b1;
    wait (finish_request === 1'b0);
  endtask

  // Cuts the link at once, for a loss or a reset that ends the pass
  task automatic close_link();
    link_open = 1'b0;
    feed_active = 1'b0;
  endtask

  // ==========================================================================
  // Common sequences
  // ==========================================================================

  task automatic bring_up();
    logic [31:0] status;
    repeat (12) @(negedge clk);
    checks_armed = 1'b1;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    ring_read_expect(REG_ID, ID_VALUE, "ID after reset");
    settle_status(status);
    if ((status & 32'h0000_7F7F) != 32'h0) begin
      fail($sformatf("STATUS 0x%08h after reset, expected OFF with no table, pass, load or flag", status));
    end
    bench_in_use = status[BIT_IN_USE];
  endtask

  task automatic run_case(input int slot, input real timeout_us);
    start_pass(slot, case_first(slot), case_count(slot), case_shift(slot));
    finish_pass(timeout_us);
  endtask

  task automatic final_checks();
    logic [31:0] status;
    if (mon_open) begin
      fail($sformatf("group %0d unfinished at the end of the run (%0d beats)", mon_pass_next, mon_beat));
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_used[slot]) begin
        for (int g = case_first(slot); g < case_first(slot) + case_count(slot); g++) begin
          if (delivered[slot*TABLE_WORDS+g] != 1) begin
            fail($sformatf("case %s group %0d delivered %0d times, expected once", case_names[slot], g, delivered[slot*TABLE_WORDS+g]));
          end
        end
      end
    end
    ring_read(REG_STATUS, status);
    if (status[BIT_PASS]) begin
      fail("STATUS.PASS still set at the end of the run");
    end
  endtask

  function automatic int half_group_point(input int groups_in);
    return groups_in * BEATS_PER_GROUP + BEATS_PER_GROUP / 2 + 6;
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Full rate, with in_valid and out_ready held high
  task automatic test_workload();
    int     count;
    int     steady_first;
    int     intervals;
    real    bin_cycles;
    count = case_count(0);
    steady_first = 2;
    intervals = count - 1 - steady_first;
    if (intervals < 16) begin
      fatal($sformatf("case %s has %0d groups, so %0d steady-state intervals; 16 are needed", case_names[0], count, intervals));
    end
    install_table(0);
    power_up();
    run_case(0, 200.0 + count * 10.0);
    bin_cycles = real'(output_first_cycle[count-1] - output_first_cycle[steady_first]) / real'(intervals) / 4.0;
    $display("FIGURE steady_start_ns %0.0f", output_first_ns[steady_first]);
    $display("FIGURE steady_end_ns %0.0f", output_first_ns[count-1]);
    $display("FIGURE range_bin_cycles %0.2f", bin_cycles);
    if (bin_cycles > 68.0) begin
      fail($sformatf("%0.2f cycles per range bin over %0d groups, the specification's limit is 68", bin_cycles, intervals));
    end
  endtask

  // One case through a pass, with optional random input gaps
  task automatic test_single(input int gaps);
    install_table(0);
    power_up();
    gap_percent = gaps;
    run_case(0, 400.0 + case_count(0) * 40.0);
  endtask

  task automatic test_backpressure();
    install_table(0);
    power_up();
    gap_percent = 15;
    gap_per_mille_long = 4;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    stall_per_mille = 4;
    stall_min = 150;
    stall_max = 1200;
    handover_stalls = 1'b1;
    run_case(0, 600.0 + case_count(0) * 60.0);

    // output held at the first beat of every group, link offered in every cycle
    install_table(1);
    gap_percent = 0;
    gap_per_mille_long = 0;
    ready_mode = READY_HIGH;
    stall_per_mille = 0;
    stall_left = 0;
    handover_stalls = 1'b0;
    group_hold_cycles = HOLD_CYCLES;
    run_case(1, 400.0 + case_count(1) * 20.0);
    group_hold_cycles = 0;

    // Both store banks are handed over by one rule, so once the first
    // groups have filled the pipeline every group holds the link alike.
    if (case_count(1) < HOLD_SETTLE + 2) begin
      fatal($sformatf("case %s needs %0d groups for a steady handover", case_names[1], HOLD_SETTLE + 2));
    end
    for (int g = 0; g < case_count(1); g++) begin
      note($sformatf("group %0d held the link for %0d cycles", case_first(1) + g, link_stalls[g]));
    end
    if (link_stalls[case_count(1) - 1] == 0) begin
      fail("the output hold at each group's first beat never reached the link");
    end
    for (int g = HOLD_SETTLE + 1; g < case_count(1); g++) begin
      if (link_stalls[g] != link_stalls[g-1]) begin
        fail($sformatf("group %0d held the link for %0d cycles and group %0d for %0d, with the output held alike", case_first(1) + g, link_stalls[g], case_first(1) + g - 1, link_stalls[g-1]));
      end
    end
  endtask

  // Table load and swap during a pass, refusals, back-to-back passes
  task automatic test_swap();
    logic [31:0] status;
    int          first;
    int          count;
    if (case_params[case_first(1)] == case_params[TABLE_WORDS+case_first(1)]) begin
      note("both cases hold the same word for the second pass's first group, so a late swap shows only on later groups");
    end
    install_table(0);
    power_up();

    // first pass held in the middle of its last group
    first = case_first(0);
    count = case_count(0);
    driver_new_pass(0, first, count);
    feed_hold_at = (count - 1) * BEATS_PER_GROUP + BEATS_PER_GROUP / 2;
    start_pass(0, first, count, case_shift(0));

    // load of the other table during the pass
    send_command(CMD_LOAD_START);
    write_table_words(1, 0, 16);
    wait_status(32'h1 << BIT_LOADING, 32'h1 << BIT_LOADING, 20.0, "LOADING", status);
    expect_refused(CMD_SWAP, "SWAP during a load");
    write_table_words(1, 16, TABLE_WORDS - 16);
    wait_status((32'h1 << (bench_in_use ? BIT_VALID0 : BIT_VALID1)) | (32'h1 << BIT_LOADING), 32'h1 << (bench_in_use ? BIT_VALID0 : BIT_VALID1), 40.0, "second table valid", status);
    wait_cycles_until_beat(feed_hold_at, 1000.0, "the first pass to reach its last group");
    expect_refused(CMD_START, "START during a pass");

    // swap requested in the last group of the pass
    send_command(CMD_SWAP);
    wait_status(32'h1 << BIT_SWAP_PENDING, 32'h1 << BIT_SWAP_PENDING, 20.0, "SWAP_PENDING during a pass", status);
    bench_swap_pending = 1'b1;
    if (status[BIT_IN_USE] != bench_in_use) begin
      fail("IN_USE changed by a SWAP during a pass");
    end
    expect_refused(CMD_LOAD_START, "LOAD_START with a swap pending");
    feed_hold_at = -1;

    // second pass right after the first
    wait_outputs(first + count, 400.0, "the end of the first pass");
    feed_active = 1'b0;
    link_open = 1'b0;
    run_case(1, 400.0 + case_count(1) * 10.0);
  endtask

  // Power-down in mid-pass, power-up while power good is still high
  task automatic test_powercycle();
    logic [31:0] status;
    real         deadline;
    real         run_hold_ns;
    int          first;
    int          count;
    int          resume;
    int          limit;
    install_table(0);
    power_up();
    first = case_first(0);
    count = case_count(0);
    if (count < 4) begin
      fatal($sformatf("case %s needs 4 groups for a power cycle in mid-pass", case_names[0]));
    end
    run_hold_ns = rail_hold_ns;
    rail_hold_ns = 12000.0;
    start_pass(0, first, count, case_shift(0));
    wait_cycles_until_beat(half_group_point(2), 200.0, "the middle of the third group");

    // pass closes at the next group boundary
    send_command(CMD_POWER_DOWN);
    repeat (100) @(negedge clk);
    limit = (feed_beat / BEATS_PER_GROUP + 1) * BEATS_PER_GROUP;
    feed_limit = limit;

    // the drain lasts for hundreds of cycles, so STATUS must show it
    deadline = $realtime + 100000.0;
    do begin
      ring_read(REG_STATUS, status);
    end while (status[3:0] != STATE_DRAIN[3:0] && status[3:0] != STATE_OFF[3:0] && $realtime < deadline);
    if (status[3:0] == STATE_DRAIN[3:0]) begin
      expect_refused(CMD_POWER_DOWN, "POWER_DOWN in DRAIN");
    end else begin
      fail($sformatf("power state DRAIN not seen after POWER_DOWN in mid-pass (STATUS 0x%08h)", status));
    end
    wait_state(STATE_OFF, 200.0, "power state OFF after POWER_DOWN in mid-pass");
    if (feed_beat % BEATS_PER_GROUP != 0) begin
      fail($sformatf("POWER_DOWN stopped the link at beat %0d of group %0d, not at a group boundary", feed_beat % BEATS_PER_GROUP, first + feed_beat / BEATS_PER_GROUP));
    end
    close_link();
    if (az_switch_en !== 1'b0) begin
      fail("az_switch_en high after power-down");
    end
    if (mon_open) begin
      fail($sformatf("group %0d unfinished after a power-down drain", mon_pass_next));
    end
    if (mon_pass_next != first + feed_beat / BEATS_PER_GROUP) begin
      fail($sformatf("%0d groups accepted before power-down but %0d output", feed_beat / BEATS_PER_GROUP, mon_pass_next - first));
    end
    expect_progress_next(mon_pass_next, "after power-down");
    resume = mon_pass_next;

    // power-up while the rail is still charged
    if (rail_good !== 1'b1) begin
      fail("rail already discharged; POWER_UP would not meet a high power good");
    end
    send_command(CMD_POWER_UP);
    #(STATUS_AGE_NS);
    wait_state(STATE_WAIT_LOW, 20.0, "WAIT_LOW while power good is high");
    if (az_switch_en !== 1'b0 || rail_good !== 1'b1) begin
      fail("POWER_UP test lost its condition: power good fell before WAIT_LOW was seen");
    end
    wait_state(STATE_RUN, rail_hold_ns / 1000.0 + 60.0, "power state RUN after a POWER_UP with power good high");
    rail_hold_ns = run_hold_ns;

    // resume from NEXT_GROUP
    run_case_from(0, resume, first + count - resume);

    // swap while the engines are off
    power_down();
    install_table(1);
    power_up();
    run_case(1, 400.0 + case_count(1) * 10.0);
  endtask

  task automatic run_case_from(input int slot, input int first, input int count);
    start_pass(slot, first, count, case_shift(slot));
    finish_pass(400.0 + count * 20.0);
  endtask

  // Loss of power good at full rate, then a power-up with glitches
  task automatic test_powerloss();
    logic [31:0] status;
    logic [31:0] progress;
    int          first;
    int          count;
    int          resume;
    longint      loss_cycle;
    real         run_rise_ns;
    install_table(0);
    power_up();
    first = case_first(0);
    count = case_count(0);
    if (count < 4) begin
      fatal($sformatf("case %s needs 4 groups for a loss in mid-pass", case_names[0]));
    end
    start_pass(0, first, count, case_shift(0));
    wait_outputs(first + 1, 200.0, "the first output group");
    do begin
      @(negedge clk);
    end while (feed_beat % BEATS_PER_GROUP != 142);

    // loss in mid-group
    force_low = 1'b1;
    loss_expected = 1'b1;
    cut_expected = 1'b1;
    loss_cycle = cycle;
    note($sformatf("power good lost at input beat %0d, output beat %0d of group %0d", feed_beat % BEATS_PER_GROUP, mon_beat, mon_pass_next));
    repeat (16) @(negedge clk);
    close_link();
    while (az_switch_en === 1'b1) begin
      @(negedge clk);
      if (cycle - loss_cycle > 64) begin
        fatal("az_switch_en still high 64 cycles after a loss of power good");
      end
    end
    note($sformatf("az_switch_en dropped %0d cycles after the loss", cycle - loss_cycle));
    wait_status(MASK_STATE | (32'h1 << BIT_POWER_LOSS) | (32'h1 << BIT_PASS), STATE_OFF | (32'h1 << BIT_POWER_LOSS), 20.0, "OFF with POWER_LOSS after a loss", status);
    read_progress(progress);
    resume = next_group_of(progress);
    if (resume != mon_pass_next) begin
      fail($sformatf("PROGRESS.next_group %0d after a loss, but group %0d is the first not delivered", resume, mon_pass_next));
      resume = mon_pass_next;
    end
    wait (rail_good === 1'b0);
    force_low = 1'b0;
    clear_flags();

    // glitches on power good while the rail ramps
    run_rise_ns = rail_rise_ns;
    rail_rise_ns = 9000.0;
    send_command(CMD_POWER_UP);
    wait (az_switch_en === 1'b1);
    #500.0;
    for (int pulse = 0; pulse < 4; pulse++) begin
      @(negedge clk);
      force_high = 1'b1;
      repeat (50) @(negedge clk);
      force_high = 1'b0;
      repeat (3) @(negedge clk);
    end
    while (rail_good !== 1'b1) begin
      ring_read(REG_STATUS, status);
      if (rail_good !== 1'b1 && status[3:0] != STATE_RAMP[3:0] && status[3:0] != STATE_WAIT_LOW[3:0]) begin
        fail($sformatf("power state %0d while the rail is still ramping after glitches, expected RAMP", status[3:0]));
      end
    end
    wait_state(STATE_RUN, 40.0, "power state RUN after the ramp");
    rail_rise_ns = run_rise_ns;

    // resume from NEXT_GROUP
    run_case_from(0, resume, first + count - resume);

    // a load goes on through a loss
    send_command(CMD_LOAD_START);
    write_table_words(0, 0, 100);
    @(negedge clk);
    force_low = 1'b1;
    loss_expected = 1'b1;
    wait (az_switch_en === 1'b0);
    write_table_words(0, 100, TABLE_WORDS - 100);
    wait_status((32'h1 << (bench_in_use ? BIT_VALID0 : BIT_VALID1)) | (32'h1 << BIT_LOADING) | MASK_STATE, 32'h1 << (bench_in_use ? BIT_VALID0 : BIT_VALID1) | STATE_OFF, 40.0, "a load completed through a loss", status);
    wait (rail_good === 1'b0);
    force_low = 1'b0;
    clear_flags();
  endtask

  // Core reset alone in mid-traffic
  task automatic test_core_reset();
    logic [31:0] status;
    logic [31:0] progress;
    int          first;
    int          count;
    int          resume;
    install_table(0);
    power_up();
    first = case_first(0);
    count = case_count(0);
    if (count < 4) begin
      fatal($sformatf("case %s needs 4 groups for a reset in mid-pass", case_names[0]));
    end
    start_pass(0, first, count, case_shift(0));
    wait_outputs(first + 1, 200.0, "the first output group");
    while (!(mon_open && mon_beat >= 100 && mon_beat < 124)) begin
      @(negedge clk);
    end

    // reset with an output group open and in_valid held high
    @(negedge clk);
    rst_n = 1'b0;
    cut_expected = 1'b1;
    note($sformatf("rst_n asserted at output beat %0d of group %0d, input beat %0d", mon_beat, mon_pass_next, feed_beat % BEATS_PER_GROUP));
    resume = mon_pass_next;
    close_link();
    driver_new_pass(0, resume, first + count - resume);

    // a command whose transfer falls inside the reset is discarded and
    // leaves REFUSED set
    refusal_expected = 1'b1;
    send_command(CMD_POWER_UP);
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    settle_status(status);
    if (status[3:0] != STATE_OFF[3:0] || status[BIT_VALID0] || status[BIT_VALID1] || status[BIT_PASS] || status[BIT_LOADING]) begin
      fail($sformatf("STATUS 0x%08h after rst_n: OFF with no valid table, pass or load expected, and the POWER_UP sent during the reset discarded", status));
    end
    if (!status[BIT_REFUSED]) begin
      fail($sformatf("STATUS 0x%08h after rst_n: REFUSED not set by the POWER_UP discarded during the reset", status));
    end
    clear_flags();
    read_progress(progress);
    if (next_group_of(progress) != resume) begin
      fail($sformatf("PROGRESS.next_group %0d after rst_n, but group %0d is the first not delivered", next_group_of(progress), resume));
    end
    bench_in_use = status[BIT_IN_USE];
    bench_swap_pending = 1'b0;

    // a second reset, with a command that reaches the core in the first
    // cycle after it: discarded with REFUSED set, then the next one is taken
    @(negedge clk);
    rst_n = 1'b0;
    ring_bit = -1;
    refusal_expected = 1'b1;
    fork
      send_command(CMD_POWER_UP);
    join_none
    wait (ring_bit == 38);
    @(negedge clk);
    rst_n = 1'b1;
    wait (ring_active == 1'b0);
    settle_status(status);
    if (status[3:0] != STATE_OFF[3:0] || !status[BIT_REFUSED]) begin
      fail($sformatf("STATUS 0x%08h: the POWER_UP that reached the core in the first cycle after rst_n must be discarded with REFUSED set", status));
    end
    clear_flags();
    expect_refused(CMD_START, "START right after rst_n, before RUN and with no valid table");
    send_command(CMD_POWER_UP);
    wait_state(STATE_RUN, rail_hold_ns / 1000.0 + 60.0, "RUN after a POWER_UP that followed rst_n");

    // reload and restart with the first beat waiting
    install_table(0);
    run_case_from(0, resume, first + count - resume);
  endtask

  // Ring reset alone: cut load, mid-traffic, frame right after
  task automatic test_ring_reset();
    logic [31:0] status;
    int          first;
    int          count;

    // load cut by a ring reset
    send_command(CMD_LOAD_START);
    write_table_words(0, 0, 40);
    wait_status(32'h1 << BIT_LOADING, 32'h1 << BIT_LOADING, 20.0, "LOADING", status);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_write(REG_PASS, 32'h0003_0512);
    release_ring_reset_at_frame = 1'b1;
    ring_read_expect(REG_PASS, 32'h0, "PASS after ring reset, with a write ignored during it");
    wait_status((32'h1 << BIT_LOADING) | (32'h1 << BIT_VALID0) | (32'h1 << BIT_VALID1), 32'h0, 20.0, "load aborted by ring reset", status);
    expect_refused(CMD_SWAP, "SWAP after a load cut by ring reset");
    expect_refused(CMD_START, "START with no valid table");

    // traffic
    install_table(0);
    power_up();
    first = case_first(0);
    count = case_count(0);
    gap_percent = 5;
    start_pass(0, first, count, case_shift(0));
    wait_outputs(first + 1, 200.0, "the first output group");
    while (!(mon_open && mon_beat >= 30)) begin
      @(negedge clk);
    end

    // ring reset in mid-traffic, then a frame at the first edge after it
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (3) begin
      @(negedge ring_clk);
      #(SETTLE_NS);
      if (ring_out !== 1'b0) begin
        fail("ring_out high during ring_rst_n");
      end
    end
    // A frame that starts with the release is ignored until ring_sel falls,
    // and one that starts two cycles later is taken.
    release_ring_reset_at_frame = 1'b1;
    ring_read_expect(REG_ID, 32'h0, "ID read in a frame that starts in the first cycle after ring_rst_n");
    ring_read_expect(REG_ID, ID_VALUE, "ID read in the next frame after ring_rst_n");
    ring_read_expect(REG_PASS, pass_word_of(first, count, case_shift(0)), "PASS after ring_rst_n keeps its last write");
    ring_write(REG_PASS, 32'h0002_0304);
    ring_read_expect(REG_PASS, 32'h0002_0304, "PASS written after ring_rst_n");
    settle_status(status);
    if (!status[BIT_PASS] || status[3:0] != STATE_RUN[3:0]) begin
      fail($sformatf("STATUS 0x%08h after ring_rst_n: the core should still be in RUN with its pass", status));
    end
    finish_pass(400.0 + count * 20.0);
  endtask

  // BIST with engines off and on, refusals around it
  task automatic test_bist();
    logic [31:0] status;
    logic [31:0] bist;
    int          first;
    int          count;

    // engines off: tables tested only
    send_command(CMD_BIST_START);
    wait_status(32'h1 << BIT_BIST_DONE | 32'h1 << BIT_BIST_BUSY, 32'h1 << BIT_BIST_DONE, 300.0, "BIST done with engines off", status);
    ring_read(REG_BIST, bist);
    if (bist[20] !== 1'b1 || bist[19:10] !== 10'h300 || bist[9:8] !== 2'b11) begin
      fail($sformatf("BIST 0x%08h with engines off, expected done, SRAMs 8 and 9 tested and passed, engines not tested", bist));
    end
    note($sformatf("BIST register 0x%08h with engines off", bist));

    // engines on, with a refused command during BIST
    power_up();
    send_command(CMD_BIST_START);
    wait_status(32'h1 << BIT_BIST_BUSY, 32'h1 << BIT_BIST_BUSY, 20.0, "BIST_BUSY with engines on", status);
    expect_refused(CMD_POWER_DOWN, "POWER_DOWN during BIST");
    wait_status(32'h1 << BIT_BIST_DONE | 32'h1 << BIT_BIST_BUSY, 32'h1 << BIT_BIST_DONE, 300.0, "BIST done with engines on", status);
    if (status[3:0] != STATE_RUN[3:0]) begin
      fail($sformatf("power state %0d after BIST with engines on, expected RUN", status[3:0]));
    end
    ring_read_expect(REG_BIST, 32'h001F_FFFF, "BIST with engines on");

    // BIST_START during a load is refused and the load goes on; once the
    // load is complete, BIST runs and clears both valid flags
    send_command(CMD_LOAD_START);
    write_table_words(0, 0, 10);
    wait_status(32'h1 << BIT_LOADING, 32'h1 << BIT_LOADING, 20.0, "LOADING", status);
    expect_refused(CMD_BIST_START, "BIST_START during a load");
    settle_status(status);
    if (!status[BIT_LOADING] || status[BIT_BIST_BUSY]) begin
      fail($sformatf("STATUS 0x%08h: the load must go on after a refused BIST_START", status));
    end
    write_table_words(0, 10, 246);
    wait_status(32'h1 << BIT_LOADING, 32'h0, 20.0, "load complete after a refused BIST_START", status);
    if (!(status[BIT_VALID0] || status[BIT_VALID1])) begin
      fail($sformatf("STATUS 0x%08h: a complete load must leave its table valid", status));
    end
    send_command(CMD_BIST_START);
    wait_status(32'h1 << BIT_BIST_BUSY, 32'h1 << BIT_BIST_BUSY, 20.0, "BIST_BUSY after a complete load", status);
    wait_status(32'h1 << BIT_BIST_DONE | 32'h1 << BIT_BIST_BUSY, 32'h1 << BIT_BIST_DONE, 300.0, "BIST done after a complete load", status);
    if (status[BIT_VALID0] || status[BIT_VALID1]) begin
      fail($sformatf("STATUS 0x%08h after BIST: both tables must be invalid", status));
    end

    // traffic refused until a table is loaded
    first = case_first(0);
    count = case_count(0);
    driver_new_pass(0, first, count);
    expect_refused(CMD_START, "START after BIST with no table loaded");
    repeat (50) @(negedge clk);
    if (feed_beat != 0) begin
      fail("beats accepted after a refused START");
    end
    install_table(0);
    start_pass(0, first, count, case_shift(0));
    wait_outputs(first + 1, 200.0, "the first output group");
    expect_refused(CMD_BIST_START, "BIST_START during traffic");
    ring_read(REG_STATUS, status);
    if (status[BIT_BIST_BUSY]) begin
      fail("BIST_BUSY set by a refused BIST_START");
    end
    finish_pass(400.0 + count * 20.0);

    // both tables valid before the next BIST, so that it must clear each
    install_table(0);
    settle_status(status);
    if (!status[BIT_VALID0] || !status[BIT_VALID1]) begin
      fail($sformatf("STATUS 0x%08h: both tables should be valid before BIST", status));
    end

    // loss of power good during BIST
    send_command(CMD_BIST_START);
    wait_status(32'h1 << BIT_BIST_BUSY, 32'h1 << BIT_BIST_BUSY, 20.0, "BIST_BUSY before a loss", status);
    @(negedge clk);
    force_low = 1'b1;
    loss_expected = 1'b1;
    wait_status(32'h1 << BIT_BIST_DONE | 32'h1 << BIT_BIST_BUSY | MASK_STATE, 32'h1 << BIT_BIST_DONE | STATE_OFF, 300.0, "BIST done and power OFF after a loss during BIST", status);
    if (!status[BIT_POWER_LOSS]) begin
      fail($sformatf("STATUS 0x%08h: POWER_LOSS not set by a loss during BIST", status));
    end
    if (status[BIT_VALID0] || status[BIT_VALID1]) begin
      fail($sformatf("STATUS 0x%08h after BIST: both tables were valid and must be cleared", status));
    end
    ring_read(REG_BIST, bist);
    if (bist[20] !== 1'b1 || bist[19:10] !== 10'h300 || bist[9:8] !== 2'b11) begin
      fail($sformatf("BIST 0x%08h after a loss during BIST, expected done, SRAMs 8 and 9 tested and passed, engines not tested", bist));
    end
    wait (rail_good === 1'b0);
    force_low = 1'b0;
    clear_flags();
  endtask

  // Ring registers and the requests that meet without traffic
  task automatic test_registers();
    logic [31:0] status;
    logic [31:0] progress;

    // register map
    ring_read_expect(REG_ID, ID_VALUE, "ID");
    ring_read_expect(REG_COMMAND, 32'h0, "COMMAND reads as 0");
    ring_write(REG_PASS, 32'h0009_2A11);
    ring_read_expect(REG_PASS, 32'h0009_2A11, "PASS read back");
    ring_write(REG_TABLE_LOW, 32'hA5C3_0F96);
    ring_read_expect(REG_TABLE_LOW, 32'hA5C3_0F96, "TABLE_LOW read back");
    ring_write(REG_TABLE_HIGH, 32'h5A3C_F069);
    ring_read_expect(REG_TABLE_HIGH, 32'h5A3C_F069, "TABLE_HIGH read back without a load");
    ring_write(7'h08, 32'hFFFF_FFFF);
    ring_read_expect(7'h08, 32'h0, "unlisted address 0x08");
    ring_write(7'h7F, 32'h1234_5678);
    ring_read_expect(7'h7F, 32'h0, "unlisted address 0x7F");
    read_progress(progress);
    if (progress[8:0] != 9'd0) begin
      fail($sformatf("PROGRESS words loaded %0d after a TABLE_HIGH write without a load", progress[8:0]));
    end

    // frames cut short and frames held on past bit 39
    ring_write(REG_PASS, 32'h0001_0203);
    ring_write_bits(REG_PASS, 32'h000F_FFFF, 39);
    ring_read_expect(REG_PASS, 32'h0001_0203, "PASS after a write frame cut at bit 38");
    ring_write_bits(REG_PASS, 32'h0004_0506, 47);
    ring_read_expect(REG_PASS, 32'h0004_0506, "PASS after a write frame held on for 7 bits past bit 39");
    ring_write_bits(REG_COMMAND, 32'h1 << CMD_POWER_UP, 12);
    settle_status(status);
    if (status[3:0] != STATE_OFF[3:0]) begin
      fail("a POWER_UP frame cut at bit 11 changed the power state");
    end

    // command values other than one bit
    refusal_expected = 1'b1;
    ring_write(REG_COMMAND, 32'h0000_0003);
    wait_status(32'h1 << BIT_REFUSED, 32'h1 << BIT_REFUSED, 20.0, "REFUSED after a two-bit command", status);
    if (status[3:0] != STATE_OFF[3:0]) begin
      fail("a two-bit command with POWER_UP changed the power state");
    end
    clear_flags();
    refusal_expected = 1'b1;
    ring_write(REG_COMMAND, 32'h0000_0080);
    wait_status(32'h1 << BIT_REFUSED, 32'h1 << BIT_REFUSED, 20.0, "REFUSED after an undefined command bit", status);
    clear_flags();

    // commands before RUN
    expect_refused(CMD_START, "START before RUN");
    expect_refused(CMD_POWER_DOWN, "POWER_DOWN before RUN");
    expect_refused(CMD_SWAP, "SWAP with the other table invalid");

    // load restart and the words after 255
    send_command(CMD_LOAD_START);
    write_table_words(0, 0, 5);
    read_progress(progress);
    if (progress[8:0] != 9'd5) begin
      fail($sformatf("PROGRESS words loaded %0d after 5 words", progress[8:0]));
    end
    send_command(CMD_LOAD_START);
    read_progress(progress);
    if (progress[8:0] != 9'd0) begin
      fail($sformatf("PROGRESS words loaded %0d after LOAD_START during a load", progress[8:0]));
    end
    write_table_words(0, 0, TABLE_WORDS);
    wait_status((32'h1 << BIT_VALID1) | (32'h1 << BIT_LOADING), 32'h1 << BIT_VALID1, 40.0, "table 1 valid", status);
    write_table_words(0, 0, 2);
    settle_status(status);
    read_progress(progress);
    if (!status[BIT_VALID1] || progress[8:0] != 9'd256) begin
      fail($sformatf("words after word 255: STATUS 0x%08h, PROGRESS 0x%08h; the table must stay valid with 256 words", status, progress));
    end

    // swap, second swap, start out of range
    send_command(CMD_SWAP);
    wait_status(32'h1 << BIT_SWAP_PENDING, 32'h1 << BIT_SWAP_PENDING, 20.0, "SWAP_PENDING", status);
    expect_refused(CMD_SWAP, "SWAP with a swap pending");
    expect_refused(CMD_LOAD_START, "LOAD_START with a swap pending");
    power_up();
    expect_refused(CMD_POWER_UP, "POWER_UP in RUN");
    ring_write(REG_PASS, {12'h0, 4'h0, 8'd9, 8'd250});
    expect_refused(CMD_START, "START with first_group + group_count above 256");
    ring_read(REG_STATUS, status);
    if (!status[BIT_SWAP_PENDING] || status[BIT_PASS]) begin
      fail($sformatf("STATUS 0x%08h after a refused START: the swap must still be pending and no pass running", status));
    end

    // writes that meet a pending transfer
    // The ring clock is raised to 2 GHz for two frames, so that the second
    // command ends before the handshake of the first can complete.
    overrun_expected = 1'b1;
    ring_period_ns = 0.5;
    send_command(CMD_CLEAR);
    send_command(CMD_POWER_DOWN);
    ring_period_ns = 6.1;
    wait_status(32'h1 << BIT_OVERRUN, 32'h1 << BIT_OVERRUN, 20.0, "OVERRUN after back-to-back commands", status);
    settle_status(status);
    if (status[3:0] != STATE_RUN[3:0]) begin
      fail($sformatf("power state %0d after a POWER_DOWN dropped for OVERRUN, expected RUN", status[3:0]));
    end
    clear_flags();

    // scan mode keeps the switch closed
    power_down();
    @(negedge clk);
    scan_mode = 1'b1;
    repeat (3) @(negedge clk);
    if (az_switch_en !== 1'b1) begin
      fail("az_switch_en low with scan_mode high");
    end
    scan_mode = 1'b0;
    repeat (3) @(negedge clk);

    // scan mode blocks the loss flag: power good low during scan_mode in RUN
    // leaves no POWER_LOSS once power good is back before scan_mode falls
    power_up();
    @(negedge clk);
    scan_mode = 1'b1;
    repeat (3) @(negedge clk);
    force_low = 1'b1;
    repeat (50) @(negedge clk);
    force_low = 1'b0;
    repeat (50) @(negedge clk);
    scan_mode = 1'b0;
    settle_status(status);
    if (status[BIT_POWER_LOSS] || status[3:0] != STATE_RUN[3:0]) begin
      fail($sformatf("STATUS 0x%08h: power good low during scan_mode must not set POWER_LOSS or leave RUN", status));
    end
    power_down();
  endtask

  // Sends a command that must be taken, and checks its effect on STATUS
  task automatic expect_taken(input int command, input logic [31:0] mask, input logic [31:0] value, input string what, output logic taken);
    logic [31:0] status;
    refusal_expected = 1'b1;
    send_command(command);
    settle_status(status);
    taken = !status[BIT_REFUSED] && (status & mask) == value;
    if (!taken) begin
      fail($sformatf("%s not taken: STATUS 0x%08h", what, status));
    end
    if (status[BIT_REFUSED]) begin
      clear_flags();
    end else begin
      refusal_expected = 1'b0;
    end
  endtask

  task automatic await_outputs(input int groups, input real timeout_us, output logic reached);
    real deadline;
    deadline = $realtime + timeout_us * 1000.0;
    while (mon_pass_next < groups && $realtime < deadline) begin
      @(negedge clk);
    end
    reached = mon_pass_next >= groups;
  endtask

  // BIST with a swap pending, then a load, a swap and a pass as after power-on
  task automatic test_bist_swap();
    logic [31:0] status;
    logic        found;
    logic        taken;
    int          first;
    int          count;
    int          valid_bit;
    first = case_first(0);
    count = case_count(0);
    power_up();
    install_table(0);

    // BIST drops the swap and clears both valid flags
    send_command(CMD_BIST_START);
    wait_status(32'h1 << BIT_BIST_BUSY, 32'h1 << BIT_BIST_BUSY, 20.0, "BIST_BUSY with a swap pending", status);
    settle_status(status);
    if (status[BIT_BIST_BUSY] && status[BIT_SWAP_PENDING]) begin
      fail($sformatf("STATUS 0x%08h during BIST: the swap must be dropped once BIST has started", status));
    end
    wait_status(32'h1 << BIT_BIST_DONE | 32'h1 << BIT_BIST_BUSY, 32'h1 << BIT_BIST_DONE, 300.0, "BIST done with a swap pending", status);
    settle_status(status);
    if (status[BIT_SWAP_PENDING] || status[BIT_VALID0] || status[BIT_VALID1] || status[BIT_IN_USE] != bench_in_use) begin
      fail($sformatf("STATUS 0x%08h after BIST with a swap pending: no swap pending, no valid table and IN_USE %0d expected", status, bench_in_use));
    end
    bench_swap_pending = 1'b0;

    // load, swap and start
    valid_bit = bench_in_use ? BIT_VALID0 : BIT_VALID1;
    expect_taken(CMD_LOAD_START, 32'h1 << BIT_LOADING, 32'h1 << BIT_LOADING, "LOAD_START after BIST", taken);
    write_table_words(0, 0, TABLE_WORDS);
    poll_status((32'h1 << valid_bit) | (32'h1 << BIT_LOADING), 32'h1 << valid_bit, 20.0, "the table loaded after BIST", status, found);
    expect_taken(CMD_SWAP, 32'h1 << BIT_SWAP_PENDING, 32'h1 << BIT_SWAP_PENDING, "SWAP after BIST and a load", taken);
    ring_write(REG_PASS, pass_word_of(first, count, case_shift(0)));
    monitor_new_pass(0, first, count);
    driver_new_pass(0, first, count);
    link_open = 1'b1;
    expect_taken(CMD_START, (32'h1 << BIT_SWAP_PENDING) | (32'h1 << BIT_IN_USE), 32'(!bench_in_use) << BIT_IN_USE, "START after BIST, a load and a swap", taken);
    if (taken) begin
      bench_in_use = !bench_in_use;
      finish_pass(400.0 + count * 20.0);
    end else begin
      close_link();
      mon_pass_open = 1'b0;
      slot_used[0] = 1'b0;
    end
  endtask

  // The reloads take most of the resend run, so they clock the ring at 3 ns,
  // where a frame still outlasts the transfer of the one before.
  task automatic reload_table();
    ring_period_ns = 3.0;
    install_table(0);
    ring_period_ns = 6.1;
  endtask

  // rst_n a swept number of cycles after the last output beat of a group,
  // then a resend from NEXT_GROUP. Each reset ends the pass, so the table is
  // loaded again and every resend outputs one group before the next reset.
  task automatic test_resend();
    logic [31:0] progress;
    logic [31:0] status;
    int          delays [$];
    int          point;
    int          first;
    int          last;
    int          group;
    int          next;
    int          pulse;
    real         reset_ns;
    first = 114;
    last = first + 12;
    place_case(0, first, last - first);
    // every delay up to 10 cycles, then every seventh, or all of them
    for (int d = 1; d <= 100; d++) begin
      if (d <= 10 || d % 7 == 3 || d == 100 || $test$plusargs("every_delay")) begin
        delays.push_back(d);
      end
    end

    point = 0;
    while (point < delays.size()) begin
      for (int g = first; g < last; g++) begin
        delivered[g] = 0;
      end
      next = first;
      reload_table();
      power_up();
      start_pass(0, first, last - first, case_shift(0));
      while (next < last && point < delays.size()) begin
        // The ring runs at its rated clock from here to the PROGRESS read,
        // because the ring clock sets how fast the status copies follow the core.
        ring_period_ns = 40.0;
        group = next;
        if (mon_pass_next != group) begin
          fatal($sformatf("group %0d was output before its reset could be timed", group));
        end
        wait_outputs(group + 1, 100.0, "the group before a reset");

        // reset after d clock edges past the one that takes the last beat
        repeat (delays[point]) @(negedge clk);
        if (cycle - group_done_cycle != delays[point] + 1) begin
          fatal("the reset lost its place after the group's last beat");
        end
        rst_n = 1'b0;
        reset_ns = $realtime;
        cut_expected = 1'b1;
        close_link();
        pulse = $urandom_range(10, 2);
        repeat (pulse) @(negedge clk);
        rst_n = 1'b1;
        #(reset_ns + 6000.0 - $realtime);
        ring_read(REG_PROGRESS, progress);
        next = next_group_of(progress);
        note($sformatf("rst_n for %0d cycles, %0d cycles after the last beat of group %0d: NEXT_GROUP %0d", pulse, delays[point], group, next));
        if (next != group + 1) begin
          fail($sformatf("NEXT_GROUP %0d 6 us after rst_n fell %0d cycles after the last beat of group %0d, expected %0d", next, delays[point], group, group + 1));
        end
        if (next < first || next > last) begin
          next = group + 1;
        end
        point = point + 1;

        // resend from NEXT_GROUP
        ring_period_ns = 6.1;
        ring_read(REG_STATUS, status);
        bench_in_use = status[BIT_IN_USE];
        bench_swap_pending = 1'b0;
        if (next < last) begin
          reload_table();
          power_up();
          start_pass(0, next, last - next, case_shift(0));
        end
      end
      if (next < last) begin
        finish_pass(400.0 + (last - next) * 20.0);
      end
      for (int g = first; g < last; g++) begin
        if (delivered[g] != 1) begin
          fail($sformatf("group %0d delivered %0d times in a sweep round, expected once", g, delivered[g]));
        end
      end
    end
  endtask

  // A pass that ends with group 255, and a loss of power good after its last
  // beat: NEXT_GROUP reads 256, so nothing is left to resend
  task automatic test_last_group();
    logic [31:0] status;
    logic [31:0] progress;
    int          first;
    int          count;
    int          delay;
    first = 240;
    void'($value$plusargs("first_group=%d", first));
    count = 256 - first;
    place_case(0, first, count);
    install_table(0);
    power_up();
    start_pass(0, first, count, case_shift(0));
    wait_outputs(first + count, 100.0 + count * 5.0, "the output of group 255");

    delay = $urandom_range(250, 100);
    repeat (delay) @(negedge clk);
    force_low = 1'b1;
    loss_expected = 1'b1;
    close_link();
    note($sformatf("power good lost for 1 us, %0d cycles after the last beat of group 255", delay));
    #1000.0;
    force_low = 1'b0;
    wait_status(MASK_STATE | (32'h1 << BIT_POWER_LOSS) | (32'h1 << BIT_PASS), STATE_OFF | (32'h1 << BIT_POWER_LOSS), 20.0, "OFF with POWER_LOSS after a loss past the end of a pass", status);
    read_progress(progress);
    if (next_group_of(progress) != 256) begin
      fail($sformatf("NEXT_GROUP %0d after a loss past the end of a pass that ended with group 255, expected 256; a resend from it would output groups again", next_group_of(progress)));
    end
    wait (rail_good === 1'b0);
    clear_flags();
  endtask

  // ring_rst_n at a swept time after the ring_clk edge that samples bit 39 of
  // a START, before and after the core takes it. The pass must run once with
  // the written fields, and PASS must keep them.
  task automatic test_ring_pending();
    logic [31:0] status;
    logic [31:0] pass_word;
    logic        reached;
    real         offset_ns;
    int          first;
    int          count;
    install_table(0);
    power_up();
    for (int step = 0; step <= 60; step++) begin
      offset_ns = SETTLE_NS + 2.0 * step;
      first = case_first(0) + 1 + step % (case_count(0) - 1);
      count = (step % 4 == 3 && first + 2 <= case_first(0) + case_count(0)) ? 2 : 1;
      pass_word = pass_word_of(first, count, case_shift(0));
      ring_write(REG_PASS, pass_word);
      monitor_new_pass(0, first, count);
      driver_new_pass(0, first, count);
      link_open = 1'b1;

      // The command and the reset run at the rated ring clock, which sets
      // the time from bit 39 to the core.
      ring_period_ns = 40.0;
      ring_bit = -1;
      fork
        send_command(CMD_START);
      join_none
      wait (ring_bit == 39);
      @(posedge ring_clk);
      #(offset_ns);
      ring_rst_n = 1'b0;
      repeat (3) @(negedge ring_clk);
      ring_rst_n = 1'b1;
      wait (ring_active == 1'b0);
      repeat (3) @(negedge ring_clk);
      ring_period_ns = 6.1;
      if (bench_swap_pending) begin
        bench_in_use = !bench_in_use;
        bench_swap_pending = 1'b0;
      end

      // A START carried twice would meet the running pass and be refused.
      // The pass ends with its last output beat, before the next START.
      refusal_expected = 1'b1;
      await_outputs(first + count, 30.0, reached);
      if (!reached) begin
        fail($sformatf("ring_rst_n %0.1f ns after the edge that sampled bit 39 of START: %0d of %0d groups from group %0d output", offset_ns, mon_pass_next - first, count, first));
      end
      close_link();
      ring_read(REG_STATUS, status);
      if (status[BIT_REFUSED]) begin
        fail($sformatf("STATUS 0x%08h after a START met by ring_rst_n %0.1f ns after bit 39: REFUSED set, so the START reached the core twice", status, offset_ns));
        clear_flags();
      end
      refusal_expected = 1'b0;
      ring_read_expect(REG_PASS, pass_word, $sformatf("PASS after ring_rst_n %0.1f ns after bit 39 of START", offset_ns));
      if (reached) begin
        note($sformatf("ring_rst_n %0.1f ns after bit 39 of START: groups %0d to %0d output", offset_ns, first, first + count - 1));
      end
      for (int g = first; g < first + count; g++) begin
        delivered[g] = 0;
      end
    end

    // every group of the case in one pass after the sweep
    run_case(0, 400.0 + case_count(0) * 20.0);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  task automatic clear_bench_state();
    force_low = 1'b0;
    force_high = 1'b0;
    rail_rise_ns = 700.0;
    rail_hold_ns = 400.0;
    void'($value$plusargs("rise_ns=%f", rail_rise_ns));
    void'($value$plusargs("hold_ns=%f", rail_hold_ns));
    ring_bit = -1;
    frame_bits = 40;
    ring_active = 1'b0;
    release_ring_reset_at_frame = 1'b0;
    refusal_expected = 1'b0;
    overrun_expected = 1'b0;
    loss_expected = 1'b0;
    bench_in_use = 1'b0;
    bench_swap_pending = 1'b0;
    feed_active = 1'b0;
    link_open = 1'b0;
    feed_slot = 0;
    feed_first = 0;
    feed_total = 0;
    feed_beat = 0;
    feed_limit = 0;
    feed_hold_at = -1;
    gap_percent = 0;
    gap_per_mille_long = 0;
    gap_left = 0;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    stall_per_mille = 0;
    stall_min = 0;
    stall_max = 0;
    stall_left = 0;
    handover_stalls = 1'b0;
    handover_beat = 0;
    handover_done = 1'b0;
    group_hold_cycles = 0;
    held_group = -1;
    out_hold_pending = 1'b0;
    out_hold_data = '0;
    out_hold_first = 1'b0;
    reset_samples = 0;
    mon_pass_open = 1'b0;
    mon_slot = 0;
    mon_pass_next = 0;
    mon_pass_end = 0;
    mon_open = 1'b0;
    mon_beat = 0;
    cut_expected = 1'b0;
    outputs_done = 0;
    open_first_cycle = 0;
    open_first_ns = 0.0;
    group_done_cycle = 0;
    groups_bad = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_used[slot] = 1'b0;
      case_names[slot] = "";
    end
  endtask

  function automatic real test_limit_us(input string name);
    case (name)
      "workload":   return 1500.0;
      "resend":     return $test$plusargs("every_delay") ? 7000.0 : 2500.0;
      "last_group": return 2500.0;
      default:      return 1200.0;
    endcase
  endfunction

  // Both resets together between the tests of one run, as at power-on
  task automatic restart();
    @(negedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    in_valid = 1'b0;
    ring_sel = 1'b0;
    ring_in = 1'b0;
    force_low = 1'b0;
    force_high = 1'b0;
    wait (rail_good === 1'b0);
    repeat (4) @(negedge ring_clk);
  endtask

  task automatic run_test(input string name);
    test_name = name;
    clear_bench_state();

    // A table load is 512 ring frames, so every test but the workload clocks
    // the ring faster than its 40 ns. The crossing is asynchronous to either speed.
    ring_period_ns = (test_name == "workload") ? 40.0 : 6.1;
    case (test_name)
      "workload", "last_group", "resend": begin
        case_names[0] = "workload";
      end
      "swap": begin
        case_names[0] = "params";
        case_names[1] = "table_b";
      end
      "powercycle": begin
        case_names[0] = "resume";
        case_names[1] = "tones";
      end
      "powerloss", "core_reset": begin
        case_names[0] = "resume";
      end
      "backpressure": begin
        case_names[0] = "params";
        case_names[1] = "resume";
      end
      "ring_reset", "registers", "ring_pending": begin
        case_names[0] = "params";
      end
      "bist", "bist_swap": begin
        case_names[0] = "tones";
      end
      "params", "tones", "extremes": begin
        case_names[0] = test_name;
      end
      default: begin
        fatal({"unknown test ", test_name});
      end
    endcase
    void'($value$plusargs("case=%s", case_names[0]));
    void'($value$plusargs("case2=%s", case_names[1]));
    note($sformatf("test %s, clk %0.3f ns, ring_clk %0.1f ns, seed %0d", test_name, clk_period_ns, ring_period_ns, seed));
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (case_names[slot] != "") begin
        read_case(slot, case_names[slot]);
      end
    end
    bring_up();

    case (test_name)
      "workload":     test_workload();
      "params":       test_single(0);
      "tones":        test_single(0);
      "extremes":     test_single(3);
      "backpressure": test_backpressure();
      "swap":         test_swap();
      "powercycle":   test_powercycle();
      "powerloss":    test_powerloss();
      "core_reset":   test_core_reset();
      "ring_reset":   test_ring_reset();
      "bist":         test_bist();
      "registers":    test_registers();
      "bist_swap":    test_bist_swap();
      "resend":       test_resend();
      "last_group":   test_last_group();
      "ring_pending": test_ring_pending();
      default:        fatal({"unknown test ", test_name});
    endcase
    final_checks();
  endtask

  // A run names one test or several separated by commas
  initial begin
    string run_name;
    string tests [$];
    int    start;

    // port defaults, reset asserted from time 0
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    in_data = '0;
    in_valid = 1'b0;
    out_ready = 1'b0;
    ring_sel = 1'b0;
    ring_in = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    error_count = 0;
    cycle = 0;
    checks_armed = 1'b0;

    // run selection
    if (!$value$plusargs("test=%s", run_name)) begin
      run_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    start = 0;
    for (int i = 0; i <= run_name.len(); i++) begin
      if (i == run_name.len() || run_name[i] == ",") begin
        tests.push_back(run_name.substr(start, i - 1));
        start = i + 1;
      end
    end
    watchdog_us = 0.0;
    foreach (tests[i]) begin
      watchdog_us = watchdog_us + test_limit_us(tests[i]);
    end

    foreach (tests[i]) begin
      if (i > 0) begin
        restart();
      end
      run_test(tests[i]);
    end

    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", run_name, error_count);
    end
    $finish;
  end

endmodule
