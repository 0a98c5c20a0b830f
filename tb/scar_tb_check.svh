// EXPECTED FRAMES
int expect_source[$];
int expect_frame[$];
int expect_kept[$];
bit expect_optional[$];
int expect_last_cycle[$];

function automatic void add_expected_frame(input int source, input int frame, input int kept, input bit optional,
                                     input int last_cycle);
  expect_source.push_back(source);
  expect_frame.push_back(frame);
  expect_kept.push_back(kept);
  expect_optional.push_back(optional);
  expect_last_cycle.push_back(last_cycle);
endfunction

function automatic void drop_expected_head();
  void'(expect_source.pop_front());
  void'(expect_frame.pop_front());
  void'(expect_kept.pop_front());
  void'(expect_optional.pop_front());
  void'(expect_last_cycle.pop_front());
endfunction

function automatic void clear_expected();
  expect_source.delete();
  expect_frame.delete();
  expect_kept.delete();
  expect_optional.delete();
  expect_last_cycle.delete();
endfunction

// Frames processed with a model case, for the set checks of COEF reads and the order of sets.
int history_start[$];
int history_sets[$];
int history_frame[$];
int previous_set = 0;

// OUTPUT CHECK STATE
bit monitor_armed = 1'b0;
int reset_edges = 0;
bit out_valid_previous = 1'b0;
bit out_ready_previous = 1'b0;
bit out_sof_previous = 1'b0;
logic [127:0] out_data_previous = '0;
bit out_frame_open = 1'b0;
bit out_frame_unexpected = 1'b0;
int out_beat = 0;
bit out_stamp_taken = 1'b0;
int out_stamp = 0;
int out_stamps [0:15];
int out_sets = 0;
bit out_measurable = 1'b0;
int out_last_cycle = 0;
int frames_out = 0;
int beats_out = 0;
int last_frame_done_cycle = -100000;
int last_ready_low_cycle = -100000;
int beat_latency_max = -100000;
int frame_latency_max = -100000;
int frames_measured = 0;

// Case figures, from the first input beat of the case to its last output beat
int model_frames_checked = 0;
int model_beats_checked = 0;
int frames_lost = 0;
int span_cycles = 0;
int span_ready_low_cycles = 0;
int span_cycles_at_last = 0;
int span_ready_low_at_last = 0;

localparam int BEAT_LATENCY_LIMIT = 12;
localparam int FRAME_LATENCY_LIMIT = 1040;

function automatic string beat_difference(input logic [127:0] got, input logic [127:0] expected);
  string text;
  text = "";
  for (int lane = 0; lane < 8; lane++)
    if (got[16 * lane +: 16] !== expected[16 * lane +: 16])
      text = {text, $sformatf(" lane %0d 0x%04h/0x%04h", lane, got[16 * lane +: 16], expected[16 * lane +: 16])};
  return text;
endfunction

function automatic int case_match_mask(input int kept, input int beat, input logic [127:0] data);
  int mask;
  mask = 0;
  for (int set = 0; set <= case_set_max; set++)
    if (case_expected_beat(set, kept, beat) === data)
      mask |= 1 << set;
  return mask;
endfunction

// A frame in flight when ENABLE is cleared may leave each channel cleaned with its set or unchanged, so with
// channels_may_bypass set a beat also matches lane by lane against the allowed sets and set 0.
bit channels_may_bypass = 1'b0;

function automatic bit lanes_match(input int kept, input int beat, input logic [127:0] data, input int sets);
  logic [127:0] expected;
  bit found;
  for (int lane = 0; lane < 8; lane++) begin
    found = 1'b0;
    for (int set = 0; set <= case_set_max; set++) begin
      expected = case_expected_beat(set, kept, beat);
      if (sets[set] && expected[16 * lane +: 16] === data[16 * lane +: 16])
        found = 1'b1;
    end
    if (!found)
      return 1'b0;
  end
  return 1'b1;
endfunction

function automatic bit expected_begins_with(input int index, input logic [127:0] data);
  if (expect_source[index] == SOURCE_CASE)
    return case_match_mask(expect_kept[index], 0, data) != 0;
  return input_beat(expect_source[index], expect_frame[index], 0) === data;
endfunction

