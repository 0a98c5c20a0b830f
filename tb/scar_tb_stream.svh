// RANDOM NUMBERS
// The bench keeps its own generators, seeded from +seed, so that a run repeats exactly on every simulator.
logic [31:0] random_state = 32'h1;
logic [31:0] ready_random_state = 32'h2;

function automatic logic [31:0] mix32(input logic [31:0] value);
  logic [31:0] x;
  x = value;
  x = x ^ (x >> 16);
  x = x * 32'h7FEB_352D;
  x = x ^ (x >> 15);
  x = x * 32'h846C_A68B;
  x = x ^ (x >> 16);
  return x;
endfunction

function automatic logic [31:0] xorshift(input logic [31:0] state);
  logic [31:0] x;
  x = (state == 32'h0) ? 32'h1 : state;
  x = x ^ (x << 13);
  x = x ^ (x >> 17);
  x = x ^ (x << 5);
  return x;
endfunction

function automatic logic [31:0] next_random();
  random_state = xorshift(random_state);
  return random_state;
endfunction

function automatic int random_below(input int limit);
  logic [31:0] value;
  value = next_random();
  return int'(value % limit);
endfunction

// SAMPLE SOURCES
localparam int SOURCE_GENERATED = 0;
localparam int SOURCE_CASE = 1;

function automatic logic [15:0] generated_sample(input int frame, input int channel);
  logic [31:0] hash;
  hash = mix32(mix32(seed + 32'h9E37_79B9 * frame) ^ (32'h85EB_CA6B * channel));
  return hash[15:0];
endfunction

function automatic logic [127:0] input_beat(input int source, input int frame, input int beat);
  logic [127:0] word;
  if (source == SOURCE_CASE)
    return case_frames[16 * frame + beat];
  for (int lane = 0; lane < 8; lane++)
    word[16 * lane +: 16] = generated_sample(frame, 8 * beat + lane);
  return word;
endfunction

// RESET STATE
int core_reset_count = 0;
int core_release_cycle = 0;
real reset_min_ns = 250.0;

// Frames whose first beat comes this soon after rst_n rises may meet the core still held by its synchroniser.
localparam int CORE_SETTLE_CYCLES = 6;

task automatic assert_resets(input bit core, input bit apb);
  if (core) begin
    rst_n = 1'b0;
    core_reset_count++;
  end
  if (apb) begin
    presetn = 1'b0;
    apb_reset_count++;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  end
endtask

task automatic release_resets(input bit core, input bit apb);
  if (core) begin
    rst_n = 1'b1;
    core_release_cycle = cycle;
  end
  if (apb)
    presetn = 1'b1;
endtask

task automatic power_up_reset();
  reset_min_ns = 32.0 * clk_period_ns;
  if (8.0 * pclk_period_ns > reset_min_ns)
    reset_min_ns = 8.0 * pclk_period_ns;
  rst_n = 1'b1;
  presetn = 1'b1;
  #(1.0);
  assert_resets(1'b1, 1'b1);
  #(reset_min_ns + 4.0 * clk_period_ns);
  if (seed[0]) begin
    @(negedge pclk);
    release_resets(1'b0, 1'b1);
    @(negedge clk);
    release_resets(1'b1, 1'b0);
  end else begin
    @(negedge clk);
    release_resets(1'b1, 1'b0);
    @(negedge pclk);
    release_resets(1'b0, 1'b1);
  end
  repeat (8)
    @(negedge pclk);
endtask

// STREAM DRIVER
// Every clk-domain input is set at a falling edge. A cycle that no task claims is driven idle, with random data.
int stream_claim_cycle = -1;
int marker_claim_cycle = -1;

always @(negedge clk) begin
  if (stream_claim_cycle != cycle) begin
    smp_in_valid = 1'b0;
    smp_in_sof = 1'b0;
    smp_in_data = {mix32(cycle), mix32(cycle + 1), mix32(cycle + 2), mix32(cycle + 3)};
  end
  if (marker_claim_cycle != cycle) begin
    stim_pulse = 1'b0;
    stim_train_end = 1'b0;
  end
end

localparam int EXPECT_KEPT = 0;
localparam int EXPECT_DROPPED = 1;
localparam int EXPECT_EITHER = 2;

int frames_completed = 0;
int last_beat_cycle = 0;
int case_first_beat_cycle = -1;

task automatic wait_cycle(input int target);
  while (cycle < target)
    @(negedge clk);
endtask

task automatic drive_markers(input bit pulse, input bit train_end);
  @(negedge clk);
  marker_claim_cycle = cycle;
  stim_pulse = pulse;
  stim_train_end = train_end;
endtask

// Drives one frame from the next falling edge on, beats beat_gap cycles apart, markers with the last beat, and
// tells the output check what to expect of it. The task returns in the cycle of the last beat.
task automatic drive_frame(input int source, input int frame, input int expectation, input int kept,
                           input bit pulse, input bit train_end, input int beat_gap = 1,
                           input int beats = 16, input bit with_sof = 1'b1);
  int resets_at_start;
  bit settled;
  bit in_reset;
  for (int beat = 0; beat < beats; beat++) begin
    repeat ((beat == 0) ? 1 : beat_gap)
      @(negedge clk);
    if (beat == 0) begin
      resets_at_start = core_reset_count;
      in_reset = !rst_n;
      settled = (cycle - core_release_cycle) >= CORE_SETTLE_CYCLES;
      if (source == SOURCE_CASE && case_first_beat_cycle < 0)
        case_first_beat_cycle = cycle;
    end
    stream_claim_cycle = cycle;
    smp_in_valid = 1'b1;
    smp_in_sof = with_sof && beat == 0;
    smp_in_data = input_beat(source, frame, beat);
    if (beat == 15) begin
      marker_claim_cycle = cycle;
      stim_pulse = pulse;
      stim_train_end = train_end;
    end
  end
  if (beats != 16 || !with_sof)
    return;

  frames_completed++;
  last_beat_cycle = cycle;
  if (train_end)
    train_close_cycle.push_back(cycle);
  if (in_reset || !rst_n || core_reset_count != resets_at_start || expectation == EXPECT_DROPPED)
    return;
  add_expected_frame(source, frame, kept, expectation == EXPECT_EITHER || !settled, cycle);
endtask

// READY CONTROL
bit ready_random_third = 1'b0;
int ready_low_from[$];
int ready_low_to[$];

always @(negedge clk) begin
  bit low;
  low = 1'b0;
  if (ready_random_third) begin
    ready_random_state = xorshift(ready_random_state);
    low = (ready_random_state % 3) == 0;
  end
  for (int index = ready_low_from.size() - 1; index >= 0; index--) begin
    if (ready_low_to[index] <= cycle) begin
      ready_low_from.delete(index);
      ready_low_to.delete(index);
    end else if (ready_low_from[index] <= cycle) begin
      low = 1'b1;
    end
  end
  cln_out_ready = !low;
end

function automatic void hold_ready_low(input int from, input int length);
  ready_low_from.push_back(from);
  ready_low_to.push_back(from + length);
endfunction

// Ends every stretch of low ready at the next falling edge
function automatic void release_ready();
  foreach (ready_low_to[index])
    if (ready_low_to[index] > cycle + 1)
      ready_low_to[index] = cycle + 1;
endfunction
