// COMMON STEPS
int next_generated_id = 1;

function automatic int train_gap_cycles();
  return (solver_lanes > 0) ? 51600 / solver_lanes : 51600;
endfunction

task automatic send_generated(input int expectation, input bit pulse = 1'b0, input bit train_end = 1'b0,
                              input int beat_gap = 1);
  drive_frame(SOURCE_GENERATED, next_generated_id, expectation, -1, pulse, train_end, beat_gap);
  next_generated_id++;
endtask

task automatic send_partial(input int beats, input bit with_sof, input bit pulse = 1'b0);
  drive_frame(SOURCE_GENERATED, next_generated_id, EXPECT_DROPPED, -1, pulse, 1'b0, 1, beats, with_sof);
  if (pulse) begin
    marker_claim_cycle = cycle;
    stim_pulse = 1'b1;
  end
  next_generated_id++;
endtask

task automatic drive_raw(input bit valid, input bit sof);
  @(negedge clk);
  stream_claim_cycle = cycle;
  smp_in_valid = valid;
  smp_in_sof = sof;
  smp_in_data = input_beat(SOURCE_GENERATED, 32'h7FFF_0000 + cycle, 0);
endtask

task automatic idle(input int cycles);
  repeat (cycles)
    @(negedge clk);
endtask

task automatic expect_status(input logic [31:0] mask, input logic [31:0] value, input string when);
  logic [31:0] status;
  read_status(status);
  if ((status & mask) !== (value & mask))
    fail("status", $sformatf("%s: STATUS is 0x%08h, expected 0x%08h under mask 0x%08h", when, status, value, mask));
endtask

task automatic clear_flags();
  reg_write(ADDR_STATUS, 32'h3F);
endtask

bit refit_watch_started = 1'b0;

task automatic start_refit_watch();
  refit_watch_on = 1'b1;
  if (!refit_watch_started) begin
    refit_watch_started = 1'b1;
    fork
      watch_refits();
    join_none
  end
endtask

task automatic wait_refit_count(input int count, input int limit_cycles, input string what);
  int deadline;
  deadline = cycle + limit_cycles;
  while (refit_rise_cycle.size() < count && cycle < deadline)
    @(negedge clk);
  if (refit_rise_cycle.size() < count)
    fail("refit", $sformatf("%s: no REFIT_DONE on irq within %0d cycles", what, limit_cycles));
endtask

task automatic check_refit_cycles_register();
  logic [31:0] data;
  reg_read(ADDR_REFIT_CYCLES, data);
  if (data == 0 || (refit_latency_max >= 0 && data > refit_latency_max))
    fail("register", $sformatf("REFIT_CYCLES is %0d, outside 1 to %0d (train end to irq)", data, refit_latency_max));
endtask

// MODEL CASES
int case_last_cycle [0:CASE_FRAMES_MAX-1];
bit stretch_plan_on = 1'b0;
bit coef_sampling_on = 1'b0;
int coef_read_index[$];
logic [31:0] coef_read_value[$];
int coef_read_from[$];
int coef_read_to[$];

task automatic start_case(input string name);
  int entry;
  load_case(name);
  if (case_frame_count == 0)
    return;
  for (entry = 0; entry < CASE_SETUP_MAX && case_setup[entry] !== CASE_SETUP_END; entry++)
    reg_write(case_setup[entry][43:32], case_setup[entry][31:0]);
  set_count_base = refit_rise_cycle.size();
  previous_set = 0;
  clear_case_figures();
  start_refit_watch();
endtask

// Drives case frames first to last, the first one ending in cycle first_last_cycle and the others at the case's
// intervals after it.
task automatic drive_case(input int first, input int last, input int first_last_cycle);
  int target;
  bit kept;
  target = first_last_cycle;
  for (int frame = first; frame <= last && frame < case_frame_count; frame++) begin
    if (frame > first)
      target += case_timing[frame];
    if (cycle > target - 16)
      fail("bench", $sformatf("case %s frame %0d cannot end in cycle %0d", case_name, frame, target));
    wait_cycle(target - 16);
    kept = case_kept_index[frame] >= 0;
    drive_frame(SOURCE_CASE, frame, kept ? EXPECT_KEPT : EXPECT_DROPPED, case_kept_index[frame],
                case_markers[frame][0], case_markers[frame][1]);
    case_last_cycle[frame] = cycle;
    if (stretch_plan_on && kept)
      plan_stretches(frame, cycle);
  end
endtask

task automatic logged_coef_read(input int index);
  logic [31:0] data;
  int from;
  from = cycle;
  read_coef_word(index, data);
  coef_read_index.push_back(index);
  coef_read_value.push_back(data);
  coef_read_from.push_back(from);
  coef_read_to.push_back(cycle);
endtask

task automatic sample_coef_words();
  forever begin
    idle(300 + random_below(700));
    if (coef_sampling_on)
      logged_coef_read(random_below(512));
  end
endtask

// A COEF read returns the set that is active while it is served: that of the last frame to start processing
// before it, or of a frame starting while it is in flight.
task automatic check_coef_reads();
  int sets;
  int active;
  bit matched;
  for (int read = 0; read < coef_read_index.size(); read++) begin
    active = -1;
    sets = 0;
    for (int frame = 0; frame < history_start.size(); frame++) begin
      if (history_start[frame] <= coef_read_from[read])
        active = frame;
      else if (history_start[frame] <= coef_read_to[read])
        sets |= history_sets[frame];
    end
    sets |= (active >= 0) ? history_sets[active] : 1;
    matched = 1'b0;
    for (int set = 0; set <= case_set_max; set++)
      if (sets[set] && case_coef[512 * set + coef_read_index[read]] === coef_read_value[read])
        matched = 1'b1;
    if (!matched)
      fail("coef", $sformatf("COEF[%0d] read 0x%08h in cycles %0d to %0d, not the word of refit count mask 0x%0h (0x%08h for %0d)",
                             coef_read_index[read], coef_read_value[read], coef_read_from[read], coef_read_to[read],
                             sets, case_coef[512 * lowest_set(sets) + coef_read_index[read]], lowest_set(sets)));
  end
  coef_read_index.delete();
  coef_read_value.delete();
  coef_read_from.delete();
  coef_read_to.delete();
endtask

task automatic check_coef_words(input int set, input int stride);
  logic [31:0] data;
  int mismatches;
  mismatches = 0;
  for (int index = 0; index < 512; index += stride) begin
    read_coef_word(index, data);
    if (data !== case_coef[512 * set + index]) begin
      mismatches++;
      if (mismatches <= 4)
        fail("coef", $sformatf("COEF[%0d] is 0x%08h, expected 0x%08h for refit count %0d", index, data,
                               case_coef[512 * set + index], set));
    end
  end
  if (mismatches > 4)
    fail("coef", $sformatf("%0d COEF words differ in all", mismatches));
endtask

// End of a case: every kept frame delivered, the refits done, STATUS and COEF as the model states.
task automatic finish_case(input int coef_stride);
  logic [31:0] status;
  logic [5:0] flags;
  int refits;
  int last_close;
  wait_output_drain(4000);
  last_close = 0;
  for (int frame = 0; frame < case_frame_count; frame++)
    if (case_markers[frame][1])
      last_close = case_last_cycle[frame];
  while (cycle < last_close + train_gap_cycles() + 64 && refit_rise_cycle.size() - set_count_base < case_set_max)
    @(negedge clk);
  check_coef_reads();

  read_status(status);
  flags = status[5:0];
  if (refit_done_seen)
    flags[FLAG_REFIT_DONE] = 1'b1;
  if ((flags & case_flags_required) != case_flags_required)
    fail("status", $sformatf("case %s: sticky flags 0x%02h lack 0x%02h", case_name, flags,
                             case_flags_required & ~flags));
  if ((flags & ~case_flags_allowed) != 0)
    fail("status", $sformatf("case %s: sticky flags 0x%02h include 0x%02h", case_name, flags,
                             flags & ~case_flags_allowed));
  if (int'(status[31:16]) != case_dropped)
    fail("status", $sformatf("case %s: DROPPED is %0d, expected %0d", case_name, status[31:16], case_dropped));

  refits = refit_rise_cycle.size() - set_count_base;
  if (refits < case_refits_min || refits > case_set_max)
    fail("refit", $sformatf("case %s: %0d refits, expected %0d to %0d", case_name, refits, case_refits_min,
                            case_set_max));
  if (refits > 0)
    check_refit_cycles_register();
  check_coef_words(previous_set, coef_stride);
endtask

// STALL PLAN
// Each kept frame gets three stretches of low ready, started in a chosen cycle of a slot of the frame's unstalled
// schedule, and COEF reads while they last. Over eight frames every cycle of a slot starts a first stretch.
int stretch_frames = 0;

task automatic plan_stretches(input int frame, input int last_cycle);
  int lengths [0:7] = '{300, 45, 130, 7, 1, 2, 600, 70};
  int slots [0:2] = '{7, 61, 118};
  int start;
  int length;
  for (int stretch = 0; stretch < 3; stretch++) begin
    start = last_cycle + 4 + 8 * slots[stretch] + ((stretch_frames + 3 * stretch) % 8);
    length = lengths[(stretch_frames + stretch) % 8];
    hold_ready_low(start, length);
    if (length >= 40)
      fork
        read_during_stretch(start, length);
      join_none
  end
  stretch_frames++;
endtask

task automatic read_during_stretch(input int start, input int length);
  wait_cycle(start + 12);
  while (cycle < start + length - 24)
    logged_coef_read(random_below(512));
endtask

task automatic run_plain_case(input string name, input bit random_ready, input int coef_stride);
  start_case(name);
  if (case_frame_count == 0)
    return;
  coef_sampling_on = 1'b1;
  fork
    sample_coef_words();
  join_none
  ready_random_third = random_ready;
  drive_case(0, case_frame_count - 1, cycle + 200);
  wait_output_drain(6000);
  ready_random_third = 1'b0;
  coef_sampling_on = 1'b0;
  finish_case(coef_stride);
endtask

// RUNS WITH MODEL CASES
task automatic test_workload();
  watchdog_ns = 0.5e6 + 2.0 * train_gap_cycles() * clk_period_ns;
  run_plain_case("workload", 1'b1, 1);
  print_case_figures("workload");
endtask

task automatic test_gap();
  watchdog_ns = 0.5e6 + 4.0 * train_gap_cycles() * clk_period_ns;
  run_plain_case("gap", 1'b0, 4);
endtask

task automatic test_short_gap();
  watchdog_ns = 0.5e6 + 2.0 * train_gap_cycles() * clk_period_ns;
  run_plain_case("short_gap", 1'b0, 4);
endtask

task automatic test_fault();
  watchdog_ns = 0.5e6 + 2.0 * train_gap_cycles() * clk_period_ns;
  run_plain_case("fault", 1'b0, 4);
endtask

task automatic test_overrun();
  watchdog_ns = 0.5e6 + 2.0 * train_gap_cycles() * clk_period_ns;
  run_plain_case("overrun", 1'b0, 4);
endtask

// RIDGE written during a refit. The ridge case's first train is refitted with the RIDGE of its setup, and RIDGE is
// written 2^40 while that refit runs, so every channel of the first set must still be solved with the setup's value.
// The second train repeats the first one's samples, and its refit must take 2^40. The written value must equal the
// case generator's.
localparam logic [31:0] RIDGE_WRITTEN = 32'h5380_0000;
localparam int RIDGE_WRITE_DELAY = 4030;

task automatic test_ridge_write();
  watchdog_ns = $realtime + 0.5e6 + 3.0 * train_gap_cycles() * clk_period_ns;
  start_case("ridge");
  if (case_frame_count != 10 || case_markers[0] != 4'h1 || case_markers[2] != 4'h2 || case_markers[5] != 4'h1
      || case_markers[7] != 4'h2 || case_set_max != 2) begin
    fail("case", "the ridge case does not hold two trains of three frames, each with two frames after it");
    return;
  end

  // FIRST REFIT
  // The refit starts about 1,030 cycles after the closing frame's last beat, so the write lands some 3,000
  // cycles into it, well before its last channel.
  drive_case(0, 2, cycle + 200);
  wait_cycle(case_last_cycle[2] + RIDGE_WRITE_DELAY);
  expect_status(32'h1 << STATUS_REFIT_BUSY, 32'h1 << STATUS_REFIT_BUSY, "before the RIDGE write");
  reg_write(ADDR_RIDGE, RIDGE_WRITTEN);
  expect_status(32'h1 << STATUS_REFIT_BUSY, 32'h1 << STATUS_REFIT_BUSY, "after the RIDGE write");
  reg_expect(ADDR_RIDGE, 32'hFFFF_FFFF, RIDGE_WRITTEN);
  wait_refit_count(set_count_base + 1, train_gap_cycles(), "first train");
  drive_case(3, 4, cycle + 200);
  wait_output_drain(4000);
  check_coef_words(1, 1);

  // SECOND REFIT
  drive_case(5, 7, cycle + 200);
  wait_refit_count(set_count_base + 2, train_gap_cycles(), "second train");
  drive_case(8, 9, cycle + 200);
  finish_case(4);
endtask

// Frame that closes the case's first train, or -1.
function automatic int first_close();
  for (int frame = 0; frame < case_frame_count; frame++)
    if (case_markers[frame][1])
      return frame;
  return -1;
endfunction

function automatic bit markers_between(input int first, input int last);
  for (int frame = first; frame <= last && frame < case_frame_count; frame++)
    if (case_markers[frame] != 4'h0)
      return 1'b1;
  return 1'b0;
endfunction

// The workload case's first train and the frames up to frame 3, with long stretches of low ready and COEF reads
// inside them. A second pass replays them while the first set is active, and two more frames follow: its refit
// writes the same coefficients into the other set while COEF reads, subtraction reads and stalls meet, and every
// frame must come out with that set. One more frame makes the second set active. With more than two solver lanes
// the refit ends within the replayed frames, so the first set is checked as soon as the train has closed.
task automatic test_stalls();
  logic [31:0] status;
  int active_set;
  int close;
  int last;
  watchdog_ns = 0.5e6 + 3.0 * train_gap_cycles() * clk_period_ns;
  start_case("workload");
  close = first_close();
  last = (close > 3) ? close : 3;
  if (close < 0 || !case_markers[0][0] || markers_between(close + 1, last + 2) || last + 2 >= case_frame_count) begin
    fail("case", "the workload case does not open with a closed train followed by three unmarked frames");
    return;
  end
  stretch_plan_on = 1'b1;
  drive_case(0, last, cycle + 200);
  wait_output_drain(6000);
  wait_refit_count(set_count_base + 1, train_gap_cycles(), "first pass");

  case_bounds_apply = 1'b0;
  set_clamp = 1;
  drive_case(0, close, cycle + 200);
  wait_cycle(case_last_cycle[close] + 8);
  read_status(status);
  active_set = int'(status[STATUS_ACTIVE_SET]);
  if (!status[STATUS_SET0_VALID + active_set])
    fail("status", $sformatf("STATUS 0x%08h after the replayed train closed: the first set is not active", status));
  drive_case(close + 1, last, case_last_cycle[close] + case_timing[close + 1]);
  drive_case(last + 1, last + 2, case_last_cycle[last] + case_timing[last + 1]);
  wait_output_drain(6000);
  wait_refit_count(set_count_base + 2, train_gap_cycles(), "replayed train");
  drive_case(last + 1, last + 1, cycle + 200);
  wait_output_drain(4000);
  stretch_plan_on = 1'b0;
  read_status(status);
  if (int'(status[STATUS_ACTIVE_SET]) == active_set)
    fail("status", "the replayed train's set did not become active");
  check_coef_reads();
  check_coef_words(1, 4);
endtask

// ENABLE cleared in mid-refit (with the tables rewritten before it is set again), then, once the same train has
// been replayed and refitted, in mid-train while its set is active. The replayed train runs while the stopped refit
// would still be running, so a refit that went on would skip it with SHORT_GAP.
task automatic test_enable();
  int close_cycle;
  int base;
  int close;
  int opener;
  logic [31:0] table_word [0:3];
  watchdog_ns = 0.5e6 + 3.0 * train_gap_cycles() * clk_period_ns;
  start_case("workload");
  close = first_close();
  opener = -1;
  for (int frame = case_frame_count - 1; frame > close && close >= 0; frame--)
    if (case_markers[frame] == 4'h1)
      opener = frame;
  if (close < 0 || !case_markers[0][0] || opener < 0) begin
    fail("case", "the workload case lacks a closed first train or a later frame that opens a train");
    return;
  end

  // MID-REFIT
  drive_case(0, close, cycle + 200);
  wait_cycle(case_last_cycle[close] + 1100);
  expect_status(32'h1 << STATUS_REFIT_BUSY, 32'h1 << STATUS_REFIT_BUSY, "after the train end");
  close_cycle = cycle;
  reg_write(ADDR_CTRL, 32'h0);
  for (int index = 0; index < 2; index++) begin
    reg_read(ADDR_C2S + 12'(4 * index), table_word[index]);
    reg_read(ADDR_S2C + 12'(4 * (127 - index)), table_word[2 + index]);
  end
  for (int index = 0; index < 2; index++) begin
    reg_write(ADDR_C2S + 12'(4 * index), table_word[index] ^ 32'h81);
    reg_write(ADDR_S2C + 12'(4 * (127 - index)), table_word[2 + index] ^ 32'h81);
  end
  reg_write(ADDR_CTRL, 32'h1);
  if ((cycle - close_cycle) * clk_period_ns > 2000.0)
    fail("bench", "ENABLE was off for more than 2 us");
  case_bounds_apply = 1'b0;
  set_count_base = refit_rise_cycle.size();
  previous_set = 0;
  train_close_cycle.delete();
  expect_status(32'hE00, 32'h0, "ENABLE cleared and set again in mid-refit");
  reg_write(ADDR_CTRL, 32'h0);
  for (int index = 0; index < 2; index++) begin
    reg_write(ADDR_C2S + 12'(4 * index), table_word[index]);
    reg_write(ADDR_S2C + 12'(4 * (127 - index)), table_word[2 + index]);
  end
  reg_write(ADDR_CTRL, 32'h1);

  // SAME TRAIN AGAIN
  base = set_count_base;
  drive_case(0, close, cycle + 200);
  wait_output_drain(2000);
  wait_refit_count(base + 1, train_gap_cycles(), "train replayed after ENABLE was set again");
  if (refit_rise_cycle.size() > base && refit_rise_cycle[base] < case_last_cycle[close])
    fail("refit", "REFIT_DONE came before the replayed train closed, so the stopped refit went on");
  expect_status(32'h4 | (32'h1 << STATUS_REFIT_BUSY), 32'h0, "after the replayed train's refit");

  // MID-TRAIN
  // A case frame opens a train with the new set active, ENABLE goes off and on, and a train end follows.
  // The discarded train must leave nothing to refit, and both sets must stay invalid.
  drive_case(opener, opener, cycle + 200);
  wait_output_drain(2000);
  reg_write(ADDR_CTRL, 32'h0);
  set_count_base = refit_rise_cycle.size();
  previous_set = 0;
  expect_status(32'h600, 32'h0, "ENABLE cleared in mid-train");
  send_generated(EXPECT_KEPT);
  idle(1100);
  reg_write(ADDR_CTRL, 32'h1);
  idle(200);
  expect_status(32'hE00, 32'h0, "ENABLE set again in mid-train");
  send_generated(EXPECT_KEPT, 1'b0, 1'b1);
  idle(1200);
  expect_status(32'hE00, 32'h0, "after a train end that follows the discarded train");
  train_close_cycle.delete();
  for (int index = 0; index < 512; index += 73)
    reg_expect(ADDR_COEF + 12'(4 * index), 32'hFFFF_FFFF, 32'h0);
  wait_output_drain(2000);
  if (refit_rise_cycle.size() != base + 1)
    fail("refit", $sformatf("%0d refits finished after ENABLE was first cleared, expected one",
                            refit_rise_cycle.size() - base));
endtask

// RUNS WITHOUT MODEL DATA
// Bypass: with no valid set every frame comes out as it went in, whatever the beat spacing and the ready pattern.
task automatic test_bypass();
  int gaps [0:5] = '{1, 2, 3, 17, 5, 64};
  watchdog_ns = 0.6e6 + 1.0 * train_gap_cycles() * clk_period_ns;
  for (int frame = 0; frame < 6; frame++) begin
    send_generated(EXPECT_KEPT, 1'b0, 1'b0, gaps[frame]);
    idle(1100 + random_below(300));
  end

  ready_random_third = 1'b1;
  for (int frame = 0; frame < 4; frame++) begin
    send_generated(EXPECT_KEPT);
    idle(1300);
  end
  ready_random_third = 1'b0;
  wait_output_drain(3000);

  send_generated(EXPECT_KEPT);
  send_generated(EXPECT_KEPT);
  idle(2300);
  wait_output_drain(2000);

  reg_write(ADDR_CTRL, 32'h1);
  for (int frame = 0; frame < 3; frame++) begin
    send_generated(EXPECT_KEPT, frame == 0, frame == 2, 1 + random_below(4));
    idle(1100);
  end
  wait_output_drain(3000);
  train_close_cycle.delete();
  expect_status(32'hFFFF_0F3F, 32'h0, "after the bypass frames");
  reg_expect(ADDR_COEF, 32'hFFFF_FFFF, 32'h0);
endtask

// Registers: reset values, first and last word of each block, refusals, read-only words, unmapped words, and the
// interrupt of each sticky flag that a short run can raise.
task automatic test_regs();
  logic [31:0] status;
  logic [31:0] ridge_good [0:3] = '{32'h4000_0000, 32'h0080_0000, 32'h7F7F_FFFF, 32'h3A83_126F};
  logic [31:0] ridge_bad [0:10] = '{32'h0000_0000, 32'h8000_0000, 32'hBF80_0000, 32'h8080_0000, 32'h0000_0001,
                                    32'h007F_FFFF, 32'h7F80_0000, 32'hFF80_0000, 32'h7FC0_0000, 32'h7F80_0001,
                                    32'hFFFF_FFFF};
  logic [11:0] unmapped [0:5] = '{12'h01C, 12'h020, 12'h0FC, 12'h600, 12'h604, 12'h7FC};
  logic [31:0] ctrl_writes [0:8] = '{32'h3, 32'h1, 32'h3, 32'h2, 32'h0, 32'hFFFF_FFFF, 32'h1, 32'hFFFF_FFFC,
                                     32'h0};
  int active_before;
  watchdog_ns = 0.6e6 + 1.0 * train_gap_cycles() * clk_period_ns;

  // RESET VALUES
  reg_expect(ADDR_CTRL, 32'h3, 32'h0);
  reg_expect(ADDR_STATUS, 32'hFFFF_0F3F, 32'h0);
  reg_expect(ADDR_IRQ_ENABLE, 32'h3F, 32'h0);
  reg_expect(ADDR_RIDGE, 32'hFFFF_FFFF, RIDGE_ONE);
  reg_expect(ADDR_WINDOW_LEN, 32'h7F, 32'd64);
  reg_expect(ADDR_REFIT_CYCLES, 32'hFFFF_FFFF, 32'h0);
  foreach (unmapped[index])
    reg_read_refused(unmapped[index]);
  for (int index = 0; index < 2; index++) begin
    reg_expect(ADDR_EXP + 12'(index * 252), 32'hF, 32'h0);
    reg_expect(ADDR_C2S + 12'(index * 508), 32'hFF, 32'h0);
    reg_expect(ADDR_S2C + 12'(index * 508), 32'hFF, 32'h0);
    reg_expect(ADDR_COEF + 12'(index * 2044), 32'hFFFF_FFFF, 32'h0);
  end
  if (irq !== 1'b0)
    fail("irq", "irq is high after reset");

  // FIRST AND LAST WORDS
  reg_write(ADDR_EXP, 32'h9);
  reg_write(ADDR_EXP + 12'd252, 32'h6);
  reg_write(ADDR_C2S, 32'h91);
  reg_write(ADDR_C2S + 12'd508, 32'h7F);
  reg_write(ADDR_S2C, 32'hC5);
  reg_write(ADDR_S2C + 12'd508, 32'h3A);
  reg_expect(ADDR_EXP, 32'hF, 32'h9);
  reg_expect(ADDR_EXP + 12'd252, 32'hF, 32'h6);
  reg_expect(ADDR_EXP + 12'd4, 32'hF, 32'h0);
  reg_expect(ADDR_EXP + 12'd248, 32'hF, 32'h0);
  reg_expect(ADDR_C2S, 32'hFF, 32'h91);
  reg_expect(ADDR_C2S + 12'd508, 32'hFF, 32'h7F);
  reg_expect(ADDR_C2S + 12'd4, 32'hFF, 32'h0);
  reg_expect(ADDR_C2S + 12'd504, 32'hFF, 32'h0);
  reg_expect(ADDR_S2C, 32'hFF, 32'hC5);
  reg_expect(ADDR_S2C + 12'd508, 32'hFF, 32'h3A);
  reg_expect(ADDR_S2C + 12'd4, 32'hFF, 32'h0);
  reg_expect(ADDR_S2C + 12'd504, 32'hFF, 32'h0);
  reg_expect(ADDR_EXP + 12'd1, 32'hF, 32'h9);
  reg_write(ADDR_C2S + 12'd3, 32'h92);
  reg_expect(ADDR_C2S, 32'hFF, 32'h92);
  reg_write(ADDR_IRQ_ENABLE, 32'h3F);
  reg_expect(ADDR_IRQ_ENABLE, 32'h3F, 32'h3F);
  if (irq !== 1'b0)
    fail("irq", "irq is high with every flag clear");
  reg_write(ADDR_IRQ_ENABLE, 32'h0);

  // RIDGE
  foreach (ridge_good[index]) begin
    reg_write(ADDR_RIDGE, ridge_good[index]);
    reg_expect(ADDR_RIDGE, 32'hFFFF_FFFF, ridge_good[index]);
  end
  foreach (ridge_bad[index]) begin
    reg_write_refused(ADDR_RIDGE, ridge_bad[index]);
    reg_expect(ADDR_RIDGE, 32'hFFFF_FFFF, ridge_good[3]);
  end
  reg_write(ADDR_RIDGE, RIDGE_ONE);

  // WINDOW_LEN
  reg_write(ADDR_WINDOW_LEN, 32'd1);
  reg_expect(ADDR_WINDOW_LEN, 32'h7F, 32'd1);
  reg_write(ADDR_WINDOW_LEN, 32'd64);
  reg_expect(ADDR_WINDOW_LEN, 32'h7F, 32'd64);
  reg_write(ADDR_WINDOW_LEN, 32'd33);
  reg_write_refused(ADDR_WINDOW_LEN, 32'd0);
  reg_write_refused(ADDR_WINDOW_LEN, 32'd65);
  reg_write_refused(ADDR_WINDOW_LEN, 32'd127);
  reg_expect(ADDR_WINDOW_LEN, 32'h7F, 32'd33);
  reg_write(ADDR_WINDOW_LEN, 32'd64);

  // READ-ONLY AND UNMAPPED WORDS
  reg_write_refused(ADDR_CONFIG, ~config_word());
  expect_config("after a refused write");
  reg_write_refused(ADDR_REFIT_CYCLES, 32'h1234);
  reg_expect(ADDR_REFIT_CYCLES, 32'hFFFF_FFFF, 32'h0);
  reg_write_refused(ADDR_COEF, 32'h1234_5678);
  reg_write_refused(ADDR_COEF + 12'd2044, 32'h1234_5678);
  reg_expect(ADDR_COEF, 32'hFFFF_FFFF, 32'h0);
  foreach (unmapped[index]) begin
    reg_write_refused(unmapped[index], 32'hFFFF_FFFF);
    reg_read_refused(unmapped[index]);
  end
  reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
  reg_expect(ADDR_STATUS, 32'hFFFF_0F3F, 32'h0);

  // TABLES WHILE ENABLED
  reg_write(ADDR_CTRL, 32'h1);
  reg_expect(ADDR_CTRL, 32'h3, 32'h1);
  reg_write_refused(ADDR_C2S, 32'h00);
  reg_write_refused(ADDR_C2S + 12'd508, 32'h00);
  reg_write_refused(ADDR_S2C, 32'h00);
  reg_write_refused(ADDR_S2C + 12'd508, 32'h00);
  reg_expect(ADDR_C2S, 32'hFF, 32'h92);
  reg_expect(ADDR_C2S + 12'd508, 32'hFF, 32'h7F);
  reg_expect(ADDR_S2C, 32'hFF, 32'hC5);
  reg_expect(ADDR_S2C + 12'd508, 32'hFF, 32'h3A);
  reg_write(ADDR_EXP + 12'd252, 32'h5);
  reg_expect(ADDR_EXP + 12'd252, 32'hF, 32'h5);
  reg_write(ADDR_CTRL, 32'h0);
  reg_expect(ADDR_CTRL, 32'h3, 32'h0);
  reg_write(ADDR_C2S, 32'h0);
  reg_write(ADDR_C2S + 12'd508, 32'h0);
  reg_write(ADDR_S2C, 32'h0);
  reg_write(ADDR_S2C + 12'd508, 32'h0);
  reg_expect(ADDR_C2S, 32'hFF, 32'h0);
  reg_expect(ADDR_S2C + 12'd508, 32'hFF, 32'h0);
  reg_write(ADDR_EXP, 32'h0);
  reg_write(ADDR_EXP + 12'd252, 32'h0);

  // FRAMING AND ITS INTERRUPT
  drive_raw(1'b1, 1'b0);
  idle(4);
  expect_status(32'h3F, 32'h1 << FLAG_FRAMING, "after a beat outside a frame");
  if (irq !== 1'b0)
    fail("irq", "irq is high with no flag enabled");
  reg_write(ADDR_IRQ_ENABLE, 32'h1 << FLAG_FRAMING);
  wait_irq_level(1'b1, 8);
  reg_write(ADDR_IRQ_ENABLE, 32'h1F);
  wait_irq_level(1'b0, 8);
  reg_write(ADDR_IRQ_ENABLE, 32'h3F);
  wait_irq_level(1'b1, 8);
  reg_write(ADDR_STATUS, 32'h1F);
  idle(8);
  expect_status(32'h3F, 32'h1 << FLAG_FRAMING, "after clearing the other flags");
  if (irq !== 1'b1)
    fail("irq", "irq fell when flags that were not set were cleared");
  reg_write(ADDR_STATUS, 32'h1 << FLAG_FRAMING);
  wait_irq_level(1'b0, 8);
  expect_status(32'h3F, 32'h0, "after clearing FRAMING");

  // IRQ_FORCE WITH EVERY FLAG CLEAR
  reg_write(ADDR_IRQ_ENABLE, 32'h0);
  write_ctrl(CTRL_IRQ_FORCE, 1'b1, "IRQ_FORCE set");
  reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, CTRL_IRQ_FORCE);
  expect_status(32'h3F, 32'h0, "with IRQ_FORCE set");
  reg_expect(ADDR_IRQ_ENABLE, 32'h3F, 32'h0);
  write_ctrl(32'h0, 1'b0, "IRQ_FORCE cleared");
  reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0);

  // BOTH CTRL BITS
  // ENABLE is also seen through the table writes that it refuses.
  foreach (ctrl_writes[index]) begin
    write_ctrl(ctrl_writes[index], ctrl_writes[index][1], $sformatf("CTRL write %0d", index));
    reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, ctrl_writes[index] & 32'h3);
    if (ctrl_writes[index][0]) begin
      reg_write_refused(ADDR_C2S + 12'd8, 32'h80 | index);
    end else begin
      reg_write(ADDR_C2S + 12'd8, 32'h80 | index);
      reg_expect(ADDR_C2S + 12'd8, 32'hFF, 32'h80 | index);
    end
  end
  reg_write(ADDR_C2S + 12'd8, 32'h0);

  // IRQ_FORCE WITH A FLAG
  drive_raw(1'b1, 1'b0);
  idle(4);
  expect_status(32'h3F, 32'h1 << FLAG_FRAMING, "after a beat outside a frame, before IRQ_FORCE");
  write_ctrl(CTRL_IRQ_FORCE, 1'b1, "IRQ_FORCE set with FRAMING not enabled");
  write_ctrl(32'h0, 1'b0, "IRQ_FORCE cleared with FRAMING not enabled");
  reg_write(ADDR_IRQ_ENABLE, 32'h1 << FLAG_FRAMING);
  wait_irq_level(1'b1, 8);
  write_ctrl(CTRL_IRQ_FORCE, 1'b1, "IRQ_FORCE set with FRAMING enabled");
  write_ctrl(32'h0, 1'b1, "IRQ_FORCE cleared with FRAMING enabled");
  write_ctrl(CTRL_IRQ_FORCE, 1'b1, "IRQ_FORCE set again with FRAMING enabled");
  reg_write(ADDR_STATUS, 32'h1 << FLAG_FRAMING);
  expect_irq_steady(1'b1, 8, "FRAMING cleared with IRQ_FORCE set");
  expect_status(32'h3F, 32'h0, "FRAMING cleared with IRQ_FORCE set");
  reg_expect(ADDR_IRQ_ENABLE, 32'h3F, 32'h1 << FLAG_FRAMING);
  write_ctrl(32'h0, 1'b0, "IRQ_FORCE cleared after FRAMING");
  reg_write(ADDR_IRQ_ENABLE, 32'h0);

  // OVERRUN AND DROPPED
  reg_write(ADDR_IRQ_ENABLE, 32'h1 << FLAG_OVERRUN);
  send_generated(EXPECT_KEPT);
  send_generated(EXPECT_KEPT);
  send_generated(EXPECT_DROPPED);
  wait_output_drain(2400);
  expect_status(32'hFFFF_003F, (32'd1 << 16) | (32'h1 << FLAG_OVERRUN), "after a third frame while two wait");
  wait_irq_level(1'b1, 8);
  reg_write(ADDR_STATUS, 32'h1 << FLAG_OVERRUN);
  wait_irq_level(1'b0, 8);
  expect_status(32'hFFFF_003F, 32'h0, "after clearing OVERRUN");

  // REFIT, SETS AND SHORT GAP
  reg_write(ADDR_EXP, 32'h8);
  reg_write(ADDR_IRQ_ENABLE, 32'h1 << FLAG_REFIT_DONE);
  reg_write(ADDR_CTRL, 32'h1);
  start_refit_watch();
  read_status(status);
  active_before = int'(status[STATUS_ACTIVE_SET]);
  send_generated(EXPECT_KEPT, 1'b1, 1'b1);
  idle(1200);
  expect_status(32'hE00, 32'h1 << STATUS_REFIT_BUSY, "after the closing frame");
  send_generated(EXPECT_KEPT, 1'b1, 1'b0);
  idle(1200);
  expect_status(32'hE3F, (32'h1 << STATUS_REFIT_BUSY) | (32'h1 << FLAG_SHORT_GAP), "after a pulse during the refit");
  wait_refit_count(1, train_gap_cycles(), "train of one frame");
  idle(20);
  read_status(status);
  if (status[STATUS_REFIT_BUSY] || status[STATUS_ACTIVE_SET] != active_before
      || status[STATUS_SET0_VALID + active_before] || !status[STATUS_SET0_VALID + 1 - active_before])
    fail("status", $sformatf("STATUS 0x%08h after REFIT_DONE: expected the inactive set valid and waiting", status));
  check_refit_cycles_register();
  send_generated(EXPECT_KEPT);
  idle(1200);
  read_status(status);
  if (int'(status[STATUS_ACTIVE_SET]) == active_before || !status[STATUS_SET0_VALID + 1 - active_before])
    fail("status", $sformatf("STATUS 0x%08h after the next frame: the refit's set is not active", status));
  reg_expect(ADDR_COEF, 32'hFFFF_FFFF, 32'h0);
  reg_expect(ADDR_COEF + 12'd2044, 32'hFFFF_FFFF, 32'h0);
  refit_watch_on = 1'b0;
  reg_write(ADDR_IRQ_ENABLE, 32'h1 << FLAG_SHORT_GAP);
  wait_irq_level(1'b1, 8);
  reg_write(ADDR_STATUS, 32'h1 << FLAG_SHORT_GAP);
  wait_irq_level(1'b0, 8);
  reg_write(ADDR_CTRL, 32'h0);
  expect_status(32'hE3F, 32'h0, "after clearing ENABLE");
  wait_output_drain(2000);

  // EVERY EXP WORD
  for (int t = 0; t < 64; t++)
    reg_write(ADDR_EXP + 12'(4 * t), 32'hF);
  for (int t = 0; t < 64; t++)
    reg_expect(ADDR_EXP + 12'(4 * t), 32'hF, 32'hF);
endtask

// Framing: stray beats, short frames, a sof without valid, and the markers of a frame cut short.
task automatic test_framing();
  watchdog_ns = 0.6e6 + 1.0 * train_gap_cycles() * clk_period_ns;
  drive_raw(1'b1, 1'b0);
  drive_raw(1'b1, 1'b0);
  drive_raw(1'b0, 1'b1);
  idle(200);
  expect_status(32'hFFFF_003F, 32'h1 << FLAG_FRAMING, "after beats outside a frame");
  clear_flags();

  send_partial(7, 1'b1);
  send_generated(EXPECT_KEPT);
  idle(1100);
  send_partial(15, 1'b1);
  send_generated(EXPECT_KEPT, 1'b0, 1'b0, 2);
  idle(1100);
  wait_output_drain(1000);
  expect_status(32'h3F, 32'h1 << FLAG_FRAMING, "after frames cut short");
  clear_flags();

  send_generated(EXPECT_KEPT);
  drive_raw(1'b1, 1'b0);
  idle(1100);
  expect_status(32'h3F, 32'h1 << FLAG_FRAMING, "after a seventeenth beat");
  clear_flags();

  fork
    send_generated(EXPECT_KEPT, 1'b0, 1'b0, 2);
    begin
      @(negedge clk);
      for (int beat = 0; beat < 6; beat++) begin
        @(negedge clk);
        stream_claim_cycle = cycle;
        smp_in_valid = 1'b0;
        smp_in_sof = 1'b1;
        @(negedge clk);
      end
    end
  join
  idle(1100);
  wait_output_drain(1000);
  expect_status(32'h3F, 32'h0, "after sof without valid between beats");

  // A pulse in the cycle after a frame's last beat belongs to the next frame. With only EXP[1] enabled, the next
  // frame closes its own train at t = 0 and nothing is accumulated.
  reg_write(ADDR_EXP + 12'd4, 32'h8);
  reg_write(ADDR_WINDOW_LEN, 32'd2);
  reg_write(ADDR_CTRL, 32'h1);
  send_generated(EXPECT_KEPT);
  drive_markers(1'b1, 1'b0);
  idle(1100);
  send_generated(EXPECT_KEPT, 1'b0, 1'b1);
  idle(1100);
  expect_status(32'h1 << STATUS_REFIT_BUSY, 32'h0, "after a train closed in its first frame");
  train_close_cycle.delete();

  // The pulse of a frame cut short still counts, so the next frame has t = 1, is accumulated and closes its train.
  send_partial(8, 1'b1, 1'b1);
  send_generated(EXPECT_KEPT, 1'b0, 1'b1);
  idle(1200);
  expect_status(32'h3E | (32'h1 << STATUS_REFIT_BUSY), (32'h1 << FLAG_FRAMING) | (32'h1 << STATUS_REFIT_BUSY),
                "after a train opened by a frame cut short");
  reg_write(ADDR_CTRL, 32'h0);
  expect_status(32'h1 << STATUS_REFIT_BUSY, 32'h0, "after clearing ENABLE");
  train_close_cycle.delete();
  wait_output_drain(2000);
endtask

// Frames cut short count in DROPPED once each, beside frames dropped by overrun, and set FRAMING but never OVERRUN,
// also where the cut frame was not being stored. Stray beats are no frames.
task automatic test_cut_frames();
  watchdog_ns = $realtime + 0.3e6;

  // CUT BY THE NEXT FRAME
  send_partial(3, 1'b1);
  send_generated(EXPECT_KEPT);
  idle(1100);
  wait_output_drain(1000);
  expect_status(32'hFFFF_0F3F, (32'd1 << 16) | (32'h1 << FLAG_FRAMING), "after three beats cut by a frame");

  // FRAMING CLEARED, DROPPED KEPT
  reg_write(ADDR_STATUS, 32'h1 << FLAG_FRAMING);
  expect_status(32'hFFFF_003F, 32'd1 << 16, "after clearing FRAMING");
  clear_flags();
  expect_status(32'hFFFF_003F, 32'h0, "after clearing every flag");

  // STRAY BEATS
  drive_raw(1'b1, 1'b0);
  drive_raw(1'b1, 1'b0);
  drive_raw(1'b0, 1'b1);
  idle(20);
  expect_status(32'hFFFF_003F, 32'h1 << FLAG_FRAMING, "after beats outside a frame");
  clear_flags();

  // CUTS AND OVERRUNS
  // Two frames cut short, then two complete frames that find both halves occupied.
  send_partial(1, 1'b1);
  send_partial(15, 1'b1);
  send_generated(EXPECT_KEPT);
  send_generated(EXPECT_KEPT);
  send_generated(EXPECT_DROPPED);
  send_generated(EXPECT_DROPPED);
  wait_output_drain(3000);
  expect_status(32'hFFFF_003F, (32'd4 << 16) | (32'h1 << FLAG_OVERRUN) | (32'h1 << FLAG_FRAMING),
                "after two cut and two overrun frames");
  clear_flags();

  // CUT WHILE NOT STORED
  // The cut frame begins while one frame is processed and one waits. It is cut once a half is free again, so
  // the frame that cuts it is kept.
  send_generated(EXPECT_KEPT);
  send_generated(EXPECT_KEPT);
  idle(20);
  send_partial(5, 1'b1);
  idle(1100);
  send_generated(EXPECT_KEPT);
  wait_output_drain(3000);
  expect_status(32'hFFFF_003F, (32'd1 << 16) | (32'h1 << FLAG_FRAMING), "after a frame cut while not stored");
  clear_flags();

  // CUT BY A FRAME DROPPED BY OVERRUN
  send_generated(EXPECT_KEPT);
  send_generated(EXPECT_KEPT);
  idle(20);
  send_partial(5, 1'b1);
  send_generated(EXPECT_DROPPED);
  wait_output_drain(3000);
  expect_status(32'hFFFF_003F, (32'd2 << 16) | (32'h1 << FLAG_OVERRUN) | (32'h1 << FLAG_FRAMING),
                "after a frame cut while not stored by one dropped by overrun");
  clear_flags();
  expect_status(32'hFFFF_0F3F, 32'h0, "at the end");
endtask

// Pulse limit: 2,048 pulses still allow the window frame after them, 2,049 do not. The pulses come in frames 16
// cycles apart, most of them dropped, since dropped frames count their markers.
task automatic pulse_train(input int pulses, output int received, output int delivered);
  int frames_before;
  int out_before;
  frames_before = frames_completed;
  out_before = frames_out;
  for (int pulse = 0; pulse < pulses; pulse++)
    send_generated(EXPECT_EITHER, 1'b1, 1'b0);
  idle(2200);
  wait_output_drain(2000);
  received = frames_completed - frames_before;
  delivered = frames_out - out_before;
endtask

task automatic test_pulse_limit();
  int received;
  int delivered;
  logic [31:0] status;
  watchdog_ns = 0.9e6 + 1.0 * train_gap_cycles() * clk_period_ns;
  reg_write(ADDR_EXP + 12'd4, 32'h8);
  reg_write(ADDR_WINDOW_LEN, 32'd2);
  reg_write(ADDR_IRQ_ENABLE, 32'h1 << FLAG_REFIT_DONE);
  reg_write(ADDR_CTRL, 32'h1);
  start_refit_watch();

  pulse_train(2048, received, delivered);
  expect_status(32'h10, 32'h0, "after 2,048 pulses");
  send_generated(EXPECT_KEPT, 1'b0, 1'b1);
  idle(1200);
  expect_status(32'h1 << STATUS_REFIT_BUSY, 32'h1 << STATUS_REFIT_BUSY, "after the window frame of 2,048 pulses");

  // The second train's frames are no candidates, so it may run beside the first train's refit.
  reg_write(ADDR_STATUS, 32'h1 << FLAG_OVERRUN);
  pulse_train(2049, received, delivered);
  wait_refit_count(1, train_gap_cycles(), "train of 2,048 pulses");
  refit_watch_on = 1'b0;
  expect_status(32'h4, 32'h0, "after the refit of 2,048 pulses");
  read_status(status);
  if (!status[FLAG_PULSE_LIMIT])
    fail("status", "PULSE_LIMIT not set after the 2,049th pulse");
  if (!status[FLAG_OVERRUN] || int'(status[31:16]) != received - delivered)
    fail("status", $sformatf("DROPPED is %0d with OVERRUN %b, but %0d of %0d frames came out", status[31:16],
                             status[FLAG_OVERRUN], delivered, received));
  send_generated(EXPECT_KEPT, 1'b0, 1'b1);
  idle(1300);
  expect_status(32'h1 << STATUS_REFIT_BUSY, 32'h0, "after the window frame of the 2,049th pulse");
  train_close_cycle.delete();
  reg_write(ADDR_IRQ_ENABLE, 32'h1 << FLAG_PULSE_LIMIT);
  wait_irq_level(1'b1, 8);
  reg_write(ADDR_STATUS, 32'h1 << FLAG_PULSE_LIMIT);
  wait_irq_level(1'b0, 8);
  idle(200);
  expect_status(32'h1 | (32'h1 << FLAG_PULSE_LIMIT), 32'h0, "at the end");
  wait_output_drain(2000);
endtask

// RESETS
task automatic set_nonreset_values();
  reg_write(ADDR_CTRL, 32'h0);
  reg_write(ADDR_RIDGE, 32'h4000_0000);
  reg_write(ADDR_WINDOW_LEN, 32'd7);
  reg_write(ADDR_EXP + 12'd12, 32'hB);
  reg_write(ADDR_C2S + 12'd20, 32'h85);
  reg_write(ADDR_IRQ_ENABLE, 32'h1 << FLAG_FRAMING);
endtask

task automatic expect_reset_values(input string when);
  if (irq !== 1'b0)
    fail("irq", $sformatf("%s: irq is %b", when, irq));
  reg_expect(ADDR_CTRL, 32'h3, 32'h0);
  reg_expect(ADDR_RIDGE, 32'hFFFF_FFFF, RIDGE_ONE);
  reg_expect(ADDR_WINDOW_LEN, 32'h7F, 32'd64);
  reg_expect(ADDR_EXP + 12'd12, 32'hF, 32'h0);
  reg_expect(ADDR_C2S + 12'd20, 32'hFF, 32'h0);
  reg_expect(ADDR_IRQ_ENABLE, 32'h3F, 32'h0);
  expect_config(when);
  expect_status(32'hFFFF_0F1F, 32'h0, when);
endtask

// One frame delivered while the next is half received, an APB write in flight, then the reset. Both resets are
// released at a falling pclk edge so that the next access can start in the first pclk cycle after them.
bit inflight_done = 1'b0;
bit inflight_completed = 1'b0;
bit inflight_refused = 1'b0;

task automatic inflight_write(input logic [11:0] address, input logic [31:0] data);
  logic [31:0] rdata;
  bit refused;
  bit completed;
  inflight_done = 1'b0;
  apb_transfer(1'b1, address, data, rdata, refused, completed);
  inflight_completed = completed;
  inflight_refused = refused;
  inflight_done = 1'b1;
endtask

task automatic reset_in_traffic(input bit core, input bit apb);
  send_generated(EXPECT_KEPT);
  idle(40 + random_below(400));
  fork
    send_generated(EXPECT_KEPT);
    begin
      idle(4);
      fork
        inflight_write(ADDR_RIDGE, 32'h4040_0000);
      join_none
      idle(3 + random_below(6));
      assert_resets(core, apb);
    end
  join
  #(reset_min_ns + 10.0);
  @(negedge pclk);
  release_resets(core, apb);
  if (!inflight_done)
    fail("apb", "a write in flight when the reset came has not completed by its end");
endtask

// Places the caller where a transfer can start at once and have its setup phase sampled by the next rising pclk
// edge: pclk low, with that edge at least 1 ns away.
task automatic align_for_setup();
  if (pclk || pclk_fall_time + pclk_period_ns / 2.0 - $realtime < 1.0)
    @(negedge pclk);
endtask

task automatic test_resets();
  logic [31:0] rdata;
  bit slverr;
  bit completed;
  int transfer_cycles;
  int start;
  watchdog_ns = 0.6e6 + 1.0 * train_gap_cycles() * clk_period_ns;

  // CORE RESET IN TRAFFIC
  set_nonreset_values();
  drive_raw(1'b1, 1'b0);
  wait_irq_level(1'b1, 12);
  write_ctrl(CTRL_IRQ_FORCE, 1'b1, "IRQ_FORCE set before a core reset in traffic");
  fork
    expect_irq_cleared_by_core_reset("core reset in traffic");
  join_none
  reset_in_traffic(1'b1, 1'b0);
  if (irq !== 1'b0)
    fail("irq", "irq still high at the end of a core reset");
  apb_transfer(1'b0, ADDR_RIDGE, 32'h0, rdata, slverr, completed, 1'b1);
  if (!completed)
    fail("apb", "read in the first pclk cycle after the core reset did not complete");
  else if (slverr ? rdata !== 32'h0 : rdata !== RIDGE_ONE)
    fail("apb", $sformatf("read of RIDGE after the core reset gave 0x%08h with PSLVERR %b", rdata, slverr));
  fork
    send_generated(EXPECT_EITHER);
  join_none
  idle(1100);
  send_generated(EXPECT_KEPT);
  idle(1100);
  wait_output_drain(1000);
  expect_reset_values("after a core reset in traffic");

  // CORE RESET SEEN FROM APB
  assert_resets(1'b1, 1'b0);
  idle(4);
  reg_read_refused(ADDR_CTRL);
  reg_read_refused(ADDR_RIDGE);
  reg_read_refused(ADDR_CONFIG);
  reg_read_refused(ADDR_COEF);
  reg_read_refused(12'h01C);
  reg_write_refused(ADDR_CTRL, 32'h1);
  reg_write_refused(ADDR_WINDOW_LEN, 32'd5);
  send_generated(EXPECT_DROPPED);
  idle(20);
  @(negedge clk);
  release_resets(1'b1, 1'b0);
  drive_frame(SOURCE_GENERATED, next_generated_id, EXPECT_EITHER, -1, 1'b0, 1'b0, 1, 16, 1'b0);
  next_generated_id++;
  idle(1100);
  wait_output_drain(1000);
  idle(8);
  expect_reset_values("after a core reset with accesses");
  clear_flags();

  // APB RESET IN TRAFFIC
  set_nonreset_values();
  drive_raw(1'b1, 1'b0);
  wait_irq_level(1'b1, 12);
  reset_in_traffic(1'b0, 1'b1);
  fork
    expect_irq_held_low(4, "after presetn rose");
  join_none
  apb_transfer(1'b1, ADDR_WINDOW_LEN, 32'd11, rdata, slverr, completed, 1'b1);
  if (!completed || slverr)
    fail("apb", $sformatf("write in the first pclk cycle after the APB reset: completed %b, PSLVERR %b", completed,
                          slverr));
  wait_irq_level(1'b1, 12);
  reg_expect(ADDR_WINDOW_LEN, 32'h7F, 32'd11);
  reg_read(ADDR_RIDGE, rdata);
  if (rdata != 32'h4000_0000 && rdata != 32'h4040_0000)
    fail("register", $sformatf("RIDGE is 0x%08h after an APB reset cut its write short", rdata));
  if (inflight_completed && !inflight_refused && rdata != 32'h4040_0000)
    fail("register", "a write completed before the APB reset is lost");
  reg_expect(ADDR_EXP + 12'd12, 32'hF, 32'hB);
  reg_expect(ADDR_C2S + 12'd20, 32'hFF, 32'h85);
  reg_expect(ADDR_IRQ_ENABLE, 32'h3F, 32'h1 << FLAG_FRAMING);
  expect_config("after an APB reset in traffic");
  idle(1100);
  wait_output_drain(1000);

  // BOTH RESETS IN TRAFFIC
  reset_in_traffic(1'b1, 1'b1);
  apb_transfer(1'b1, ADDR_WINDOW_LEN, 32'd13, rdata, slverr, completed, 1'b1);
  if (!completed)
    fail("apb", "write in the first pclk cycle after both resets did not complete");
  repeat (8)
    @(negedge pclk);
  reg_expect(ADDR_WINDOW_LEN, 32'h7F, slverr ? 32'd64 : 32'd13);
  reg_write(ADDR_WINDOW_LEN, 32'd64);
  send_generated(EXPECT_KEPT);
  idle(1100);
  wait_output_drain(1000);
  expect_reset_values("after both resets in traffic");
  clear_flags();

  // CORE RESET DURING A REFIT
  reg_write(ADDR_EXP, 32'h8);
  reg_write(ADDR_CTRL, 32'h1);
  send_generated(EXPECT_KEPT, 1'b1, 1'b1);
  idle(1200);
  expect_status(32'h1 << STATUS_REFIT_BUSY, 32'h1 << STATUS_REFIT_BUSY, "after the closing frame");
  @(negedge clk);
  assert_resets(1'b1, 1'b0);
  #(reset_min_ns);
  @(negedge clk);
  release_resets(1'b1, 1'b0);
  train_close_cycle.delete();
  idle(8);
  expect_status(32'hFFFF_0F3F, 32'h0, "after a core reset during a refit");
  reg_expect(ADDR_EXP, 32'hF, 32'h0);
  expect_config("after a core reset during a refit");

  // APB RESET IN TRAFFIC WITH IRQ_FORCE
  // No flag is enabled, so irq returns for IRQ_FORCE alone, which the APB reset keeps.
  reg_expect(ADDR_IRQ_ENABLE, 32'h3F, 32'h0);
  write_ctrl(CTRL_IRQ_FORCE, 1'b1, "IRQ_FORCE set before an APB reset in traffic");
  fork
    expect_irq_low_in_apb_reset("APB reset in traffic with IRQ_FORCE set");
  join_none
  reset_in_traffic(1'b0, 1'b1);
  fork
    expect_irq_returns("after an APB reset with IRQ_FORCE set");
  join_none
  apb_transfer(1'b1, ADDR_CTRL, CTRL_IRQ_FORCE, rdata, slverr, completed, 1'b1);
  if (!completed || slverr)
    fail("apb", $sformatf("CTRL write in the first pclk cycle after the APB reset: completed %b, PSLVERR %b",
                          completed, slverr));
  expect_irq_steady(1'b1, 8, "after an APB reset with IRQ_FORCE set");
  reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, CTRL_IRQ_FORCE);
  idle(1100);
  wait_output_drain(1000);

  // CTRL WRITE IN THE FIRST CYCLE AFTER EACH RESET
  // IRQ_FORCE is set before each reset. The write clears it after an APB reset alone and sets it again after a
  // core reset, where it may be refused while the core is still leaving reset.
  for (int kind = 0; kind < 3; kind++)
    ctrl_write_after_reset(kind != 1, kind != 0);

  // ASSERTION IN EACH CYCLE OF A TRANSFER
  @(negedge pclk);
  start = cycle;
  apb_transfer(1'b1, ADDR_WINDOW_LEN, 32'd5, rdata, slverr, completed, 1'b1);
  transfer_cycles = cycle - start;
  note($sformatf("a register write takes %0d clk cycles from its setup phase", transfer_cycles));
  for (int kind = 0; kind < 4; kind++)
    for (int offset = 0; offset <= transfer_cycles + 2; offset++)
      reset_during_transfer(kind, offset);
  expect_status(32'hFFFF_0F1F, 32'h0, "after the reset sweep");
endtask

task automatic ctrl_write_after_reset(input bit core, input bit apb);
  logic [31:0] rdata;
  logic [31:0] value;
  bit slverr;
  bit completed;
  string reset_name;
  string what;
  reset_name = core ? (apb ? "both resets" : "a core reset") : "an APB reset";
  what = {"CTRL write in the first pclk cycle after ", reset_name};
  value = core ? CTRL_IRQ_FORCE : 32'h0;
  write_ctrl(CTRL_IRQ_FORCE, 1'b1, {"IRQ_FORCE set before ", reset_name});
  fork
    if (core)
      expect_irq_cleared_by_core_reset(what);
    else
      expect_irq_low_in_apb_reset(what);
  join_none
  @(negedge pclk);
  assert_resets(core, apb);
  #(reset_min_ns);
  @(negedge pclk);
  release_resets(core, apb);
  apb_transfer(1'b1, ADDR_CTRL, value, rdata, slverr, completed, 1'b1);
  if (!completed || (slverr && !core)) begin
    fail("apb", $sformatf("%s: completed %b, PSLVERR %b", what, completed, slverr));
    return;
  end
  if (slverr)
    value = 32'h0;
  expect_irq_steady(value[1], 8, what);
  reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, value);
  if (value != 32'h0)
    write_ctrl(32'h0, 1'b0, what);
endtask

// Called at the falling pclk edge where presetn rises, with IRQ_FORCE or an enabled flag set: irq is back by the
// fifth rising pclk edge, after the reset synchronizer, the IRQ synchronizer and the output register.
task automatic expect_irq_returns(input string when);
  expect_irq_held_low(IRQ_RETURN_PCLK_LIMIT - 1, when);
  @(negedge pclk);
  if (irq !== 1'b1)
    fail("irq", $sformatf("irq is %b %0d rising pclk edges %s", irq, IRQ_RETURN_PCLK_LIMIT, when));
endtask

// Called at the falling pclk edge where presetn rises. The flag behind irq stays set through the APB reset, and irq
// returns only after the two-flop reset synchronizer, the two-flop IRQ synchronizer and the output register.
task automatic expect_irq_held_low(input int edges, input string when);
  for (int edge_count = 1; edge_count <= edges; edge_count++) begin
    @(negedge pclk);
    if (irq !== 1'b0)
      fail("irq", $sformatf("irq is %b %0d rising pclk edges %s, before the APB domain has left reset", irq,
                            edge_count, when));
  end
endtask

// kind 0: core reset during a write, 1: APB reset, 2: both, 3: core reset during a read.
task automatic reset_during_transfer(input int kind, input int offset);
  bit core;
  bit apb;
  bit write;
  logic [31:0] previous_ridge;
  logic [31:0] value;
  logic [31:0] rdata;
  logic [31:0] window;
  bit slverr;
  bit completed;
  bit first_slverr;
  bit first_completed;
  int start;
  string what;
  core = kind != 1;
  apb = kind == 1 || kind == 2;
  write = kind != 3;
  what = $sformatf("%s reset %0d cycles into a %s", (kind == 2) ? "both" : (core ? "core" : "APB"), offset,
                   write ? "write" : "read");
  previous_ridge = 32'h4000_0000 + (offset << 12) + kind;
  value = 32'h4100_0000 + (offset << 12) + kind;
  window = 1 + (offset % 60) + kind;
  reg_write(ADDR_RIDGE, previous_ridge);

  @(negedge pclk);
  start = cycle;
  fork
    apb_transfer(write, ADDR_RIDGE, value, rdata, slverr, completed, 1'b1);
    begin
      if (offset > 0)
        wait_cycle(start + offset);
      assert_resets(core, apb);
      #(reset_min_ns);
      release_resets(core, apb);
    end
  join
  if (core && !apb && !completed)
    fail("apb", {what, ": the transfer did not complete"});
  if (!write && completed && (slverr ? rdata !== 32'h0 : rdata !== previous_ridge))
    fail("apb", $sformatf("%s: read gave 0x%08h with PSLVERR %b", what, rdata, slverr));
  if (!rst_n || !presetn)
    wait (rst_n && presetn);

  align_for_setup();
  apb_transfer(1'b1, ADDR_WINDOW_LEN, window, rdata, first_slverr, first_completed, 1'b1);
  if (!first_completed)
    fail("apb", {what, ": the access in the first pclk cycle after the reset did not complete"});
  else if (!core && first_slverr)
    fail("apb", {what, ": the access in the first pclk cycle after the reset was refused"});
  repeat (8)
    @(negedge pclk);
  reg_expect(ADDR_WINDOW_LEN, 32'h7F, first_slverr ? 32'd64 : window);
  reg_read(ADDR_RIDGE, rdata);
  if (core && rdata !== RIDGE_ONE)
    fail("register", $sformatf("%s: RIDGE is 0x%08h after the core reset", what, rdata));
  if (!core && rdata !== previous_ridge && rdata !== value)
    fail("register", $sformatf("%s: RIDGE is 0x%08h", what, rdata));
  if (!core && completed && !slverr && rdata !== value)
    fail("register", $sformatf("%s: a write completed before the reset is lost", what));
  expect_config(what);
  reg_write(ADDR_WINDOW_LEN, 32'd64);
endtask
