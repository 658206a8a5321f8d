// ============================================================================
// azp_case_files.svh : case file reader of the four-state benches
// ============================================================================

localparam int BEATS_PER_GROUP = 272;
localparam int CELLS_PER_GROUP = 128;
localparam int TABLE_WORDS     = 256;
localparam int CASE_GROUPS     = 10;

logic [31:0] case_config [0:4];
logic [63:0] case_params [0:TABLE_WORDS-1];
logic [47:0] case_input  [0:CASE_GROUPS*BEATS_PER_GROUP-1];
logic [67:0] case_expect [0:CASE_GROUPS*CELLS_PER_GROUP-1];
logic [7:0]  case_groups [0:CASE_GROUPS-1];
int          group_index [0:TABLE_WORDS-1];
int          delivered   [0:TABLE_WORDS-1];
int          case_first;
int          case_count;
int          case_shift;

task automatic read_case(input string folder);
  for (int i = 0; i < 5; i++) begin
    case_config[i] = 32'hFFFF_FFFF;
  end
  for (int i = 0; i < TABLE_WORDS; i++) begin
    case_params[i] = 64'hx;
    group_index[i] = -1;
    delivered[i] = 0;
  end
  for (int i = 0; i < CASE_GROUPS*CELLS_PER_GROUP; i++) begin
    case_expect[i] = 68'hx;
  end
  $readmemh({folder, "/config.hex"}, case_config);
  $readmemh({folder, "/params.hex"}, case_params);
  $readmemh({folder, "/groups.hex"}, case_groups);
  $readmemh({folder, "/input.hex"}, case_input);
  $readmemh({folder, "/expect.hex"}, case_expect);

  case_first = int'(case_config[0]);
  case_count = int'(case_config[1]);
  case_shift = int'(case_config[2]);
  if (case_config[3] != CASE_GROUPS || case_config[4] != 32'd16 || case_count != CASE_GROUPS) begin
    fatal($sformatf("case %s: config.hex missing or not %0d groups at FFT_LENGTH 16", folder, CASE_GROUPS));
  end
  if ($isunknown(case_params[TABLE_WORDS-1]) || $isunknown(case_input[CASE_GROUPS*BEATS_PER_GROUP-1])
      || $isunknown(case_expect[CASE_GROUPS*CELLS_PER_GROUP-1])) begin
    fatal($sformatf("case %s: a file is missing or short", folder));
  end
  for (int i = 0; i < CASE_GROUPS; i++) begin
    group_index[case_groups[i]] = i;
  end
  for (int g = case_first; g < case_first + case_count; g++) begin
    if (group_index[g] < 0) begin
      fatal($sformatf("case %s: group %0d of the pass is not in the files", folder, g));
    end
  end
  note($sformatf("case %s: groups %0d to %0d, detect_shift %0d", folder, case_first, case_first + case_count - 1, case_shift));
endtask
