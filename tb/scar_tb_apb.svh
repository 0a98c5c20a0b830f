// REGISTER MAP
localparam logic [11:0] ADDR_CTRL = 12'h000;
localparam logic [11:0] ADDR_STATUS = 12'h004;
localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h008;
localparam logic [11:0] ADDR_CONFIG = 12'h00C;
localparam logic [11:0] ADDR_RIDGE = 12'h010;
localparam logic [11:0] ADDR_WINDOW_LEN = 12'h014;
localparam logic [11:0] ADDR_REFIT_CYCLES = 12'h018;
localparam logic [11:0] ADDR_EXP = 12'h100;
localparam logic [11:0] ADDR_C2S = 12'h200;
localparam logic [11:0] ADDR_S2C = 12'h400;
localparam logic [11:0] ADDR_BIST_CTRL = 12'h608;
localparam logic [11:0] ADDR_BIST_STATUS = 12'h60C;
localparam logic [11:0] ADDR_BIST_FIRST = 12'h610;
localparam logic [11:0] ADDR_BIST_CYCLES = 12'h614;
localparam logic [11:0] ADDR_COEF = 12'h800;

localparam int FLAG_REFIT_DONE = 0;
localparam int FLAG_OVERRUN = 1;
localparam int FLAG_SHORT_GAP = 2;
localparam int FLAG_SOLVE_FAULT = 3;
localparam int FLAG_PULSE_LIMIT = 4;
localparam int FLAG_FRAMING = 5;
localparam int STATUS_ACTIVE_SET = 8;
localparam int STATUS_SET0_VALID = 9;
localparam int STATUS_SET1_VALID = 10;
localparam int STATUS_REFIT_BUSY = 11;

localparam logic [31:0] RIDGE_ONE = 32'h3F80_0000;
localparam logic [7:0] REVISION = 8'd5;  // release 1.9

// Lane count that the top was built with, from +lanes. CONFIG and the model's cases are held to it.
int solver_lanes = 1;

// APB MASTER
// The master drives at falling pclk edges. apb_done_q and the data beside it hold what the slave presented at the
// last rising edge, so a transfer has completed when apb_done_q is seen at the falling edge after it.
logic apb_done_q = 1'b0;
logic [31:0] apb_rdata_q = '0;
logic apb_slverr_q = 1'b0;
bit apb_lock = 1'b0;
int apb_reset_count = 0;
int apb_wait_limit = 400;
int apb_last_wait = 0;
real apb_end_time = -1.0;

real pclk_fall_time = 0.0;

always @(negedge pclk)
  pclk_fall_time = $realtime;

always @(posedge pclk) begin
  apb_done_q <= apb_psel & apb_penable & apb_pready;
  apb_rdata_q <= apb_prdata;
  apb_slverr_q <= apb_pslverr;
end

// A transfer is abandoned when presetn falls while it is open, as a master in the same reset domain would.
// now = 1 starts the setup phase at once; the caller must then be at a falling pclk edge. A transfer that follows
// another at once starts its setup phase in the cycle after the last access phase.
task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit completed,
                            input bit now = 1'b0);
  int resets_at_start;
  int waited;
  rdata = '0;
  slverr = 1'b0;
  completed = 1'b0;
  while (apb_lock)
    @(negedge pclk);
  apb_lock = 1'b1;
  if (!now && apb_end_time != $realtime)
    @(negedge pclk);
  resets_at_start = apb_reset_count;
  if (presetn) begin
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : 32'h0;
    @(negedge pclk);
    if (presetn && apb_reset_count == resets_at_start) begin
      apb_penable = 1'b1;
      waited = 0;
      forever begin
        @(negedge pclk);
        if (!presetn || apb_reset_count != resets_at_start)
          break;
        if (apb_done_q) begin
          completed = 1'b1;
          rdata = apb_rdata_q;
          slverr = apb_slverr_q;
          break;
        end
        waited++;
        if (waited >= apb_wait_limit) begin
          fail("apb", $sformatf("no PREADY %0d pclk cycles after the %s of 0x%03h", waited,
                                write ? "write" : "read", address));
          break;
        end
      end
      apb_last_wait = waited;
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_end_time = $realtime;
  end
  apb_lock = 1'b0;
endtask

