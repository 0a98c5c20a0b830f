// MEMORY SELF-TEST
localparam logic [31:0] BIST_START = 32'h1;
localparam logic [31:0] BIST_IRQ_ENABLE = 32'h2;
localparam logic [31:0] BIST_BUSY = 32'h1;
localparam logic [31:0] BIST_DONE = 32'h2;
localparam logic [31:0] BIST_FAIL = 32'h4;
localparam int BIST_TEST_CYCLES = 10333;

// The start's E0 lies between the setup phase of its write and 3.5 pclk periods before the master sees the write
// complete, and irq follows DONE within four pclk cycles. So irq rises at least BIST_TEST_CYCLES after the setup
// phase, and at most BIST_TEST_CYCLES plus this margin after the write completed.
localparam int BIST_IRQ_MARGIN = 8;

int bist_irq_cycles = -1;

function automatic logic [31:0] bist_status_word(input logic [11:0] ram_fail, input bit busy, input bit done);
  return {4'h0, ram_fail, 13'h0, ram_fail != 12'h0, done, busy};
endfunction

function automatic logic [31:0] bist_first_word(input int ram, input int address, input int bit_index);
  return {1'b1, 3'h0, 4'(ram), 2'h0, 6'(bit_index), 7'h0, 9'(address)};
endfunction

// Writes BIST_CTRL with START and the given IRQ_ENABLE, and gives the cycles of the setup phase and of the
// completion. The caller must expect the start to be accepted or refused.
task automatic bist_write_start(input logic [31:0] irq_enable, input bit refused, output int setup_cycle,
                                output int end_cycle);
  logic [31:0] rdata;
  bit slverr;
  bit completed;
  while (apb_lock)
    @(negedge pclk);
  align_for_setup();
  setup_cycle = cycle;
  apb_transfer(1'b1, ADDR_BIST_CTRL, BIST_START | irq_enable, rdata, slverr, completed, 1'b1);
  end_cycle = cycle;
  if (!completed)
    fail("bist", "a START write did not complete");
  else if (slverr != refused)
    fail("bist", refused ? "a START write that must be refused completed without PSLVERR"
                         : "a START write was refused with PSLVERR");
endtask

task automatic expect_bist_busy(input string when);
  reg_expect(ADDR_BIST_STATUS, 32'hFFFF_FFFF, bist_status_word(12'h0, 1'b1, 1'b0));
  reg_expect(ADDR_BIST_FIRST, 32'hFFFF_FFFF, 32'h0);
  reg_expect(ADDR_BIST_CYCLES, 32'hFFFF_FFFF, 32'h0);
endtask

task automatic expect_bist_results(input logic [11:0] ram_fail, input logic [31:0] first, input string when);
  logic [31:0] data;
  reg_read(ADDR_BIST_STATUS, data);
  if (data !== bist_status_word(ram_fail, 1'b0, 1'b1))
    fail("bist", $sformatf("%s: BIST_STATUS is 0x%08h, expected 0x%08h", when, data,
                           bist_status_word(ram_fail, 1'b0, 1'b1)));
  reg_read(ADDR_BIST_FIRST, data);
  if (data !== first)
    fail("bist", $sformatf("%s: BIST_FIRST is 0x%08h, expected 0x%08h", when, data, first));
  reg_read(ADDR_BIST_CYCLES, data);
  if (data !== BIST_TEST_CYCLES)
    fail("bist", $sformatf("%s: BIST_CYCLES is %0d, expected %0d", when, data, BIST_TEST_CYCLES));
endtask

// Every self-test register at its reset value, with irq low
task automatic expect_bist_cleared(input string when);
  if (irq !== 1'b0)
    fail("irq", $sformatf("%s: irq is %b", when, irq));
  reg_expect(ADDR_BIST_CTRL, 32'hFFFF_FFFF, 32'h0);
  reg_expect(ADDR_BIST_STATUS, 32'hFFFF_FFFF, 32'h0);
  reg_expect(ADDR_BIST_FIRST, 32'hFFFF_FFFF, 32'h0);
  reg_expect(ADDR_BIST_CYCLES, 32'hFFFF_FFFF, 32'h0);
endtask

// Waits for the rise of irq that DONE gives, and holds its cycle to the start write's bounds
task automatic wait_bist_irq(input int setup_cycle, input int end_cycle, input string when);
  int deadline;
  deadline = end_cycle + BIST_TEST_CYCLES + 2000;
  while (irq !== 1'b1 && cycle < deadline)
    @(negedge clk);
  if (irq !== 1'b1) begin
    fail("bist", $sformatf("%s: no irq within %0d cycles of the start", when, deadline - setup_cycle));
    return;
  end
  bist_irq_cycles = cycle - end_cycle;
  if (cycle - setup_cycle < BIST_TEST_CYCLES || cycle - end_cycle > BIST_TEST_CYCLES + BIST_IRQ_MARGIN)
    fail("bist", $sformatf("%s: irq rose %0d cycles after the start write began and %0d after it completed, so the test did not take %0d cycles",
                           when, cycle - setup_cycle, cycle - end_cycle, BIST_TEST_CYCLES));
endtask

task automatic poll_bist_done(input int limit_cycles, input string when);
  logic [31:0] status;
  int deadline;
  deadline = cycle + limit_cycles;
  status = '0;
  while (!status[1] && cycle < deadline) begin
    idle(500);
    reg_read(ADDR_BIST_STATUS, status);
  end
  if (!status[1])
    fail("bist", $sformatf("%s: DONE not set within %0d cycles", when, limit_cycles));
endtask

// Frames in bypass, with ready low on a third of cycles, until bist_traffic_on is cleared
bit bist_traffic_on = 1'b0;
bit bist_traffic_running = 1'b0;

task automatic bist_traffic();
  bist_traffic_running = 1'b1;
  while (bist_traffic_on) begin
    send_generated(EXPECT_KEPT, 1'b0, 1'b0, 1 + random_below(3));
    idle(1100 + random_below(300));
  end
  bist_traffic_running = 1'b0;
endtask

task automatic start_bist_traffic();
  bist_traffic_on = 1'b1;
  ready_random_third = 1'b1;
  fork
    bist_traffic();
  join_none
  wait (bist_traffic_running);
endtask

task automatic stop_bist_traffic(input string when);
  bist_traffic_on = 1'b0;
  wait (!bist_traffic_running);
  ready_random_third = 1'b0;
  wait_output_drain(4000);
  if (frames_lost != 0)
    fail("output", $sformatf("%s: %0d frames lost", when, frames_lost));
endtask

// SELF-TEST THAT PASSES
// Reset values, a test with its interrupt and one without, DONE and IRQ_ENABLE, then the workload case, whose
// refit must start from the test patterns that the RAMs now hold.
task automatic test_bist();
  int setup_cycle;
  int end_cycle;
  watchdog_ns = $realtime + 0.5e6 + 2.0 * train_gap_cycles() * clk_period_ns;

  // RESET VALUES AND READ-ONLY WORDS
  expect_bist_cleared("after reset");
  reg_write_refused(ADDR_BIST_FIRST, 32'hFFFF_FFFF);
  reg_write_refused(ADDR_BIST_CYCLES, 32'h0000_2824);
  reg_read_refused(ADDR_BIST_CYCLES + 12'd4);
  reg_write_refused(ADDR_BIST_CYCLES + 12'd4, 32'h1);
  reg_write(ADDR_BIST_STATUS, 32'h0000_0002);
  reg_write(ADDR_BIST_CTRL, 32'h0);
  expect_bist_cleared("after writes that start nothing");
  idle(200);
  reg_expect(ADDR_BIST_STATUS, 32'hFFFF_FFFF, 32'h0);

  // TEST WITH ITS INTERRUPT
  // Its start and its interrupt bound the window in which the power check takes the test's own power
  $display("FIGURE bist_start_ns %0d", $rtoi($realtime));
  bist_write_start(BIST_IRQ_ENABLE, 1'b0, setup_cycle, end_cycle);
  expect_bist_busy("in a test");
  reg_expect(ADDR_BIST_CTRL, 32'hFFFF_FFFF, BIST_IRQ_ENABLE);
  if (irq !== 1'b0)
    fail("irq", "irq is high in a test");
  wait_bist_irq(setup_cycle, end_cycle, "test with IRQ_ENABLE");
  $display("FIGURE bist_end_ns %0d", $rtoi($realtime));
  expect_bist_results(12'h0, 32'h0, "after a test with good RAMs");
  $display("FIGURE bist_irq_after_start_cycles %0d", bist_irq_cycles);

  // IRQ_ENABLE AND DONE
  write_bist_ctrl(32'h0, 1'b0, "IRQ_ENABLE cleared with DONE set");
  reg_expect(ADDR_BIST_STATUS, 32'hFFFF_FFFF, bist_status_word(12'h0, 1'b0, 1'b1));
  write_bist_ctrl(BIST_IRQ_ENABLE, 1'b1, "IRQ_ENABLE set again with DONE set");
  reg_write(ADDR_BIST_STATUS, 32'h0);
  expect_irq_steady(1'b1, IRQ_PCLK_LIMIT, "BIST_STATUS written with 0");
  reg_write(ADDR_BIST_STATUS, BIST_BUSY | BIST_FAIL);
  expect_irq_steady(1'b1, IRQ_PCLK_LIMIT, "BIST_STATUS written with its read-only bits");
  expect_bist_results(12'h0, 32'h0, "after writes that leave DONE");
  reg_write(ADDR_BIST_STATUS, BIST_DONE);
  expect_irq_steady(1'b0, IRQ_PCLK_LIMIT, "DONE cleared");
  reg_expect(ADDR_BIST_STATUS, 32'hFFFF_FFFF, 32'h0);
  reg_expect(ADDR_BIST_CYCLES, 32'hFFFF_FFFF, BIST_TEST_CYCLES);
  reg_expect(ADDR_BIST_CTRL, 32'hFFFF_FFFF, BIST_IRQ_ENABLE);

  // TEST WITHOUT ITS INTERRUPT
  write_bist_ctrl(32'h0, 1'b0, "IRQ_ENABLE cleared");
  bist_write_start(32'h0, 1'b0, setup_cycle, end_cycle);
  expect_bist_busy("in a test without IRQ_ENABLE");
  poll_bist_done(BIST_TEST_CYCLES + 2000, "test without IRQ_ENABLE");
  if (cycle - setup_cycle < BIST_TEST_CYCLES)
    fail("bist", $sformatf("DONE read %0d cycles after the start began", cycle - setup_cycle));
  expect_irq_steady(1'b0, 8, "DONE set without IRQ_ENABLE");
  expect_bist_results(12'h0, 32'h0, "after a test without IRQ_ENABLE");
  reg_write(ADDR_BIST_STATUS, BIST_DONE);
  reg_expect(ADDR_BIST_STATUS, 32'hFFFF_FFFF, 32'h0);

  // REFIT AFTER THE TEST
  run_plain_case("workload", 1'b0, 4);
  print_case_figures("after_bist");
endtask

// A BIST_CTRL write, after which irq must show the given level, as for CTRL
task automatic write_bist_ctrl(input logic [31:0] data, input bit irq_level, input string when);
  reg_write(ADDR_BIST_CTRL, data);
  expect_irq_steady(irq_level, IRQ_PCLK_LIMIT, $sformatf("%s, after BIST_CTRL = 0x%08h completed", when, data));
endtask

// REQUESTS THAT MEET A SELF-TEST
task automatic test_bist_rules();
  int setup_cycle;
  int end_cycle;
  int ignored;
  logic [31:0] ridge_before;
  logic [31:0] table_before;
  watchdog_ns = $realtime + 0.5e6;

  // START WHILE ENABLE IS SET
  reg_write(ADDR_CTRL, 32'h1);
  bist_write_start(BIST_IRQ_ENABLE, 1'b1, setup_cycle, end_cycle);
  idle(40);
  expect_bist_cleared("after a start refused while ENABLE is set");
  reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h1);

  // START WHILE A REFIT RUNS
  reg_write(ADDR_EXP, 32'h8);
  send_generated(EXPECT_KEPT, 1'b1, 1'b1);
  idle(1200);
  expect_status(32'h1 << STATUS_REFIT_BUSY, 32'h1 << STATUS_REFIT_BUSY, "after the closing frame");
  bist_write_start(BIST_IRQ_ENABLE, 1'b1, setup_cycle, end_cycle);
  expect_status(32'h1 << STATUS_REFIT_BUSY, 32'h1 << STATUS_REFIT_BUSY, "after a start refused in a refit");
  expect_bist_cleared("after a start refused while a refit runs");
  reg_write(ADDR_CTRL, 32'h0);
  reg_write(ADDR_EXP, 32'h0);
  train_close_cycle.delete();
  idle(20);
  expect_status(32'hE00, 32'h0, "after ENABLE was cleared in the refit");
  wait_output_drain(2000);
  clear_flags();

  // TEST WITH FRAMES, AND REQUESTS DURING IT
  reg_read(ADDR_RIDGE, ridge_before);
  reg_read(ADDR_C2S + 12'd8, table_before);
  start_bist_traffic();
  idle(1500 + random_below(1000));
  bist_write_start(BIST_IRQ_ENABLE, 1'b0, setup_cycle, end_cycle);
  bist_write_start(32'h0, 1'b1, ignored, ignored);
  reg_expect(ADDR_BIST_CTRL, 32'hFFFF_FFFF, BIST_IRQ_ENABLE);
  expect_bist_busy("after a start refused in a test");
  reg_write_refused(ADDR_CTRL, 32'h1);
  reg_write_refused(ADDR_CTRL, 32'h3);
  reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0);
  if (irq !== 1'b0)
    fail("irq", "irq is high after a refused CTRL write with IRQ_FORCE set");
  write_ctrl(CTRL_IRQ_FORCE, 1'b1, "IRQ_FORCE set in a test");
  reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, CTRL_IRQ_FORCE);
  write_ctrl(32'h0, 1'b0, "IRQ_FORCE cleared in a test");
  reg_read_refused(ADDR_COEF);
  reg_read_refused(ADDR_COEF + 12'd2044);
  reg_read_refused(ADDR_COEF + 12'(4 * random_below(512)));
  reg_write_refused(ADDR_COEF + 12'd4, 32'h1234_5678);
  reg_write(ADDR_RIDGE, 32'h4080_0000);
  reg_expect(ADDR_RIDGE, 32'hFFFF_FFFF, 32'h4080_0000);
  reg_write(ADDR_C2S + 12'd8, 32'h93);
  reg_expect(ADDR_C2S + 12'd8, 32'hFF, 32'h93);
  reg_write(ADDR_C2S + 12'd8, table_before);
  reg_write(ADDR_RIDGE, ridge_before);
  expect_config("in a test");
  reg_expect(ADDR_STATUS, 32'hFFFF_0F00, 32'h0);
  expect_bist_busy("after the other accesses in a test");
  wait_bist_irq(setup_cycle, end_cycle, "test with frames and refused requests");
  expect_bist_results(12'h0, 32'h0, "after a test with frames and refused requests");
  reg_expect(ADDR_COEF + 12'(4 * random_below(512)), 32'hFFFF_FFFF, 32'h0);
  reg_write(ADDR_BIST_STATUS, BIST_DONE);
  expect_irq_steady(1'b0, IRQ_PCLK_LIMIT, "DONE cleared after the test with frames");
  idle(1500);
  stop_bist_traffic("frames in bypass around a test");
  expect_status(32'hFFFF_0F3F, 32'h0, "after the frames around a test");
endtask

// RESETS IN A SELF-TEST
task automatic test_bist_resets();
  int setup_cycle;
  int end_cycle;
  logic [31:0] rdata;
  bit slverr;
  bit completed;
  watchdog_ns = $realtime + 0.8e6;

  // CORE RESET
  bist_write_start(BIST_IRQ_ENABLE, 1'b0, setup_cycle, end_cycle);
  idle(3000 + random_below(4000));
  fork
    send_generated(EXPECT_EITHER);
    begin
      idle(5);
      assert_resets(1'b1, 1'b0);
    end
  join
  #(reset_min_ns);
  @(negedge pclk);
  release_resets(1'b1, 1'b0);
  apb_transfer(1'b0, ADDR_BIST_STATUS, 32'h0, rdata, slverr, completed, 1'b1);
  if (!completed || rdata !== 32'h0)
    fail("apb", $sformatf("BIST_STATUS read in the first pclk cycle after a core reset in a test: completed %b, PSLVERR %b, data 0x%08h",
                          completed, slverr, rdata));
  repeat (8)
    @(negedge pclk);
  expect_bist_cleared("after a core reset in a test");
  wait_cycle(end_cycle + BIST_TEST_CYCLES + 100);
  expect_bist_cleared("after the end that the stopped test would have had");
  bist_write_start(BIST_IRQ_ENABLE, 1'b0, setup_cycle, end_cycle);
  expect_bist_busy("in a test after a core reset");
  wait_bist_irq(setup_cycle, end_cycle, "test after a core reset");
  expect_bist_results(12'h0, 32'h0, "after a test that followed a core reset");
  reg_write(ADDR_BIST_STATUS, BIST_DONE);
  wait_output_drain(2000);

  // APB RESET
  bist_write_start(BIST_IRQ_ENABLE, 1'b0, setup_cycle, end_cycle);
  idle(2000 + random_below(3000));
  @(negedge pclk);
  assert_resets(1'b0, 1'b1);
  #(reset_min_ns);
  @(negedge pclk);
  release_resets(1'b0, 1'b1);
  apb_transfer(1'b0, ADDR_BIST_STATUS, 32'h0, rdata, slverr, completed, 1'b1);
  if (!completed || slverr || rdata !== bist_status_word(12'h0, 1'b1, 1'b0))
    fail("apb", $sformatf("BIST_STATUS read in the first pclk cycle after an APB reset in a test: completed %b, PSLVERR %b, data 0x%08h",
                          completed, slverr, rdata));
  reg_expect(ADDR_BIST_CTRL, 32'hFFFF_FFFF, BIST_IRQ_ENABLE);
  wait_bist_irq(setup_cycle, end_cycle, "test through an APB reset");
  expect_bist_results(12'h0, 32'h0, "after a test through an APB reset");

  // APB RESET WITH DONE SET
  // irq returns after the release for DONE with IRQ_ENABLE, which the APB reset keeps.
  fork
    expect_irq_low_in_apb_reset("APB reset with DONE set");
  join_none
  @(negedge pclk);
  assert_resets(1'b0, 1'b1);
  #(reset_min_ns);
  @(negedge pclk);
  release_resets(1'b0, 1'b1);
  expect_irq_returns("after an APB reset with DONE set");
  expect_bist_results(12'h0, 32'h0, "after an APB reset with DONE set");
  reg_write(ADDR_BIST_STATUS, BIST_DONE);
  expect_irq_steady(1'b0, IRQ_PCLK_LIMIT, "DONE cleared after an APB reset");

  // BOTH RESETS
  bist_write_start(BIST_IRQ_ENABLE, 1'b0, setup_cycle, end_cycle);
  idle(500 + random_below(9000));
  @(negedge pclk);
  assert_resets(1'b1, 1'b1);
  #(reset_min_ns);
  @(negedge pclk);
  release_resets(1'b1, 1'b1);
  apb_transfer(1'b0, ADDR_BIST_STATUS, 32'h0, rdata, slverr, completed, 1'b1);
  if (!completed || rdata !== 32'h0)
    fail("apb", $sformatf("BIST_STATUS read in the first pclk cycle after both resets in a test: completed %b, PSLVERR %b, data 0x%08h",
                          completed, slverr, rdata));
  repeat (8)
    @(negedge pclk);
  expect_bist_cleared("after both resets in a test");
  bist_write_start(32'h0, 1'b0, setup_cycle, end_cycle);
  poll_bist_done(BIST_TEST_CYCLES + 2000, "test after both resets");
  expect_bist_results(12'h0, 32'h0, "after a test that followed both resets");
  expect_irq_steady(1'b0, 8, "DONE set without IRQ_ENABLE after both resets");
endtask

// TEST_MODE IN A SELF-TEST
// test_mode holds every A_BIST_EN low while it is high, so the operations of those cycles are not performed. Its
// window lies in M1 of the solid background, whose reads then return the 0 that the last read left, so the first
// mismatch is the r1 of M2 at the first address whose w1 was lost, in every bit of all twelve RAMs. The window's
// place in the march is known to within the start write's span, which bounds that address.
localparam int TEST_MODE_FROM = 700;
localparam int TEST_MODE_CYCLES = 100;

task automatic test_bist_test_mode();
  int setup_cycle;
  int end_cycle;
  int raise_cycle;
  int address_low;
  int address_high;
  logic [31:0] first;
  watchdog_ns = $realtime + 0.4e6;

  bist_write_start(BIST_IRQ_ENABLE, 1'b0, setup_cycle, end_cycle);
  wait_cycle(end_cycle + TEST_MODE_FROM);
  raise_cycle = cycle;
  test_mode = 1'b1;
  wait_cycle(raise_cycle + TEST_MODE_CYCLES);
  test_mode = 1'b0;

  // Operation k is performed at E0 + 9 + k, and E0 lies from the setup phase to 5 cycles before the completion.
  address_low = (raise_cycle - (end_cycle - 5) - 9 - 513) / 2 - 1;
  address_high = (raise_cycle - setup_cycle - 9 - 513 + 1) / 2 + 1;
  wait_bist_irq(setup_cycle, end_cycle, "test with test_mode raised");
  reg_expect(ADDR_BIST_STATUS, 32'hFFFF_FFFF, bist_status_word(12'hFFF, 1'b0, 1'b1));
  reg_read(ADDR_BIST_FIRST, first);
  if (first[31:9] !== 23'h40_0000 || first[8:0] < address_low || first[8:0] > address_high)
    fail("bist", $sformatf("BIST_FIRST is 0x%08h after test_mode, expected RAM 0, bit 0 and an address from %0d to %0d",
                           first, address_low, address_high));
  reg_expect(ADDR_BIST_CYCLES, 32'hFFFF_FFFF, BIST_TEST_CYCLES);
  $display("FIGURE bist_test_mode_first_address %0d", first[8:0]);

  // The next test clears the results while it runs and passes.
  reg_write(ADDR_BIST_STATUS, BIST_DONE);
  bist_write_start(BIST_IRQ_ENABLE, 1'b0, setup_cycle, end_cycle);
  expect_bist_busy("test after test_mode");
  wait_bist_irq(setup_cycle, end_cycle, "test after test_mode");
  expect_bist_results(12'h0, 32'h0, "after a test that followed test_mode");
  reg_write(ADDR_BIST_STATUS, BIST_DONE);
endtask

// SELF-TEST STARTED IN A STALL
// A frame of the bist_stall case waits with ready low, ENABLE is cleared and a test is started while the stall holds
// the sample path, and ready rises after DONE. Beats assembled before the stall must leave cleaned with the active
// set, the beat of the held slot channel by channel cleaned or unchanged, and the later beats unchanged. The stall
// holds channel 56 of a lone frame (bist_stall), where it holds the slot's second coefficient read, or slot 0 of a
// frame that waited for its predecessor (bist_stall_waited).
bit taken_capture_on = 1'b0;
logic [127:0] taken_beats[$];

always @(posedge clk)
  if (taken_capture_on && rst_n && cln_out_valid === 1'b1 && cln_out_ready)
    taken_beats.push_back(cln_out_data);

task automatic test_bist_stall();
  run_bist_stall(1, 4);
endtask

task automatic test_bist_stall_waited();
  run_bist_stall(2, 13);
endtask

task automatic run_bist_stall(input int frames, input int taken_last);
  logic [31:0] status;
  int close;
  watchdog_ns = $realtime + 0.5e6 + 2.0 * train_gap_cycles() * clk_period_ns;
  start_case("bist_stall");
  close = first_close();
  if (case_frame_count != close + 4 || !case_markers[0][0] || markers_between(close + 1, close + 3)
      || case_set_max != 1) begin
    fail("case", "the bist_stall case does not hold a train and three unmarked frames after it");
    return;
  end

  drive_case(0, close, cycle + 200);
  wait_refit_count(set_count_base + 1, train_gap_cycles(), "train of the bist_stall case");
  drive_case(close + 1, close + 1, cycle + 200);
  wait_output_drain(2000);
  read_status(status);
  if (!status[STATUS_SET0_VALID + status[STATUS_ACTIVE_SET]])
    fail("status", $sformatf("STATUS 0x%08h after the activating frame: the refit's set is not active", status));

  stall_through_bist(close + 2, close + 1 + frames, taken_last);
  expect_status(32'hFFFF_0E3E, 32'h0, "at the end");
endtask

// Frames first to last, ready low from just after beat taken_last of the first frame has been taken, so that the
// next beat waits in the output register, the one after it in the assembly register, and the stall holds the
// first channel of the beat after that.
task automatic stall_through_bist(input int first, input int last, input int taken_last);
  int fall;
  int setup_cycle;
  int end_cycle;
  taken_beats.delete();
  taken_capture_on = 1'b1;
  channels_may_bypass = 1'b1;
  drive_case(first, last, cycle + 200);
  fall = case_last_cycle[first] + 4 + 8 * (8 * taken_last + 7) + 14;
  hold_ready_low(fall, 3 * BIST_TEST_CYCLES);

  wait_cycle(fall + 300);
  if (!out_frame_open || out_beat != taken_last + 1 || cln_out_valid !== 1'b1)
    fail("bench", $sformatf("frame %0d: %0d beats taken when ENABLE is cleared, expected %0d with the next offered",
                            first, out_frame_open ? out_beat : 0, taken_last + 1));
  reg_write(ADDR_CTRL, 32'h0);
  bist_write_start(32'h0, 1'b0, setup_cycle, end_cycle);
  poll_bist_done(BIST_TEST_CYCLES + 2000, "test started in a stall");
  release_ready();
  expect_bist_results(12'h0, 32'h0, "after a test started in a stall");
  reg_write(ADDR_BIST_STATUS, BIST_DONE);
  wait_output_drain(4000);
  taken_capture_on = 1'b0;
  channels_may_bypass = 1'b0;
  check_held_frames(first, last, taken_last + 3);
endtask

// Beat held, counted over the frames' beats in order, is the one whose first channel the stall held.
task automatic check_held_frames(input int first, input int last, input int held);
  logic [127:0] cleaned;
  logic [127:0] unchanged;
  logic [15:0] value;
  int frame;
  int beat;
  int channel;
  if (taken_beats.size() != 16 * (last - first + 1)) begin
    fail("output", $sformatf("%0d beats taken from frames %0d to %0d", taken_beats.size(), first, last));
    return;
  end
  foreach (taken_beats[index]) begin
    frame = first + index / 16;
    beat = index % 16;
    cleaned = case_expected_beat(case_set_max, case_kept_index[frame], beat);
    unchanged = case_expected_beat(0, case_kept_index[frame], beat);
    for (int lane = 0; lane < 8; lane++) begin
      value = taken_beats[index][16 * lane +: 16];
      channel = 8 * beat + lane;
      if (index < held && value !== cleaned[16 * lane +: 16])
        fail("data", $sformatf("frame %0d channel %0d, assembled before the stall, left as %0d, cleaned %0d",
                               frame, channel, $signed(value), $signed(cleaned[16 * lane +: 16])));
      else if (index > held && value !== unchanged[16 * lane +: 16])
        fail("data", $sformatf("frame %0d channel %0d, processed with ENABLE clear, left as %0d, input %0d",
                               frame, channel, $signed(value), $signed(unchanged[16 * lane +: 16])));
      else if (value !== cleaned[16 * lane +: 16] && value !== unchanged[16 * lane +: 16])
        fail("data", $sformatf("frame %0d channel %0d, in the stalled beat, left as %0d: input %0d, cleaned %0d",
                               frame, channel, $signed(value), $signed(unchanged[16 * lane +: 16]),
                               $signed(cleaned[16 * lane +: 16])));
    end
  end
endtask

// PLANTED FAULTS
// The fault itself is planted by the RAM fault module, which is compiled in for these runs alone. A run without it
// finds no fault and fails.
`include "scar_tb_faults.svh"

// Every planted fault has failed a compare by then, and the march still runs, so the results must read 0
localparam int BIST_FAULTS_MET = 6000;

task automatic test_bist_fault();
  string fault_name;
  planted_fault_t fault;
  logic [11:0] ram_fail;
  logic [31:0] first;
  int first_ram;
  int setup_cycle;
  int end_cycle;
  watchdog_ns = $realtime + 0.5e6;
  fault_name = "";
  void'($value$plusargs("fault=%s", fault_name));
  ram_fail = 12'h0;
  first = 32'h0;
  first_ram = 12;
  for (int index = 0; index < 2; index++) begin
    if (planted_fault(fault_name, index, fault)) begin
      ram_fail[fault.ram] = 1'b1;
      if (fault.ram < first_ram) begin
        first_ram = fault.ram;
        first = bist_first_word(fault.ram, fault.first_address, fault.first_bit);
      end
    end
  end
  if (ram_fail == 12'h0) begin
    fail("plusargs", $sformatf("+fault=%s names no planted fault", fault_name));
    return;
  end
  note($sformatf("fault %s: expecting RAM_FAIL 0x%03h and BIST_FIRST 0x%08h", fault_name, ram_fail, first));

  bist_write_start(BIST_IRQ_ENABLE, 1'b0, setup_cycle, end_cycle);
  wait_cycle(end_cycle + BIST_FAULTS_MET);
  expect_bist_busy({"test past the first mismatch of fault ", fault_name});
  wait_bist_irq(setup_cycle, end_cycle, {"fault ", fault_name});
  expect_bist_results(ram_fail, first, {"fault ", fault_name});

  // A second test clears the results while it runs, then finds the fault again.
  reg_write(ADDR_BIST_STATUS, BIST_DONE);
  bist_write_start(BIST_IRQ_ENABLE, 1'b0, setup_cycle, end_cycle);
  expect_bist_busy({"second test with fault ", fault_name});
  wait_bist_irq(setup_cycle, end_cycle, {"second test with fault ", fault_name});
  expect_bist_results(ram_fail, first, {"second test with fault ", fault_name});

  // A core reset clears them.
  @(negedge clk);
  assert_resets(1'b1, 1'b0);
  #(reset_min_ns);
  @(negedge clk);
  release_resets(1'b1, 1'b0);
  repeat (8)
    @(negedge pclk);
  expect_bist_cleared({"core reset after fault ", fault_name});
endtask

// SECOND TEST OF A RUN
// +then names a test that follows the first one in the same run, after both resets, so that a run can carry a
// self-test test after an earlier test without changing that test. The bench's own state is put back as well.
task automatic restart_for_next_test(input string name);
  refit_watch_on = 1'b0;
  refit_done_seen = 1'b0;
  train_close_cycle.delete();
  ready_random_third = 1'b0;
  ready_low_from.delete();
  ready_low_to.delete();
  coef_sampling_on = 1'b0;
  stretch_plan_on = 1'b0;
  case_bounds_apply = 1'b1;
  set_clamp = CASE_SETS_MAX - 1;
  history_start.delete();
  history_sets.delete();
  history_frame.delete();
  coef_read_index.delete();
  coef_read_value.delete();
  coef_read_from.delete();
  coef_read_to.delete();
  note($sformatf("test %s follows, after both resets", name));
  @(negedge pclk);
  assert_resets(1'b1, 1'b1);
  #(reset_min_ns);
  @(negedge clk);
  release_resets(1'b1, 1'b0);
  @(negedge pclk);
  release_resets(1'b0, 1'b1);
  repeat (8)
    @(negedge pclk);
  frames_lost = 0;
  expect_config({"before test ", name});
endtask