function automatic void open_frame(input logic [127:0] data);
  int allowed;
  int below;
  int later;
  while (expect_source.size() > 0 && expect_optional[0] && !expected_begins_with(0, data))
    drop_expected_head();

  // An output frame that begins with the first beat of a later expected frame shows that the frames before it
  // never came out. They are counted as lost and skipped, so that the frames after a loss are still compared
  // with their own data.
  later = -1;
  if (expect_source.size() > 1 && !expected_begins_with(0, data))
    for (int index = 1; index < expect_source.size() && later < 0; index++)
      if (expected_begins_with(index, data))
        later = index;
  for (int index = 0; index < later; index++) begin
    if (!expect_optional[0]) begin
      frames_lost++;
      fail("output", $sformatf("frame %0d never came out (its last input beat in cycle %0d)", expect_frame[0],
                               expect_last_cycle[0]));
    end
    drop_expected_head();
  end
  out_frame_open = 1'b1;
  out_beat = 0;
  out_frame_unexpected = expect_source.size() == 0;
  if (out_frame_unexpected) begin
    fail("output", "a frame began on cln_out_data with no input frame left to answer");
    return;
  end
  out_last_cycle = expect_last_cycle[0];
  out_measurable = last_frame_done_cycle < out_last_cycle;
  if (expect_source[0] == SOURCE_CASE) begin
    allowed = sets_allowed(out_last_cycle + 4);
    below = (1 << previous_set) - 1;
    out_sets = allowed & ~below;
    if (out_sets == 0)
      out_sets = 1 << lowest_set(allowed);
  end
endfunction

function automatic void check_beat(input logic [127:0] data);
  logic [127:0] expected;
  int matching;
  int set;
  if (out_frame_unexpected)
    return;
  if (expect_source[0] != SOURCE_CASE) begin
    expected = input_beat(expect_source[0], expect_frame[0], out_beat);
    if (data !== expected)
      fail("data", $sformatf("frame %0d beat %0d (got/expected):%s", expect_frame[0], out_beat,
                             beat_difference(data, expected)));
    return;
  end
  matching = case_match_mask(expect_kept[0], out_beat, data);
  model_beats_checked++;
  span_cycles_at_last = span_cycles;
  span_ready_low_at_last = span_ready_low_cycles;
  if ((matching & out_sets) != 0) begin
    out_sets &= matching;
    return;
  end
  if (channels_may_bypass && lanes_match(expect_kept[0], out_beat, data, out_sets | 1))
    return;
  set = lowest_set(out_sets);
  expected = case_expected_beat(set, expect_kept[0], out_beat);
  if (matching != 0)
    fail("sets", $sformatf("case %s frame %0d beat %0d matching refit count mask 0x%0h, but the refits seen on irq allow only 0x%0h",
                           case_name, expect_frame[0], out_beat, matching, out_sets));
  else
    fail("data", $sformatf("case %s frame %0d beat %0d, refit count %0d (got/expected):%s", case_name,
                           expect_frame[0], out_beat, set, beat_difference(data, expected)));
  out_sets = (matching != 0) ? matching : out_sets;
endfunction

function automatic void close_frame();
  int latency;
  int set;
  if (!out_frame_unexpected) begin
    if (expect_source[0] == SOURCE_CASE) begin
      model_frames_checked++;
      set = lowest_set(out_sets);
      history_start.push_back(out_last_cycle + 4);
      history_sets.push_back(out_sets);
      history_frame.push_back(expect_frame[0]);
      if (case_bounds_apply && (set < case_set_low(expect_frame[0]) || set > case_set_high(expect_frame[0])))
        fail("sets", $sformatf("case %s frame %0d used the set of refit %0d, outside the case's bounds %0d to %0d",
                               case_name, expect_frame[0], set, case_set_low(expect_frame[0]),
                               case_set_high(expect_frame[0])));
      previous_set = set;
    end
    if (out_measurable && last_ready_low_cycle < out_last_cycle) begin
      frames_measured++;
      for (int beat = 0; beat < 16; beat++) begin
        latency = out_stamps[beat] - (out_last_cycle + 4 + 8 * (8 * beat + 7));
        if (latency > beat_latency_max)
          beat_latency_max = latency;
        if (latency > BEAT_LATENCY_LIMIT)
          fail("latency", $sformatf("beat %0d of frame %0d valid %0d cycles after its last channel's slot began",
                                    beat, expect_frame[0], latency));
      end
      latency = out_stamps[15] - out_last_cycle;
      if (latency > frame_latency_max)
        frame_latency_max = latency;
      if (latency > FRAME_LATENCY_LIMIT)
        fail("latency", $sformatf("last beat of frame %0d valid %0d cycles after its last input beat",
                                  expect_frame[0], latency));
    end
    drop_expected_head();
  end
  frames_out++;
  last_frame_done_cycle = cycle;
  out_frame_open = 1'b0;
  out_beat = 0;
endfunction

