module scar_tb;

// RUN SETTINGS
string test_name = "bypass";
string next_test_name = "";
int unsigned seed = 1;
real clk_period_ns = 7.8125;
real pclk_period_ns = 20.0;
real pclk_phase_ns = 0.0;
real watchdog_ns = 1.0e6;
int error_count = 0;

// CLOCKS AND RESETS
logic clk = 1'b0;
logic pclk = 1'b0;
logic rst_n = 1'b0;
logic presetn = 1'b0;

// STREAM PORTS
logic [127:0] smp_in_data = '0;
logic smp_in_valid = 1'b0;
logic smp_in_sof = 1'b0;
wire [127:0] cln_out_data;
wire cln_out_valid;
wire cln_out_sof;
logic cln_out_ready = 1'b1;
logic stim_pulse = 1'b0;
logic stim_train_end = 1'b0;

// APB PORTS
logic apb_psel = 1'b0;
logic apb_penable = 1'b0;
logic apb_pwrite = 1'b0;
logic [11:0] apb_paddr = '0;
logic [31:0] apb_pwdata = '0;
wire [31:0] apb_prdata;
wire apb_pready;
wire apb_pslverr;
wire irq;

// TEST PORTS
logic test_mode = 1'b0;
wire [15:0] scan_out;

scar dut (
  .clk(clk),
  .rst_n(rst_n),
  .pclk(pclk),
  .presetn(presetn),
  .smp_in_data(smp_in_data),
  .smp_in_valid(smp_in_valid),
  .smp_in_sof(smp_in_sof),
  .cln_out_data(cln_out_data),
  .cln_out_valid(cln_out_valid),
  .cln_out_sof(cln_out_sof),
  .cln_out_ready(cln_out_ready),
  .stim_pulse(stim_pulse),
  .stim_train_end(stim_train_end),
  .apb_psel(apb_psel),
  .apb_penable(apb_penable),
  .apb_pwrite(apb_pwrite),
  .apb_paddr(apb_paddr),
  .apb_pwdata(apb_pwdata),
  .apb_prdata(apb_prdata),
  .apb_pready(apb_pready),
  .apb_pslverr(apb_pslverr),
  .irq(irq),
  .test_mode(test_mode),
  .scan_en(1'b0),
  .scan_in(16'd0),
  .scan_out(scan_out)
);

// CYCLE COUNT
// Cycle n is the clk period that follows the n-th rising edge. Inputs change at falling edges and every
// output is sampled at rising edges, so a value seen by a sampling block belongs to the cycle before the edge.
int cycle = 0;

always @(posedge clk) cycle <= cycle + 1;

// REPORTING
function automatic void fail(input string check, input string message);
  error_count++;
  $display("BENCH FAIL %s: %s (cycle %0d, %0.3f ns)", check, message, cycle, $realtime);
  if (error_count >= 40) begin
    $display("BENCH FAIL stopped after %0d errors", error_count);
    $finish;
  end
endfunction

function automatic void note(input string message);
  $display("[%0.3f ns, cycle %0d] %s", $realtime, cycle, message);
endfunction

`include "scar_tb_apb.svh"
`include "scar_tb_case.svh"
`include "scar_tb_stream.svh"
`include "scar_tb_check.svh"
`include "scar_tb_tests.svh"
`include "scar_tb_bist.svh"

// CLOCK GENERATION
// Edges are placed on absolute times, so the 1 ps resolution rounds each edge but never accumulates.
task automatic run_clk();
  longint half_periods;
  real next_edge_ns;
  half_periods = 0;
  forever begin
    half_periods++;
    next_edge_ns = half_periods * clk_period_ns / 2.0;
    #(next_edge_ns - $realtime);
    clk = ~clk;
  end
endtask

task automatic run_pclk();
  longint half_periods;
  real next_edge_ns;
  half_periods = 0;
  forever begin
    half_periods++;
    next_edge_ns = pclk_phase_ns + half_periods * pclk_period_ns / 2.0;
    #(next_edge_ns - $realtime);
    pclk = ~pclk;
  end
endtask

// WATCHDOG
task automatic run_watchdog();
  forever begin
    #(10000.0);
    if ($realtime > watchdog_ns) begin
      fail("watchdog", $sformatf("test %s still running after %0.0f ns", test_name, watchdog_ns));
      $display("BENCH FAIL %0d errors", error_count);
      $finish;
    end
  end
endtask

// MAIN
initial begin
  void'($value$plusargs("test=%s", test_name));
  void'($value$plusargs("seed=%d", seed));
  void'($value$plusargs("period_ns=%f", clk_period_ns));
  void'($value$plusargs("cases=%s", case_root));
  void'($value$plusargs("lanes=%d", solver_lanes));
  random_state = mix32(seed ^ 32'h5CA7_0001);
  ready_random_state = mix32(seed ^ 32'h5CA7_0002);
  pclk_phase_ns = (mix32(seed ^ 32'h5CA7_0003) % 20000) / 1000.0;
  $display("scar_tb: test %s, seed %0d, %0d solver lanes, clk %0.4f ns, pclk %0.1f ns with phase %0.3f ns",
           test_name, seed, solver_lanes, clk_period_ns, pclk_period_ns, pclk_phase_ns);
  if (solver_lanes < 1 || solver_lanes > 4)
    fail("plusargs", $sformatf("+lanes=%0d is outside 1 to 4", solver_lanes));
  fork
    run_clk();
    run_pclk();
    run_watchdog();
  join_none

  power_up_reset();
  read_config();
  run_test(test_name);
  if ($value$plusargs("then=%s", next_test_name)) begin
    restart_for_next_test(next_test_name);
    run_test(next_test_name);
  end

  finish_run();
end

task automatic run_test(input string name);
  case (name)
    "workload":    test_workload();
    "stalls":      test_stalls();
    "gap":         test_gap();
    "short_gap":   test_short_gap();
    "fault":       test_fault();
    "overrun":     test_overrun();
    "enable":      test_enable();
    "resets":      test_resets();
    "regs":        test_regs();
    "framing":     test_framing();
    "pulse_limit": test_pulse_limit();
    "bypass":      test_bypass();
    "bist":           test_bist();
    "bist_rules":     test_bist_rules();
    "bist_resets":    test_bist_resets();
    "bist_test_mode": test_bist_test_mode();
    "bist_fault":     test_bist_fault();
    "ridge_write":       test_ridge_write();
    "bist_stall":        test_bist_stall();
    "bist_stall_waited": test_bist_stall_waited();
    "cut_frames":        test_cut_frames();
    default:       fail("plusargs", $sformatf("unknown test '%s'", name));
  endcase
endtask

task automatic finish_run();
  print_figures();
  if (error_count == 0)
    $display("BENCH PASS");
  else
    $display("BENCH FAIL %0d errors", error_count);
  $finish;
endtask

endmodule
