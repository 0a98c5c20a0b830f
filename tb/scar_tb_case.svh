// MODEL CASE DATA
localparam int CASE_FRAMES_MAX = 512;
localparam int CASE_SETS_MAX = 4;
localparam int CASE_BEATS_MAX = 16 * CASE_FRAMES_MAX;
localparam int CASE_SETUP_MAX = 1024;
localparam logic [43:0] CASE_SETUP_END = 44'hFFF_FFFF_FFFF;

string case_root = "tests/cases";
string case_name = "";
int case_frame_count = 0;
int case_kept_count = 0;
int case_set_max = 0;
int case_lanes = 0;
logic [5:0] case_flags_required = '0;
logic [5:0] case_flags_allowed = '0;
int case_dropped = 0;
int case_refits_min = 0;

logic [43:0] case_setup [0:CASE_SETUP_MAX-1];
logic [127:0] case_frames [0:CASE_BEATS_MAX-1];
logic [3:0] case_markers [0:CASE_FRAMES_MAX-1];
logic [31:0] case_timing [0:CASE_FRAMES_MAX-1];
logic [31:0] case_meta [0:8+CASE_FRAMES_MAX+CASE_SETS_MAX];
logic [127:0] case_expect [0:CASE_SETS_MAX*CASE_BEATS_MAX-1];
logic [31:0] case_coef [0:CASE_SETS_MAX*512-1];
int case_kept_index [0:CASE_FRAMES_MAX-1];

// Set accounting. Refits are counted from refit_rise_cycle[set_count_base], sets above set_clamp are taken as
// equal to set_clamp (a train replayed with the same data refits the same coefficients), and the case's own
// bounds apply only while the frames keep the case's timing.
int set_count_base = 0;
int set_clamp = CASE_SETS_MAX - 1;
bit case_bounds_apply = 1'b1;

task automatic load_case(input string name);
  string folder;
  int frame;
  int kept;
  int set;
  folder = {case_root, "/", name, "/"};
  case_name = name;
  case_meta[0] = 32'hFFFF_FFFF;
  $readmemh({folder, "meta.hex"}, case_meta);
  if (case_meta[0] === 32'hFFFF_FFFF) begin
    fail("case", $sformatf("%smeta.hex could not be read", folder));
    return;
  end
  case_frame_count = case_meta[0];
  case_kept_count = case_meta[1];
  case_set_max = case_meta[2];
  case_lanes = case_meta[3];
  case_flags_required = case_meta[4][5:0];
  case_flags_allowed = case_meta[5][5:0];
  case_dropped = case_meta[6];
  case_refits_min = case_meta[7];
  if (case_frame_count < 1 || case_frame_count > CASE_FRAMES_MAX || case_kept_count > case_frame_count
      || case_set_max >= CASE_SETS_MAX) begin
    fail("case", $sformatf("%s: %0d frames, %0d kept, %0d refits do not fit the bench", name, case_frame_count,
                           case_kept_count, case_set_max));
    case_frame_count = 0;
    return;
  end
  if (case_lanes != solver_lanes)
    fail("case", $sformatf("%s was generated for %0d solver lanes but the bench runs at %0d (+lanes)", name,
                           case_lanes, solver_lanes));

  case_setup[0] = CASE_SETUP_END;
  $readmemh({folder, "setup.hex"}, case_setup);
  $readmemh({folder, "frames.hex"}, case_frames);
  $readmemh({folder, "markers.hex"}, case_markers);
  $readmemh({folder, "timing.hex"}, case_timing);
  for (set = 0; set <= case_set_max; set++)
    $readmemh({folder, $sformatf("expect_%0d.hex", set)}, case_expect, set * CASE_BEATS_MAX);
  for (int word = 0; word < 512; word++)
    case_coef[word] = 32'h0;
  for (set = 1; set <= case_set_max; set++)
    $readmemh({folder, $sformatf("coef_%0d.hex", set)}, case_coef, set * 512);

  kept = 0;
  for (frame = 0; frame < case_frame_count; frame++) begin
    case_kept_index[frame] = case_meta[8 + frame][0] ? kept : -1;
    if (case_meta[8 + frame][0])
      kept++;
  end
  if (kept != case_kept_count)
    fail("case", $sformatf("%s: meta.hex marks %0d frames kept but states %0d", name, kept, case_kept_count));
  note($sformatf("case %s: %0d frames, %0d kept, up to %0d refits", name, case_frame_count, case_kept_count,
                 case_set_max));
endtask

function automatic int case_set_low(input int frame);
  return int'(case_meta[8 + frame][15:8]);
endfunction

function automatic int case_set_high(input int frame);
  return int'(case_meta[8 + frame][23:16]);
endfunction

function automatic bit case_refit_faults(input int set);
  return case_meta[8 + case_frame_count + set][0];
endfunction

function automatic logic [127:0] case_expected_beat(input int set, input int kept, input int beat);
  return case_expect[set * CASE_BEATS_MAX + 16 * kept + beat];
endfunction

// Range of refit counts that a frame starting its processing in cycle start may use.
function automatic int sets_allowed(input int start);
  int low;
  int high;
  int mask;
  int limit;
  limit = (set_clamp < case_set_max) ? set_clamp : case_set_max;
  low = 0;
  high = 0;
  for (int index = set_count_base; index < refit_rise_cycle.size(); index++) begin
    if (refit_rise_cycle[index] <= start)
      low++;
    if (refit_rise_cycle[index] - 16 <= start)
      high++;
  end
  if (low > limit)
    low = limit;
  if (high > limit)
    high = limit;
  mask = 0;
  for (int set = low; set <= high; set++)
    mask |= 1 << set;
  return mask;
endfunction

function automatic int lowest_set(input int mask);
  for (int set = 0; set < CASE_SETS_MAX; set++)
    if (mask[set])
      return set;
  return -1;
endfunction