task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
  logic [31:0] rdata;
  bit slverr;
  bit completed;
  apb_transfer(1'b1, address, data, rdata, slverr, completed);
  if (!completed)
    fail("apb", $sformatf("write of 0x%08h to 0x%03h did not complete", data, address));
  else if (slverr)
    fail("apb", $sformatf("write of 0x%08h to 0x%03h refused with PSLVERR", data, address));
endtask

task automatic reg_write_refused(input logic [11:0] address, input logic [31:0] data);
  logic [31:0] rdata;
  bit slverr;
  bit completed;
  apb_transfer(1'b1, address, data, rdata, slverr, completed);
  if (!completed)
    fail("apb", $sformatf("write of 0x%08h to 0x%03h did not complete", data, address));
  else if (!slverr)
    fail("apb", $sformatf("write of 0x%08h to 0x%03h completed without PSLVERR", data, address));
endtask

task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
  bit slverr;
  bit completed;
  apb_transfer(1'b0, address, 32'h0, data, slverr, completed);
  if (!completed)
    fail("apb", $sformatf("read of 0x%03h did not complete", address));
  else if (slverr)
    fail("apb", $sformatf("read of 0x%03h refused with PSLVERR", address));
endtask

task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value);
  logic [31:0] data;
  reg_read(address, data);
  if ((data & mask) !== (value & mask))
    fail("register", $sformatf("0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", address, data,
                               value, mask));
endtask

task automatic reg_read_refused(input logic [11:0] address);
  logic [31:0] data;
  bit slverr;
  bit completed;
  apb_transfer(1'b0, address, 32'h0, data, slverr, completed);
  if (!completed)
    fail("apb", $sformatf("read of 0x%03h did not complete", address));
  else if (!slverr)
    fail("apb", $sformatf("read of 0x%03h completed without PSLVERR", address));
  else if (data !== 32'h0)
    fail("apb", $sformatf("refused read of 0x%03h returned 0x%08h instead of 0", address, data));
endtask

task automatic read_status(output logic [31:0] status);
  reg_read(ADDR_STATUS, status);
endtask

// CONFIG
function automatic logic [31:0] config_word();
  return {16'h0, REVISION, 5'h0, 3'(solver_lanes)};
endfunction

task automatic expect_config(input string when);
  logic [31:0] data;
  reg_read(ADDR_CONFIG, data);
  if (data !== config_word())
    fail("register", $sformatf("%s: CONFIG is 0x%08h, expected 0x%08h", when, data, config_word()));
endtask

task automatic read_config();
  expect_config("after power-up");
  $display("FIGURE solver_lanes %0d", solver_lanes);
endtask

task automatic read_coef_word(input int index, output logic [31:0] data);
  reg_read(ADDR_COEF + 12'(4 * index), data);
endtask

// INTERRUPT WATCH
// With IRQ_ENABLE selecting REFIT_DONE alone, each rise of irq is one finished refit. The watcher clears the flag
// at once so that the next refit raises irq again, and remembers that it was set.
int refit_rise_cycle[$];
int train_close_cycle[$];
int refit_latency_max = -1;
bit refit_watch_on = 1'b0;
bit refit_done_seen = 1'b0;

task automatic watch_refits();
  int close_cycle;
  forever begin
    wait (refit_watch_on && irq === 1'b1 && rst_n && presetn);
    refit_rise_cycle.push_back(cycle);
    refit_done_seen = 1'b1;
    if (train_close_cycle.size() > 0) begin
      close_cycle = train_close_cycle.pop_front();
      if (cycle - close_cycle > refit_latency_max)
        refit_latency_max = cycle - close_cycle;
      note($sformatf("refit %0d done, %0d cycles after its train's last input beat", refit_rise_cycle.size(),
                     cycle - close_cycle));
    end else begin
      fail("refit", "irq rose for REFIT_DONE with no closed train waiting for a refit");
    end
    reg_write(ADDR_STATUS, 32'h1 << FLAG_REFIT_DONE);
    wait_irq_level(1'b0, 8);
  end
endtask

task automatic wait_irq_level(input bit level, input int pclk_cycles);
  int waited;
  waited = 0;
  while (irq !== level && waited < pclk_cycles) begin
    @(negedge pclk);
    waited++;
  end
  if (irq !== level)
    fail("irq", $sformatf("irq still %b %0d pclk cycles after it should be %b", irq, pclk_cycles, level));
endtask

// IRQ_FORCE
// A write completes at the fourth rising pclk edge after the core performs it or later, and irq follows IRQ_FORCE
// by the fourth, so irq must show the written bit once the CTRL write has completed.
localparam logic [31:0] CTRL_IRQ_FORCE = 32'h2;
localparam int IRQ_PCLK_LIMIT = 4;
localparam int IRQ_RETURN_PCLK_LIMIT = 5;

task automatic expect_irq_steady(input bit level, input int pclk_cycles, input string when);
  for (int waited = 0; waited <= pclk_cycles; waited++) begin
    if (irq !== level) begin
      fail("irq", $sformatf("%s: irq is %b %0d pclk cycles on, expected %b", when, irq, waited, level));
      return;
    end
    if (waited < pclk_cycles)
      @(negedge pclk);
  end
endtask

task automatic write_ctrl(input logic [31:0] data, input bit irq_level, input string when);
  reg_write(ADDR_CTRL, data);
  expect_irq_steady(irq_level, IRQ_PCLK_LIMIT, $sformatf("%s, after CTRL = 0x%08h completed", when, data));
endtask

// Forked before the reset asserts. While rst_n is low, irq must fall within IRQ_PCLK_LIMIT pclk cycles and stay low.
task automatic expect_irq_cleared_by_core_reset(input string when);
  realtime fall_time;
  @(negedge rst_n);
  fall_time = $realtime;
  while (!rst_n) begin
    @(negedge pclk or posedge rst_n);
    if (!rst_n && $realtime - fall_time >= IRQ_PCLK_LIMIT * pclk_period_ns && irq !== 1'b0) begin
      fail("irq", $sformatf("%s: irq is %b %0.1f ns after rst_n fell", when, irq, $realtime - fall_time));
      return;
    end
  end
endtask

// Forked before the reset asserts. irq must be low while presetn is low.
task automatic expect_irq_low_in_apb_reset(input string when);
  @(negedge presetn);
  #(0.5);
  while (!presetn) begin
    if (irq !== 1'b0) begin
      fail("irq", $sformatf("%s: irq is %b while presetn is low", when, irq));
      return;
    end
    @(negedge pclk or posedge presetn);
  end
endtask