function automatic void take_beat(input logic [127:0] data, input bit sof);
  beats_out++;
  if (!out_frame_open) begin
    if (!sof) begin
      fail("output", "a beat without cln_out_sof where a frame must begin");
      return;
    end
    open_frame(data);
  end else if (sof) begin
    fail("output", $sformatf("cln_out_sof on beat %0d of a frame, so beats were lost", out_beat));
    if (!out_frame_unexpected) begin
      frames_lost++;
      drop_expected_head();
    end
    open_frame(data);
  end
  check_beat(data);
  out_stamps[out_beat] = out_stamp;
  out_beat++;
  if (out_beat == 16)
    close_frame();
endfunction

// OUTPUT MONITOR
// A beat that is offered and not taken must stay on the pins unchanged until it is taken. Together with the
// frame-by-frame comparison this shows that no beat is lost or repeated.
always @(posedge clk) begin
  if (case_first_beat_cycle >= 0 && cycle >= case_first_beat_cycle) begin
    span_cycles++;
    if (cln_out_ready !== 1'b1)
      span_ready_low_cycles++;
  end

  if (!rst_n) begin
    reset_edges++;
    if (monitor_armed && reset_edges > 1 && cln_out_valid !== 1'b0)
      fail("reset", "cln_out_valid is not low while rst_n is asserted");
    if (reset_edges > 1)
      monitor_armed = 1'b1;
    clear_expected();
    out_frame_open = 1'b0;
    out_beat = 0;
    out_stamp_taken = 1'b0;
    out_valid_previous = 1'b0;
  end else begin
    reset_edges = 0;
    if (monitor_armed) begin
      if (!cln_out_ready)
        last_ready_low_cycle = cycle;
      if (out_valid_previous && !out_ready_previous) begin
        if (cln_out_valid !== 1'b1)
          fail("output", "cln_out_valid fell before its beat was taken");
        else if (cln_out_data !== out_data_previous || cln_out_sof !== out_sof_previous)
          fail("output", "the offered beat changed while cln_out_ready was low");
      end
      if (cln_out_valid === 1'b1 && !out_stamp_taken) begin
        out_stamp = cycle;
        out_stamp_taken = 1'b1;
      end
      if (cln_out_valid === 1'b1 && cln_out_ready) begin
        take_beat(cln_out_data, cln_out_sof);
        out_stamp_taken = 1'b0;
      end
    end
    out_valid_previous = cln_out_valid === 1'b1;
    out_ready_previous = cln_out_ready;
    out_sof_previous = cln_out_sof;
    out_data_previous = cln_out_data;
  end
end

// DRAIN
task automatic wait_output_drain(input int limit_cycles);
  int deadline;
  deadline = cycle + limit_cycles;
  while (cycle < deadline && (out_frame_open || (expect_source.size() > 0 && !all_optional())))
    @(negedge clk);

  // An optional frame that has begun to come out must also finish
  foreach (expect_optional[index])
    if (!expect_optional[index] || (index == 0 && out_frame_open && !out_frame_unexpected))
      frames_lost++;
  if (expect_source.size() > 0 && !all_optional())
    fail("output", $sformatf("%0d expected frames not delivered within %0d cycles (next: frame %0d, last input beat in cycle %0d)",
                             expect_source.size(), limit_cycles, expect_frame[0], expect_last_cycle[0]));
  else if (out_frame_open)
    fail("output", $sformatf("a frame stopped after %0d beats", out_beat));
  clear_expected();
endtask

function automatic bit all_optional();
  foreach (expect_optional[index])
    if (!expect_optional[index])
      return 1'b0;
  return 1'b1;
endfunction

// FIGURES
function automatic void clear_case_figures();
  model_frames_checked = 0;
  model_beats_checked = 0;
  frames_lost = 0;
  case_first_beat_cycle = -1;
  span_cycles = 0;
  span_ready_low_cycles = 0;
  span_cycles_at_last = 0;
  span_ready_low_at_last = 0;
endfunction

function automatic void print_case_figures(input string prefix);
  real share;
  share = (span_cycles_at_last > 0) ? 100.0 * span_ready_low_at_last / span_cycles_at_last : 0.0;
  $display("FIGURE %s_frames_checked %0d", prefix, model_frames_checked);
  $display("FIGURE %s_beats_checked %0d", prefix, model_beats_checked);
  $display("FIGURE %s_ready_low_cycles %0d", prefix, span_ready_low_at_last);
  $display("FIGURE %s_measured_cycles %0d", prefix, span_cycles_at_last);
  $display("FIGURE %s_ready_low_percent %0.1f", prefix, share);
  $display("FIGURE %s_frames_lost %0d", prefix, frames_lost);
endfunction

function automatic void print_figures();
  if (frames_measured > 0) begin
    $display("FIGURE beat_latency_cycles %0d", beat_latency_max);
    $display("FIGURE frame_latency_cycles %0d", frame_latency_max);
  end
  if (refit_latency_max >= 0)
    $display("FIGURE refit_cycles %0d", refit_latency_max);
endfunction
