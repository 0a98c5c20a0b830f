`timescale 1ns/1ps
// Unit testbench of the register file, the APB bridge and the reset synchronizers.
module scar_regs_tb;

  localparam int LANES = 3;
  localparam logic [7:0] REVISION = 8'd5;
  localparam real CLK_HALF = 3.90625;
  localparam real PCLK_HALF = 10.0;
  localparam real PCLK_PERIOD = 20.0;
  localparam real RESET_LENGTH = 250.0;   // 32 clk cycles, which is also more than 8 pclk cycles
  localparam int ACCESS_LIMIT = 200;      // pclk cycles before an access counts as hung
  localparam int SWEEP_STEPS = 96;
  localparam real DRIVE_DELAY = 0.2;      // inputs change this long after the clock edge

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  int seed = 1;
  string test_name = "registers";
  real reset_length = RESET_LENGTH;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("reset_ns=%f", reset_length));
    void'($urandom(seed));
  end

  initial begin
    #0.001;
    #($urandom_range(0, 7812) * 0.001);
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    #0.001;
    #($urandom_range(0, 19999) * 0.001);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // DEVICE
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_pwdata = 32'd0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire irq;

  wire core_rst_n;
  wire apb_rst_n;
  wire bridge_req;
  wire [9:0] bridge_addr;
  wire bridge_write;
  wire [31:0] bridge_wdata;
  wire bridge_ack;
  wire [31:0] bridge_rdata;
  wire bridge_error;
  wire core_irq;

  wire enable;
  wire [31:0] ridge;
  wire [6:0] window_len;
  wire [255:0] exp_table;
  logic event_refit_done = 1'b0;
  logic event_overrun = 1'b0;
  logic event_short_gap = 1'b0;
  logic event_solve_fault = 1'b0;
  logic event_pulse_limit = 1'b0;
  logic event_framing = 1'b0;
  logic event_dropped = 1'b0;
  logic active_set = 1'b0;
  logic set0_valid = 1'b0;
  logic set1_valid = 1'b0;
  logic refit_busy = 1'b0;
  logic [31:0] refit_cycles = 32'd0;
  wire table_we;
  wire table_sel;
  wire [6:0] table_index;
  wire [7:0] table_wdata;
  logic [7:0] table_rdata;
  wire coef_rd_req;
  wire [8:0] coef_rd_index;
  logic coef_rd_ack;
  logic [31:0] coef_rd_data;
  wire bist_start;
  logic [11:0] bist_done;
  logic [11:0] bist_fail;
  logic [11:0] bist_record;

  scar_resets u_resets (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .test_mode  (test_mode),
    .core_rst_n (core_rst_n),
    .apb_rst_n  (apb_rst_n)
  );

  scar_apb_bridge u_bridge (
    .pclk         (pclk),
    .rst_n        (apb_rst_n),
    .scan_en      (scan_en),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .irq          (irq),
    .bridge_req   (bridge_req),
    .bridge_addr  (bridge_addr),
    .bridge_write (bridge_write),
    .bridge_wdata (bridge_wdata),
    .bridge_ack   (bridge_ack),
    .bridge_rdata (bridge_rdata),
    .bridge_error (bridge_error),
    .core_rst_n   (core_rst_n),
    .core_irq     (core_irq)
  );

  scar_regs #(
    .SOLVER_LANES (LANES)
  ) u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .bridge_req        (bridge_req),
    .bridge_addr       (bridge_addr),
    .bridge_write      (bridge_write),
    .bridge_wdata      (bridge_wdata),
    .bridge_ack        (bridge_ack),
    .bridge_rdata      (bridge_rdata),
    .bridge_error      (bridge_error),
    .core_irq          (core_irq),
    .enable            (enable),
    .ridge             (ridge),
    .window_len        (window_len),
    .exp_table         (exp_table),
    .event_refit_done  (event_refit_done),
    .event_overrun     (event_overrun),
    .event_short_gap   (event_short_gap),
    .event_solve_fault (event_solve_fault),
    .event_pulse_limit (event_pulse_limit),
    .event_framing     (event_framing),
    .event_dropped     (event_dropped),
    .active_set        (active_set),
    .set0_valid        (set0_valid),
    .set1_valid        (set1_valid),
    .refit_busy        (refit_busy),
    .refit_cycles      (refit_cycles),
    .table_we          (table_we),
    .table_sel         (table_sel),
    .table_index       (table_index),
    .table_wdata       (table_wdata),
    .table_rdata       (table_rdata),
    .coef_rd_req       (coef_rd_req),
    .coef_rd_index     (coef_rd_index),
    .coef_rd_ack       (coef_rd_ack),
    .coef_rd_data      (coef_rd_data),
    .bist_start        (bist_start),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_record       (bist_record)
  );

  // FAILURES
  int errors = 0;
  bit monitors_on = 1'b0;                 // no output is judged before the power-up reset has acted

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t ns: %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL");
      $fatal(1, "too many errors");
    end
  endtask

  // GATHER TABLE STUB
  logic [7:0] c2s [0:127];
  logic [7:0] s2c [0:127];
  int table_writes = 0;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int i = 0; i < 128; i++) begin
        c2s[i] <= 8'd0;
        s2c[i] <= 8'd0;
      end
      table_rdata <= 8'd0;
    end else begin
      table_rdata <= table_sel ? s2c[table_index] : c2s[table_index];
      if (table_we) begin
        table_writes++;
        if (monitors_on && enable) begin
          fail("table write reached the gather while ENABLE = 1");
        end
        if (table_sel) begin
          s2c[table_index] <= table_wdata;
        end else begin
          c2s[table_index] <= table_wdata;
        end
      end
    end
  end

  // COEFFICIENT STORE STUB
  int coef_reads = 0;
  int coef_max_wait = 12;
  bit coef_pending = 1'b0;
  bit coef_expect_low = 1'b0;
  int coef_wait = 0;
  logic [8:0] coef_index_seen;

  function automatic logic [31:0] coef_value(input logic [8:0] index);
    return (32'h9E37_79B9 * ({23'd0, index} + 32'd1)) ^ {index, 23'h1234};
  endfunction

  // The request is a one-cycle pulse, the index stays until the next request, and the answer comes
  // 2 to coef_max_wait + 2 cycles later.
  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      coef_rd_ack <= 1'b0;
      coef_rd_data <= 32'd0;
      coef_pending = 1'b0;
      coef_expect_low = 1'b0;
    end else begin
      coef_rd_ack <= 1'b0;
      if (monitors_on && coef_expect_low && coef_rd_req) begin
        fail("coef_rd_req longer than one cycle");
      end
      coef_expect_low = coef_rd_req;
      if (coef_pending) begin
        if (monitors_on && coef_rd_req) begin
          fail("COEF request while one is pending");
        end
        if (monitors_on && coef_rd_index != coef_index_seen) begin
          fail("coef_rd_index changed before coef_rd_ack");
        end
        if (coef_wait == 0) begin
          coef_rd_ack <= 1'b1;
          coef_rd_data <= coef_value(coef_index_seen);
          coef_pending = 1'b0;
          coef_reads++;
        end else begin
          coef_wait--;
        end
      end else if (coef_rd_req) begin
        coef_pending = 1'b1;
        coef_index_seen = coef_rd_index;
        coef_wait = $urandom_range(0, coef_max_wait);
      end
    end
  end

  // SELF-TEST UNITS STUB
  // The twelve units' lines as the specification's Sequence gives them, in edges after E0, the edge at which
  // the controller's start register loads: the units load the start at E1 and drop done at E2, a failing unit
  // raises its fail line at UNIT_FAIL_EDGE, and every unit raises done at E10,316 and sends its record from
  // there, bit 0 first, one bit a cycle. unit_failing and unit_records plan the outcome.
  localparam int UNIT_FAIL_EDGE = 4000;
  localparam int UNIT_DONE_EDGE = 10316;
  logic [11:0] unit_failing = 12'd0;
  logic [14:0] unit_records [0:11];
  logic unit_start_q;
  int unit_edge = -1;                     // edges after E0 while the units run, else -1
  int bist_starts = 0;
  int bist_e0 = -1;
  int clk_edges = 0;

  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;
  end

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      unit_start_q <= 1'b0;
      bist_done <= 12'd0;
      bist_fail <= 12'd0;
      bist_record <= 12'd0;
      unit_edge = -1;
    end else begin
      unit_start_q <= bist_start;
      if (bist_start) begin
        if (monitors_on && (unit_start_q || unit_edge >= 0)) begin
          fail("a self-test start reached the units while they ran");
        end
        bist_starts++;
        bist_e0 = clk_edges - 1;
      end
      if (unit_start_q && unit_edge < 0) begin
        unit_edge = 2;
        bist_done <= 12'd0;
        bist_fail <= 12'd0;
      end else if (unit_edge >= 0) begin
        unit_edge++;
        if (unit_edge == UNIT_FAIL_EDGE) begin
          bist_fail <= unit_failing;
        end
        if (unit_edge == UNIT_DONE_EDGE) begin
          bist_done <= 12'hFFF;
        end
        if (unit_edge >= UNIT_DONE_EDGE && unit_edge < UNIT_DONE_EDGE + 15) begin
          for (int r = 0; r < 12; r++) begin
            bist_record[r] <= unit_failing[r] & unit_records[r][unit_edge - UNIT_DONE_EDGE];
          end
        end else begin
          bist_record <= 12'd0;
        end
        if (unit_edge == UNIT_DONE_EDGE + 15) begin
          unit_edge = -1;
        end
      end
    end
  end

  // Edges, counted as bist_e0, at which core_irq rose and bridge_ack last rose
  int irq_rise_edge = -1;
  int ack_rise_edge = -1;
  bit core_irq_before = 1'b0;
  bit bridge_ack_before = 1'b0;

  always @(posedge clk) begin
    if (core_irq === 1'b1 && !core_irq_before) begin
      irq_rise_edge = clk_edges - 1;
    end
    if (bridge_ack === 1'b1 && !bridge_ack_before) begin
      ack_rise_edge = clk_edges - 1;
    end
    core_irq_before = (core_irq === 1'b1);
    bridge_ack_before = (bridge_ack === 1'b1);
  end

  // PROTOCOL MONITORS
  logic [42:0] request_seen;
  logic request_was_high = 1'b0;
  logic [32:0] response_seen;
  logic response_was_high = 1'b0;

  always @(posedge pclk) begin
    if (monitors_on && apb_pready && !(apb_psel && apb_penable)) begin
      fail("PREADY high outside an access phase");
    end
    if (monitors_on && apb_pready && apb_pslverr && apb_prdata != 32'd0) begin
      fail("PSLVERR with read data other than 0");
    end
  end

  always @(posedge clk or posedge pclk) begin
    if (monitors_on && request_was_high && bridge_req && request_seen != {bridge_addr, bridge_write, bridge_wdata}) begin
      fail("request fields changed while the request was high");
    end
    request_was_high <= bridge_req;
    request_seen <= {bridge_addr, bridge_write, bridge_wdata};
    if (monitors_on && response_was_high && bridge_ack && response_seen != {bridge_rdata, bridge_error}) begin
      fail("response changed while the acknowledge was high");
    end
    response_was_high <= bridge_ack;
    response_seen <= {bridge_rdata, bridge_error};
  end

  // IRQ_FORCE MONITOR
  // A CTRL write is performed at the clk edge that raises the acknowledge. From the next edge on, core_irq must
  // be high while the written IRQ_FORCE is set.
  bit ack_before = 1'b0;
  bit force_written = 1'b0;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ack_before <= 1'b0;
      force_written <= 1'b0;
    end else begin
      if (monitors_on && force_written && core_irq !== 1'b1) begin
        fail("core_irq low one clk cycle after IRQ_FORCE was set");
      end
      if (bridge_ack && !ack_before && bridge_write && bridge_addr == 10'd0 && !bridge_error) begin
        force_written <= bridge_wdata[1];
      end
      ack_before <= bridge_ack;
    end
  end

  // APB MASTER
  int pclk_count = 0;

  always @(posedge pclk) begin
    pclk_count <= pclk_count + 1;
  end

  // Starts at a pclk edge and ends at the edge that completes the transfer; aborted when presetn falls.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit aborted, output int cycles);
    aborted = 1'b0;
    error = 1'b0;
    rdata = 32'd0;
    #(DRIVE_DELAY);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    cycles = 1;
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_penable = 1'b1;
    forever begin
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      @(posedge pclk or negedge presetn);
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      cycles++;
      if (apb_pready) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        break;
      end
      if (cycles > ACCESS_LIMIT) begin
        fail($sformatf("access to 0x%03h hung", address));
        aborted = 1'b1;
        break;
      end
    end
    if (!aborted) begin
      #(DRIVE_DELAY);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = $urandom();
    apb_pwdata = $urandom();
  endtask

  // REGISTER MODEL
  bit model_enable;
  bit model_irq_force;
  bit [5:0] model_irq_enable;
  bit [31:0] model_ridge;
  bit [6:0] model_window;
  bit [3:0] model_exp [0:63];
  bit [5:0] model_sticky;
  bit [15:0] model_dropped;
  bit [7:0] model_c2s [0:127];
  bit [7:0] model_s2c [0:127];
  bit model_bist_irq_enable;
  bit model_bist_busy;
  bit model_bist_done;
  bit [11:0] model_bist_ram_fail;
  bit [31:0] model_bist_first;
  bit [13:0] model_bist_cycles;

  task automatic model_core_reset();
    model_enable = 1'b0;
    model_irq_force = 1'b0;
    model_irq_enable = 6'd0;
    model_ridge = 32'h3F80_0000;
    model_window = 7'd64;
    for (int i = 0; i < 64; i++) begin
      model_exp[i] = 4'd0;
    end
    model_sticky = 6'd0;
    model_dropped = 16'd0;
    for (int i = 0; i < 128; i++) begin
      model_c2s[i] = 8'd0;
      model_s2c[i] = 8'd0;
    end
    model_bist_irq_enable = 1'b0;
    model_bist_busy = 1'b0;
    model_bist_done = 1'b0;
    model_bist_ram_fail = 12'd0;
    model_bist_first = 32'd0;
    model_bist_cycles = 14'd0;
  endtask

  function automatic bit ridge_acceptable(input bit [31:0] value);
    return !value[31] && value[30:23] != 8'h00 && value[30:23] != 8'hFF;
  endfunction

  function automatic bit [31:0] status_word();
    return {model_dropped, 4'd0, refit_busy, set1_valid, set0_valid, active_set, 2'd0, model_sticky};
  endfunction

  // Expected outcome of one access from the model, which it then updates.
  task automatic model_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output bit error, output logic [31:0] rdata);
    int word;
    word = address[11:2];
    error = 1'b0;
    rdata = 32'd0;
    if (word == 0) begin
      if (write && wdata[0] && model_bist_busy) error = 1'b1;
      else if (write) {model_irq_force, model_enable} = wdata[1:0];
      else rdata = {30'd0, model_irq_force, model_enable};
    end else if (word == 1) begin
      if (write) begin
        model_sticky = model_sticky & ~wdata[5:0];
        if (wdata[1]) model_dropped = 16'd0;
      end else begin
        rdata = status_word();
      end
    end else if (word == 2) begin
      if (write) model_irq_enable = wdata[5:0];
      else rdata = {26'd0, model_irq_enable};
    end else if (word == 3) begin
      if (write) error = 1'b1;
      else rdata = {16'd0, REVISION, 5'd0, 3'(LANES)};
    end else if (word == 4) begin
      if (write && ridge_acceptable(wdata)) model_ridge = wdata;
      else if (write) error = 1'b1;
      else rdata = model_ridge;
    end else if (word == 5) begin
      if (write && wdata >= 1 && wdata <= 64) model_window = wdata[6:0];
      else if (write) error = 1'b1;
      else rdata = {25'd0, model_window};
    end else if (word == 6) begin
      if (write) error = 1'b1;
      else rdata = refit_cycles;
    end else if (word < 64) begin
      error = 1'b1;
    end else if (word < 128) begin
      if (write) model_exp[word - 64] = wdata[3:0];
      else rdata = {28'd0, model_exp[word - 64]};
    end else if (word < 384) begin
      if (write && model_enable) begin
        error = 1'b1;
      end else if (write) begin
        if (word < 256) model_c2s[word - 128] = wdata[7:0];
        else model_s2c[word - 256] = wdata[7:0];
      end else begin
        rdata = (word < 256) ? model_c2s[word - 128] : model_s2c[word - 256];
      end
    end else if (word == 386) begin
      if (write && wdata[0] && (model_enable || refit_busy || model_bist_busy)) begin
        error = 1'b1;
      end else if (write) begin
        model_bist_irq_enable = wdata[1];
        if (wdata[0]) begin
          model_bist_busy = 1'b1;
          model_bist_done = 1'b0;
          model_bist_ram_fail = 12'd0;
          model_bist_first = 32'd0;
          model_bist_cycles = 14'd0;
        end
      end else begin
        rdata = {30'd0, model_bist_irq_enable, 1'b0};
      end
    end else if (word == 387) begin
      if (write && wdata[1]) model_bist_done = 1'b0;
      else if (!write) rdata = {4'd0, model_bist_ram_fail, 13'd0, model_bist_ram_fail != 12'd0, model_bist_done,
                                model_bist_busy};
    end else if (word == 388) begin
      if (write) error = 1'b1;
      else rdata = model_bist_first;
    end else if (word == 389) begin
      if (write) error = 1'b1;
      else rdata = {18'd0, model_bist_cycles};
    end else if (word < 512) begin
      error = 1'b1;
    end else begin
      if (write || model_bist_busy) error = 1'b1;
      else rdata = coef_value(word - 512);
    end
  endtask

  // LATENCY FIGURES
  int latency_min [0:3] = '{1000, 1000, 1000, 1000};
  int latency_max [0:3] = '{0, 0, 0, 0};
  string latency_name [0:3] = '{"register", "table read", "COEF read", "refused in core reset"};

  function automatic int access_kind(input bit write, input logic [11:0] address);
    int word;
    word = address[11:2];
    if (word >= 512 && !write) return 2;
    if (word >= 128 && word < 384 && !write) return 1;
    return 0;
  endfunction

  task automatic note_latency(input int kind, input int cycles);
    if (cycles < latency_min[kind]) latency_min[kind] = cycles;
    if (cycles > latency_max[kind]) latency_max[kind] = cycles;
  endtask

  // Checked access: outcome and side effects against the model.
  task automatic check_access(input bit write, input logic [11:0] address, input logic [31:0] wdata);
    bit expected_error;
    logic [31:0] expected_rdata;
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int cycles;
    int writes_before;
    int reads_before;
    int word;
    word = address[11:2];
    writes_before = table_writes;
    reads_before = coef_reads;
    model_access(write, address, wdata, expected_error, expected_rdata);
    apb_access(write, address, wdata, rdata, error, aborted, cycles);
    if (aborted) begin
      fail($sformatf("access to 0x%03h aborted", address));
      return;
    end
    if (error != expected_error || rdata !== expected_rdata) begin
      fail($sformatf("%s 0x%03h data 0x%08h: got error %0d data 0x%08h, expected error %0d data 0x%08h",
                     write ? "write" : "read", address, wdata, error, rdata, expected_error, expected_rdata));
    end
    if (!expected_error) begin
      note_latency(access_kind(write, address), cycles);
    end
    repeat (2) @(posedge clk);
    if (table_writes - writes_before != ((write && !expected_error && word >= 128 && word < 384) ? 1 : 0)) begin
      fail($sformatf("access to 0x%03h gave %0d table writes", address, table_writes - writes_before));
    end
    if (coef_reads - reads_before != ((!write && word >= 512) ? 1 : 0)) begin
      fail($sformatf("access to 0x%03h gave %0d COEF reads", address, coef_reads - reads_before));
    end
    @(posedge pclk);
  endtask

  // CONTROL OUTPUT CHECK
  task automatic check_outputs();
    if (enable !== model_enable) fail("enable output differs from CTRL.ENABLE");
    if (ridge !== model_ridge) fail("ridge output differs from RIDGE");
    if (window_len !== model_window) fail("window_len output differs from WINDOW_LEN");
    for (int i = 0; i < 64; i++) begin
      if (exp_table[4*i +: 4] !== model_exp[i]) fail($sformatf("exp_table entry %0d differs from EXP", i));
    end
    for (int i = 0; i < 128; i++) begin
      if (c2s[i] !== model_c2s[i] || s2c[i] !== model_s2c[i]) fail($sformatf("table entry %0d differs", i));
    end
  endtask

  // EVENTS
  // Bits 5 to 0 are the flags' events, bit 6 the dropped-frame event that DROPPED counts.
  task automatic pulse_events(input bit [6:0] events, input int cycles);
    @(posedge clk);
    #(DRIVE_DELAY);
    event_refit_done = events[0];
    event_overrun = events[1];
    event_short_gap = events[2];
    event_solve_fault = events[3];
    event_pulse_limit = events[4];
    event_framing = events[5];
    event_dropped = events[6];
    repeat (cycles) @(posedge clk);
    #(DRIVE_DELAY);
    event_refit_done = 1'b0;
    event_overrun = 1'b0;
    event_short_gap = 1'b0;
    event_solve_fault = 1'b0;
    event_pulse_limit = 1'b0;
    event_framing = 1'b0;
    event_dropped = 1'b0;
    @(posedge clk);
    model_sticky = model_sticky | events[5:0];
    if (events[6]) begin
      model_dropped = (int'(model_dropped) + cycles > 65535) ? 16'hFFFF : 16'(int'(model_dropped) + cycles);
    end
  endtask

  // RESET SEQUENCES
  task automatic power_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    #(reset_length + $urandom_range(0, 20000) * 0.001);
    monitors_on = 1'b1;
    rst_n = 1'b1;
    #($urandom_range(0, 20000) * 0.001);
    presetn = 1'b1;
    model_core_reset();
    repeat (8) @(posedge pclk);
  endtask

  // DIRECTED REGISTER TESTS
  task automatic test_register_map();
    logic [31:0] ridge_refused [0:8] = '{32'h0000_0000, 32'h8000_0000, 32'hBF80_0000, 32'h0000_0001,
                                         32'h007F_FFFF, 32'h7F80_0000, 32'hFF80_0000, 32'h7FC0_0000,
                                         32'h7F80_0001};
    logic [31:0] ridge_accepted [0:3] = '{32'h0080_0000, 32'h7F7F_FFFF, 32'h3A83_126F, 32'h3F80_0000};
    logic [31:0] window_values [0:8] = '{32'd0, 32'd1, 32'd64, 32'd65, 32'd127, 32'd128, 32'h8000_0001,
                                         32'd17, 32'd64};

    // Reset values and read-only words
    for (int word = 0; word < 7; word++) begin
      check_access(1'b0, word * 4, 32'd0);
    end
    check_access(1'b1, 12'h00C, 32'hFFFF_FFFF);
    check_access(1'b1, 12'h018, 32'h1234_5678);
    check_access(1'b0, 12'h00C, 32'd0);

    // CTRL, IRQ_ENABLE and unused bits
    check_access(1'b1, 12'h000, 32'hFFFF_FFFE);
    check_access(1'b0, 12'h000, 32'd0);
    check_access(1'b1, 12'h000, 32'h0000_0001);
    check_access(1'b0, 12'h000, 32'd0);
    check_outputs();
    check_access(1'b1, 12'h000, 32'h0000_0000);
    check_access(1'b1, 12'h008, 32'hFFFF_FFFF);
    check_access(1'b0, 12'h008, 32'd0);
    check_access(1'b1, 12'h008, 32'h0000_0015);
    check_access(1'b0, 12'h008, 32'd0);
    check_access(1'b1, 12'h008, 32'h0000_0000);

    // RIDGE refusals keep the value
    check_access(1'b1, 12'h010, 32'h4000_0000);
    for (int i = 0; i < 9; i++) begin
      check_access(1'b1, 12'h010, ridge_refused[i]);
      check_access(1'b0, 12'h010, 32'd0);
    end
    for (int i = 0; i < 4; i++) begin
      check_access(1'b1, 12'h010, ridge_accepted[i]);
      check_access(1'b0, 12'h010, 32'd0);
      check_outputs();
    end

    // WINDOW_LEN range
    for (int i = 0; i < 9; i++) begin
      check_access(1'b1, 12'h014, window_values[i]);
      check_access(1'b0, 12'h014, 32'd0);
    end
    check_outputs();

    // REFIT_CYCLES and read-only STATUS fields follow their inputs
    refit_cycles = 32'hDEAD_BEEF;
    {refit_busy, set1_valid, set0_valid, active_set} = 4'b1010;
    check_access(1'b0, 12'h018, 32'd0);
    check_access(1'b0, 12'h004, 32'd0);
    {refit_busy, set1_valid, set0_valid, active_set} = 4'b0101;
    check_access(1'b0, 12'h004, 32'd0);
    check_access(1'b1, 12'h004, 32'hFFFF_FFC0);
    check_access(1'b0, 12'h004, 32'd0);
    {refit_busy, set1_valid, set0_valid, active_set} = 4'b0000;
    refit_cycles = 32'd17123;

    // EXP: every entry, then read back in another order
    for (int t = 0; t < 64; t++) begin
      check_access(1'b1, 12'h100 + t * 4, $urandom());
    end
    for (int t = 63; t >= 0; t--) begin
      check_access(1'b0, 12'h100 + t * 4, 32'd0);
    end
    check_outputs();

    // Unmapped words and the edges of every block
    for (int word = 7; word < 64; word++) begin
      check_access(1'b0, word * 4, 32'd0);
      check_access(1'b1, word * 4, $urandom());
    end
    for (int word = 384; word < 512; word += 9) begin
      check_access(1'b0, word * 4, 32'd0);
      check_access(1'b1, word * 4, $urandom());
    end
    check_access(1'b1, 12'h5FC, 32'h0000_00A5);
    check_access(1'b1, 12'h600, 32'h0000_005A);
    check_access(1'b0, 12'h7FC, 32'd0);
    check_access(1'b1, 12'h7FC, 32'd1);
    check_access(1'b1, 12'h1FC, 32'h0000_0009);
    check_access(1'b0, 12'h1FC, 32'd0);
    check_access(1'b0, 12'h200, 32'd0);
    check_access(1'b1, 12'h0FC, 32'd3);
    check_access(1'b0, 12'h0FC, 32'd0);
    for (int i = 0; i < 4; i++) begin
      check_access(1'b1, 12'h001 + i, 32'h1);
      check_access(1'b0, 12'h003 + i, 32'h0);
    end

    // Tables through the gather port, refused while ENABLE = 1
    for (int c = 0; c < 128; c++) begin
      check_access(1'b1, 12'h200 + c * 4, $urandom());
      check_access(1'b1, 12'h400 + c * 4, $urandom());
    end
    for (int c = 127; c >= 0; c--) begin
      check_access(1'b0, 12'h200 + c * 4, 32'd0);
      check_access(1'b0, 12'h400 + c * 4, 32'd0);
    end
    check_outputs();
    check_access(1'b1, 12'h000, 32'd1);
    for (int i = 0; i < 16; i++) begin
      check_access(1'b1, 12'h200 + $urandom_range(0, 127) * 4, $urandom());
      check_access(1'b1, 12'h400 + $urandom_range(0, 127) * 4, $urandom());
      check_access(1'b0, 12'h200 + $urandom_range(0, 127) * 4, 32'd0);
      check_access(1'b0, 12'h400 + $urandom_range(0, 127) * 4, 32'd0);
    end
    check_access(1'b1, 12'h000, 32'd0);
    check_outputs();

    // COEF reads forwarded, writes refused
    check_access(1'b0, 12'h800, 32'd0);
    check_access(1'b0, 12'hFFC, 32'd0);
    check_access(1'b1, 12'h800, 32'h1234_5678);
    check_access(1'b1, 12'hFFC, 32'h1234_5678);
    coef_max_wait = 0;
    for (int n = 0; n < 16; n++) begin
      check_access(1'b0, 12'h800 + $urandom_range(0, 511) * 4, 32'd0);
    end
    coef_max_wait = 20;
    for (int n = 0; n < 32; n++) begin
      check_access(1'b0, 12'h800 + $urandom_range(0, 511) * 4, 32'd0);
    end
    coef_max_wait = 12;
  endtask

  // STATUS, DROPPED AND IRQ
  int irq_latency_min = 1000000;
  int irq_latency_max = 0;

  realtime irq_rise_time = 0;

  always @(posedge irq) begin
    irq_rise_time = $realtime;
  end

  task automatic wait_irq(input bit level, input realtime start);
    realtime waited;
    int limit;
    limit = 0;
    while (irq !== level && limit < 40) begin
      @(posedge pclk);
      limit++;
    end
    if (irq !== level) begin
      fail($sformatf("irq did not go to %0d", level));
      return;
    end
    if (level) begin
      waited = irq_rise_time - start;
      if (int'(waited * 1000.0) < irq_latency_min) irq_latency_min = int'(waited * 1000.0);
      if (int'(waited * 1000.0) > irq_latency_max) irq_latency_max = int'(waited * 1000.0);
    end
  endtask

  task automatic test_status();
    realtime set_time;

    // Each flag alone, then cleared alone
    for (int k = 0; k < 6; k++) begin
      pulse_events(6'd1 << k, 1);
      check_access(1'b0, 12'h004, 32'd0);
      if (irq !== 1'b0) fail("irq high with IRQ_ENABLE = 0");
    end
    check_access(1'b1, 12'h004, 32'h0000_0000);
    check_access(1'b0, 12'h004, 32'd0);
    for (int k = 0; k < 6; k++) begin
      check_access(1'b1, 12'h004, 32'h0000_FF00 | (32'd1 << k));
      check_access(1'b0, 12'h004, 32'd0);
    end

    // irq follows every enabled flag, with its latency from the clock edge that sets the flag
    for (int trial = 0; trial < 24; trial++) begin
      int k;
      k = trial % 6;
      check_access(1'b1, 12'h008, 32'd1 << k);
      pulse_events(6'h3F ^ (6'd1 << k), 1);
      repeat (8) @(posedge pclk);
      if (irq !== 1'b0) fail("irq high for a flag that is not enabled");
      #($urandom_range(0, 19999) * 0.001);
      @(posedge clk);
      #(DRIVE_DELAY);
      event_refit_done = (k == 0);
      event_overrun = (k == 1);
      event_short_gap = (k == 2);
      event_solve_fault = (k == 3);
      event_pulse_limit = (k == 4);
      event_framing = (k == 5);
      event_dropped = (k == 1);
      @(posedge clk);
      set_time = $realtime;
      #(DRIVE_DELAY);
      {event_refit_done, event_overrun, event_short_gap, event_solve_fault, event_pulse_limit, event_framing} = 6'd0;
      event_dropped = 1'b0;
      model_sticky = 6'h3F;
      if (k == 1) model_dropped = model_dropped + 16'd1;
      wait_irq(1'b1, set_time);
      check_access(1'b0, 12'h004, 32'd0);
      check_access(1'b1, 12'h004, 32'h3F ^ (32'd1 << k));
      repeat (8) @(posedge pclk);
      if (irq !== 1'b1) fail("irq fell while its flag is still set");
      check_access(1'b1, 12'h004, 32'd1 << k);
      wait_irq(1'b0, 0);
      check_access(1'b1, 12'h008, 32'd0);
    end

    // DROPPED counts, saturates and clears with OVERRUN
    pulse_events(7'b1000010, 37);
    check_access(1'b0, 12'h004, 32'd0);
    check_access(1'b1, 12'h004, 32'h0000_0001);
    check_access(1'b0, 12'h004, 32'd0);
    check_access(1'b1, 12'h004, 32'h0000_0002);
    check_access(1'b0, 12'h004, 32'd0);
    pulse_events(7'b1000010, 70000);
    check_access(1'b0, 12'h004, 32'd0);
    pulse_events(7'b1000010, 3);
    check_access(1'b0, 12'h004, 32'd0);
    check_access(1'b1, 12'h004, 32'h0000_003F);
    check_access(1'b0, 12'h004, 32'd0);

    // Frames cut short: DROPPED counts them with FRAMING alone, clearing FRAMING keeps the count, and clearing
    // OVERRUN clears it. An overrun event without its dropped frame counts nothing.
    pulse_events(7'b1100000, 5);
    check_access(1'b0, 12'h004, 32'd0);
    pulse_events(7'b1000010, 2);
    check_access(1'b0, 12'h004, 32'd0);
    check_access(1'b1, 12'h004, 32'h0000_0020);
    check_access(1'b0, 12'h004, 32'd0);
    pulse_events(7'b0000010, 4);
    check_access(1'b0, 12'h004, 32'd0);
    check_access(1'b1, 12'h004, 32'h0000_0002);
    check_access(1'b0, 12'h004, 32'd0);

    // IRQ_FORCE with every flag clear, then with flags that are not enabled
    check_access(1'b1, 12'h000, 32'h0000_0002);
    if (irq !== 1'b1) fail("irq low after the write that set IRQ_FORCE");
    check_access(1'b0, 12'h000, 32'd0);
    check_access(1'b0, 12'h004, 32'd0);
    check_access(1'b0, 12'h008, 32'd0);
    pulse_events(6'h3F, 1);
    check_access(1'b1, 12'h000, 32'h0000_0003);
    check_outputs();
    check_access(1'b1, 12'h004, 32'h0000_003F);
    check_access(1'b0, 12'h004, 32'd0);
    repeat (8) @(posedge pclk);
    if (irq !== 1'b1) fail("irq fell with IRQ_FORCE still set");
    check_access(1'b1, 12'h000, 32'h0000_0001);
    if (irq !== 1'b0) fail("irq high after the write that cleared IRQ_FORCE");
    check_outputs();
    check_access(1'b1, 12'h000, 32'h0000_0000);
    check_access(1'b0, 12'h000, 32'd0);
  endtask

  // A flag raised in the very cycle of its write-1-to-clear stays set. One event pulse is swept over the
  // clear. DROPPED shows whether the pulse came with or after the clear, and OVERRUN must then agree.
  task automatic test_set_wins();
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int cycles;
    int set_count;
    set_count = 0;
    for (int offset = 0; offset < 40; offset++) begin
      fork
        apb_access(1'b1, 12'h004, 32'h0000_0022, rdata, error, aborted, cycles);
        begin
          repeat (offset) @(posedge clk);
          #(DRIVE_DELAY);
          event_overrun = 1'b1;
          event_framing = 1'b1;
          event_dropped = 1'b1;
          @(posedge clk);
          #(DRIVE_DELAY);
          event_overrun = 1'b0;
          event_framing = 1'b0;
          event_dropped = 1'b0;
        end
      join
      @(posedge pclk);
      apb_access(1'b0, 12'h004, 32'd0, rdata, error, aborted, cycles);
      if (rdata[1] != (rdata[31:16] != 16'd0) || rdata[5] != rdata[1] || rdata[31:16] > 16'd1) begin
        fail($sformatf("event %0d cycles into a clear gave STATUS 0x%08h", offset, rdata));
      end
      if (rdata[1]) begin
        set_count++;
      end
      @(posedge pclk);
      apb_access(1'b1, 12'h004, 32'h0000_0022, rdata, error, aborted, cycles);
      @(posedge pclk);
    end
    if (set_count == 0 || set_count == 40) fail("the event sweep did not cross the clear");
    model_sticky[1] = 1'b0;
    model_sticky[5] = 1'b0;
    model_dropped = 16'd0;
    check_access(1'b0, 12'h004, 32'd0);
  endtask

  // SELF-TEST REGISTERS
  // The stub runs the units, and the model holds BUSY from an accepted START until the edge at which the
  // controller must set DONE, E10,333, when it takes the planned results.
  localparam logic [11:0] BIST_CTRL = 12'h608;
  localparam logic [11:0] BIST_STATUS = 12'h60C;
  localparam logic [11:0] BIST_FIRST = 12'h610;
  localparam logic [11:0] BIST_CYCLES = 12'h614;
  localparam int BIST_TEST_CYCLES = 10333;

  task automatic plan_bist(input logic [11:0] failing);
    unit_failing = failing;
    for (int r = 0; r < 12; r++) begin
      unit_records[r] = failing[r] ? 15'($urandom()) : 15'd0;
    end
  endtask

  function automatic bit [31:0] planned_first();
    for (int r = 0; r < 12; r++) begin
      if (unit_failing[r]) begin
        return {1'b1, 3'd0, 4'(r), 2'd0, unit_records[r][14:9], 7'd0, unit_records[r][8:0]};
      end
    end
    return 32'd0;
  endfunction

  // A BIST_CTRL write with START, which must reach the units exactly once when it is accepted
  task automatic bist_start_write(input logic [31:0] wdata, input bit accepted);
    int starts_before;
    starts_before = bist_starts;
    check_access(1'b1, BIST_CTRL, wdata | 32'h1);
    if (bist_starts != starts_before + (accepted ? 1 : 0)) begin
      fail($sformatf("BIST_CTRL write 0x%08h gave %0d starts, expected %0d", wdata | 32'h1,
                     bist_starts - starts_before, accepted ? 1 : 0));
    end
    if (!accepted) begin
      repeat (20) @(posedge clk);
      if (unit_edge >= 0 && !model_bist_busy) fail("the units run after a refused START");
    end
  endtask

  // A COEF read in a test: refused with data 0, and never sent to the coefficient store
  task automatic bist_coef_read_refused(input logic [11:0] address);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int cycles;
    int reads_before;
    reads_before = coef_reads;
    apb_access(1'b0, address, 32'd0, rdata, error, aborted, cycles);
    repeat (20) @(posedge clk);
    if (aborted || !error || rdata !== 32'd0 || coef_reads != reads_before) begin
      fail($sformatf("COEF read of 0x%03h in a test: aborted %0d, error %0d, data 0x%08h, %0d reads", address,
                     aborted, error, rdata, coef_reads - reads_before));
    end
    @(posedge pclk);
  endtask

  // Waits for the end of the running test and takes its results into the model
  task automatic finish_bist(input bit irq_expected);
    while (clk_edges <= bist_e0 + BIST_TEST_CYCLES + 2) begin
      @(posedge clk);
    end
    #(DRIVE_DELAY);
    model_bist_busy = 1'b0;
    model_bist_done = 1'b1;
    model_bist_ram_fail = unit_failing;
    model_bist_first = planned_first();
    model_bist_cycles = 14'(BIST_TEST_CYCLES);
    if (irq_expected && irq_rise_edge - bist_e0 != BIST_TEST_CYCLES + 1) begin
      fail($sformatf("core_irq rose %0d edges after E0, expected %0d, the edge after DONE", irq_rise_edge - bist_e0,
                     BIST_TEST_CYCLES + 1));
    end
    @(posedge pclk);
  endtask

  task automatic check_bist_registers();
    for (int word = 386; word < 390; word++) begin
      check_access(1'b0, word * 4, 32'd0);
    end
  endtask

  task automatic test_bist_registers();
    // Reset values, read-only words and writes that start nothing
    check_bist_registers();
    check_access(1'b1, BIST_FIRST, 32'hFFFF_FFFF);
    check_access(1'b1, BIST_CYCLES, 32'h0000_285D);
    check_access(1'b1, BIST_STATUS, 32'hFFFF_FFFF);
    check_access(1'b1, BIST_CTRL, 32'hFFFF_FFFE);
    check_access(1'b0, BIST_CTRL, 32'd0);
    check_access(1'b1, BIST_CTRL, 32'd0);
    if (bist_starts != 0) fail("a self-test started without START");
    check_bist_registers();

    // START refused while ENABLE is set and while a refit is busy, IRQ_ENABLE kept
    check_access(1'b1, BIST_CTRL, 32'h2);
    check_access(1'b1, 12'h000, 32'd1);
    bist_start_write(32'h0, 1'b0);
    check_access(1'b1, 12'h000, 32'd0);
    refit_busy = 1'b1;
    bist_start_write(32'h0, 1'b0);
    check_access(1'b0, 12'h004, 32'd0);
    refit_busy = 1'b0;
    check_bist_registers();

    // A test with two failing RAMs, and the requests that meet it
    plan_bist(12'h220);
    bist_start_write(32'h2, 1'b1);
    check_bist_registers();
    bist_start_write(32'h0, 1'b0);
    check_access(1'b0, BIST_CTRL, 32'd0);
    check_access(1'b1, 12'h000, 32'd1);
    check_access(1'b1, 12'h000, 32'd3);
    check_access(1'b1, 12'h000, 32'd2);
    if (irq !== 1'b1) fail("irq low after IRQ_FORCE was set in a test");
    check_access(1'b1, 12'h000, 32'd0);
    check_access(1'b0, 12'h000, 32'd0);
    bist_coef_read_refused(12'h800);
    bist_coef_read_refused(12'hFFC);
    check_access(1'b1, 12'h800 + $urandom_range(0, 511) * 4, 32'h1234_5678);
    check_access(1'b1, 12'h010, 32'h4100_0000);
    check_access(1'b0, 12'h010, 32'd0);
    check_access(1'b1, 12'h200 + $urandom_range(0, 255) * 4, $urandom());
    check_access(1'b1, 12'h100 + $urandom_range(0, 63) * 4, $urandom());
    check_access(1'b1, BIST_STATUS, 32'h2);
    while (clk_edges < bist_e0 + UNIT_FAIL_EDGE + 10) begin
      @(posedge clk);
    end
    check_bist_registers();
    finish_bist(1'b1);
    check_bist_registers();
    if (irq !== 1'b1) fail("irq low with DONE and IRQ_ENABLE set");
    check_access(1'b1, BIST_CTRL, 32'h0);
    repeat (8) @(posedge pclk);
    if (irq !== 1'b0) fail("irq high after IRQ_ENABLE was cleared");
    check_access(1'b1, BIST_CTRL, 32'h2);
    repeat (8) @(posedge pclk);
    if (irq !== 1'b1) fail("irq low after IRQ_ENABLE was set with DONE set");
    check_access(1'b1, BIST_STATUS, 32'hFFFF_FFFD);
    check_access(1'b1, BIST_STATUS, 32'h2);
    repeat (8) @(posedge pclk);
    if (irq !== 1'b0) fail("irq high after DONE was cleared");
    check_bist_registers();

    // The lowest and the highest RAM alone, every RAM, and none, each without IRQ_ENABLE
    check_access(1'b1, BIST_CTRL, 32'h0);
    for (int trial = 0; trial < 4; trial++) begin
      plan_bist(trial == 0 ? 12'h001 : (trial == 1 ? 12'h800 : (trial == 2 ? 12'hFFF : 12'h000)));
      bist_start_write(32'h0, 1'b1);
      finish_bist(1'b0);
      check_bist_registers();
      if (irq !== 1'b0) fail("irq high with DONE set and IRQ_ENABLE clear");
    end

    // Core reset in a test: everything clears, the units stop, and the next test runs in full
    plan_bist(12'h010);
    bist_start_write(32'h2, 1'b1);
    repeat ($urandom_range(100, 9000)) @(posedge clk);
    #($urandom_range(0, 7812) * 0.001);
    rst_n = 1'b0;
    #(reset_length);
    rst_n = 1'b1;
    model_core_reset();
    repeat (8) @(posedge pclk);
    check_bist_registers();
    while (clk_edges <= bist_e0 + BIST_TEST_CYCLES + 40) begin
      @(posedge clk);
    end
    check_bist_registers();
    if (irq !== 1'b0) fail("irq high after a test stopped by a core reset");
    plan_bist(12'h400);
    bist_start_write(32'h2, 1'b1);
    finish_bist(1'b1);
    check_bist_registers();

    // APB reset in a test: the test runs on, and its results are read after the reset
    check_access(1'b1, BIST_STATUS, 32'h2);
    plan_bist(12'h084);
    bist_start_write(32'h2, 1'b1);
    repeat ($urandom_range(100, 9000)) @(posedge clk);
    #($urandom_range(0, 19999) * 0.001);
    presetn = 1'b0;
    #(reset_length);
    presetn = 1'b1;
    repeat (8) @(posedge pclk);
    check_bist_registers();
    finish_bist(1'b1);
    check_bist_registers();
    check_access(1'b1, BIST_STATUS, 32'h2);

    // A DONE clear in the cycle that DONE is set leaves it set. The clear is swept over that edge, and its
    // acknowledge gives the edge that performed it.
    check_access(1'b1, BIST_CTRL, 32'h0);
    begin
      int same_edge;
      int earlier;
      int later;
      logic [31:0] rdata;
      bit error;
      bit aborted;
      int cycles;
      int done_edge;
      same_edge = 0;
      earlier = 0;
      later = 0;
      for (int lead = 16; lead >= 2; lead--) begin
        plan_bist(12'h002);
        bist_start_write(32'h0, 1'b1);
        done_edge = bist_e0 + BIST_TEST_CYCLES;
        while (clk_edges < done_edge - lead) begin
          @(posedge clk);
        end
        #($urandom_range(0, 7812) * 0.001);
        @(posedge pclk);
        apb_access(1'b1, BIST_STATUS, 32'h2, rdata, error, aborted, cycles);
        if (aborted || error) fail("DONE clear around the edge that sets DONE refused");
        finish_bist(1'b0);
        model_bist_done = (ack_rise_edge <= done_edge);
        if (ack_rise_edge == done_edge) same_edge++;
        else if (ack_rise_edge < done_edge) earlier++;
        else later++;
        check_bist_registers();
        check_access(1'b1, BIST_STATUS, 32'h2);
      end
      $display("DONE clears before, at and after the edge that sets DONE: %0d %0d %0d", earlier, same_edge,
               later);
      if (same_edge == 0 || earlier == 0 || later == 0) begin
        fail("the DONE clear sweep did not cross the edge that sets DONE");
      end
    end
  endtask

  // FIRST FAILING RAM
  // The lowest RAM is given with each set, not worked out from it, so that the model's own choice is checked too.
  task automatic check_first_ram(input logic [11:0] failing, input int lowest);
    logic [31:0] status;
    logic [31:0] first;
    bit status_error;
    bit first_error;
    bit status_aborted;
    bit first_aborted;
    int cycles;
    plan_bist(failing);
    bist_start_write(32'h0, 1'b1);
    finish_bist(1'b0);
    check_bist_registers();

    apb_access(1'b0, BIST_STATUS, 32'd0, status, status_error, status_aborted, cycles);
    @(posedge pclk);
    apb_access(1'b0, BIST_FIRST, 32'd0, first, first_error, first_aborted, cycles);
    @(posedge pclk);
    if (status_aborted || first_aborted || status_error || first_error) begin
      fail($sformatf("RAMs 0x%03h failing: BIST_STATUS or BIST_FIRST read aborted or refused", failing));
    end
    if (status[27:16] !== failing || status[2:0] !== 3'b110) begin
      fail($sformatf("RAMs 0x%03h failing: BIST_STATUS 0x%08h, expected RAM_FAIL 0x%03h with FAIL and DONE", failing,
                     status, failing));
    end
    if (first[31] !== 1'b1 || first[27:24] !== 4'(lowest) || first[21:16] !== unit_records[lowest][14:9]
        || first[8:0] !== unit_records[lowest][8:0]) begin
      fail($sformatf("RAMs 0x%03h failing: BIST_FIRST 0x%08h, expected RAM %0d with its record 0x%04h", failing,
                     first, lowest, unit_records[lowest]));
    end
    $display("RAMs 0x%03h failing: BIST_STATUS 0x%08h, BIST_FIRST 0x%08h", failing, status, first);
  endtask

  // Every RAM is the lowest failing one twice, alone and below a random set of higher RAMs
  task automatic test_bist_first();
    logic [11:0] failing;
    check_first_ram(12'h804, 2);
    check_first_ram(12'hFFE, 1);
    for (int r = 0; r < 12; r++) begin
      check_first_ram(12'h001 << r, r);
    end
    for (int r = 0; r < 12; r++) begin
      failing = (12'h001 << r) | (12'($urandom()) & (12'hFFE << r));
      if (r < 11) begin
        failing[$urandom_range(r + 1, 11)] = 1'b1;
      end
      check_first_ram(failing, r);
    end
  endtask

  // RANDOM TRAFFIC
  task automatic random_address(output logic [11:0] address, output bit write, output logic [31:0] wdata);
    int group;
    group = $urandom_range(0, 9);
    write = $urandom_range(0, 1);
    wdata = $urandom();
    case (group)
      0: address = $urandom_range(0, 7) * 4;
      1: address = 12'h100 + $urandom_range(0, 63) * 4;
      2: address = 12'h200 + $urandom_range(0, 127) * 4;
      3: address = 12'h400 + $urandom_range(0, 127) * 4;
      4: address = 12'h800 + $urandom_range(0, 511) * 4;
      5: address = $urandom_range(0, 4095);
      6: begin
        address = 12'h010;
        wdata = {1'b0, 8'($urandom_range(0, 255)), 23'($urandom())};
      end
      7: begin
        address = 12'h014;
        wdata = $urandom_range(0, 70);
      end
      8: begin
        address = 12'h000;
        wdata = $urandom_range(0, 3);
      end
      default: address = 12'h004;
    endcase
  endtask

  task automatic test_random(input int count);
    logic [11:0] address;
    bit write;
    logic [31:0] wdata;
    for (int i = 0; i < count; i++) begin
      random_address(address, write, wdata);
      if (address == 12'h004) begin
        wdata = wdata & 32'hFFFF_FFC0;
      end
      if (address[11:2] == 10'd386) begin
        wdata[0] = 1'b0;
      end
      check_access(write, address, wdata);
    end
    check_outputs();
  endtask

  // RESET SWEEPS
  // kind 0 table write, 1 COEF read, 2 register read, 3 table read, 4 RIDGE write
  int phase_hits [0:2][0:3];
  int core_refused_first = 0;
  int apb_served_first = 0;

  task automatic kind_access(input int kind, output bit write, output logic [11:0] address,
                             output logic [31:0] wdata);
    wdata = $urandom();
    case (kind)
      0: begin
        write = 1'b1;
        address = 12'h200 + $urandom_range(0, 255) * 4;
      end
      1: begin
        write = 1'b0;
        address = 12'h800 + $urandom_range(0, 511) * 4;
      end
      2: begin
        write = 1'b0;
        address = 12'h100 + $urandom_range(0, 63) * 4;
      end
      3: begin
        write = 1'b0;
        address = 12'h200 + $urandom_range(0, 255) * 4;
      end
      default: begin
        write = 1'b1;
        address = 12'h010;
        wdata = {2'b00, 7'($urandom_range(1, 126)), 23'($urandom())};
      end
    endcase
  endtask

  function automatic int count_of(input int kind);
    return (kind == 0) ? table_writes : ((kind == 1) ? coef_reads : 0);
  endfunction

  // An access whose outcome is decided by the bench: served and checked, or refused with no effect.
  task automatic access_after_reset(input int kind, input bit expect_refused, input bit allow_refused,
                                    input string label);
    bit write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int cycles;
    int count_start;
    bit expected_error;
    logic [31:0] expected_rdata;
    bit [7:0] saved_c2s [0:127];
    bit [7:0] saved_s2c [0:127];
    bit [31:0] saved_ridge;
    kind_access(kind, write, address, wdata);
    count_start = count_of(kind);
    saved_c2s = model_c2s;
    saved_s2c = model_s2c;
    saved_ridge = model_ridge;
    model_access(write, address, wdata, expected_error, expected_rdata);
    apb_access(write, address, wdata, rdata, error, aborted, cycles);
    repeat (3) @(posedge clk);
    @(posedge pclk);
    if (aborted) begin
      fail($sformatf("%s: access aborted", label));
    end else if (error && !expected_error) begin
      if (!expect_refused && !allow_refused) fail($sformatf("%s: access refused", label));
      if (count_of(kind) != count_start) fail($sformatf("%s: refused access took effect", label));
      model_c2s = saved_c2s;
      model_s2c = saved_s2c;
      model_ridge = saved_ridge;
      if (kind == 0 || kind == 3) note_latency(3, cycles);
    end else begin
      if (expect_refused) fail($sformatf("%s: access served while the core was in reset", label));
      if (error != expected_error || rdata !== expected_rdata) begin
        fail($sformatf("%s: 0x%03h got error %0d data 0x%08h, expected %0d 0x%08h", label, address, error,
                       rdata, expected_error, expected_rdata));
      end
      if ((kind == 0 || kind == 1) && count_of(kind) != count_start + (expected_error ? 0 : 1)) begin
        fail($sformatf("%s: access performed %0d times", label, count_of(kind) - count_start));
      end
    end
  endtask

  // The interrupted access: performed at most once, and exactly once if it completed without error.
  task automatic interrupted_access(input int kind, input bit core_resets, output bit done);
    bit write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int cycles;
    int count_start;
    bit expected_error;
    logic [31:0] expected_rdata;
    kind_access(kind, write, address, wdata);
    count_start = count_of(kind);
    model_access(write, address, wdata, expected_error, expected_rdata);
    apb_access(write, address, wdata, rdata, error, aborted, cycles);
    repeat (4) @(posedge clk);
    if (count_of(kind) - count_start > 1) begin
      fail($sformatf("interrupted access to 0x%03h performed %0d times", address, count_of(kind) - count_start));
    end
    if (!aborted) begin
      if (error && !expected_error) begin
        if (!core_resets) fail("access refused by an APB reset alone");
        if (rdata !== 32'd0) fail("refused access returned data");
      end else begin
        if (error != expected_error || rdata !== expected_rdata) begin
          fail($sformatf("interrupted access 0x%03h got error %0d data 0x%08h, expected %0d 0x%08h", address,
                         error, rdata, expected_error, expected_rdata));
        end
        if ((kind == 0 || kind == 1) && count_of(kind) - count_start != (expected_error ? 0 : 1)) begin
          fail("completed access not performed exactly once");
        end
      end
    end
    done = 1'b1;
  endtask

  // After an APB reset alone, the interrupted write may or may not have taken effect: read back to learn which.
  task automatic resolve_interrupted(input int kind);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int cycles;
    if (kind == 0) begin
      for (int i = 0; i < 128; i++) begin
        model_c2s[i] = c2s[i];
        model_s2c[i] = s2c[i];
      end
    end
    if (kind == 4) begin
      apb_access(1'b0, 12'h010, 32'd0, rdata, error, aborted, cycles);
      model_ridge = rdata;
      if (error) fail("RIDGE read refused after an APB reset");
    end
  endtask

  task automatic sweep_resets(input int which);
    // which: 0 core reset alone, 1 APB reset alone, 2 both
    realtime offset;
    realtime gap;
    bit done;
    int kind;
    check_access(1'b1, 12'h000, 32'd0);
    for (int step = 0; step < SWEEP_STEPS * 5; step++) begin
      kind = step % 5;
      offset = (step / 5) * 2.5 + $urandom_range(0, 2499) * 0.001;
      gap = $urandom_range(0, 60000) * 0.001;
      done = 1'b0;
      #($urandom_range(0, 19999) * 0.001);
      @(posedge pclk);
      fork
        interrupted_access(kind, which != 1, done);
        begin
          #(offset);
          phase_hits[which][{bridge_req, bridge_ack}]++;
          if (which == 0) begin
            rst_n = 1'b0;
            #(reset_length);
            rst_n = 1'b1;
          end else if (which == 1) begin
            presetn = 1'b0;
            #(reset_length);
            presetn = 1'b1;
          end else if (step % 2 == 0) begin
            rst_n = 1'b0;
            #(gap);
            presetn = 1'b0;
            #(reset_length);
            rst_n = 1'b1;
            #(gap);
            presetn = 1'b1;
          end else begin
            presetn = 1'b0;
            #(gap);
            rst_n = 1'b0;
            #(reset_length);
            presetn = 1'b1;
            #(gap);
            rst_n = 1'b1;
          end
        end
      join
      if (which != 1) begin
        model_core_reset();
      end else begin
        resolve_interrupted(kind);
      end

      // First pclk cycle after the (last) release
      @(posedge pclk);
      if (which == 0) begin
        access_after_reset($urandom_range(0, 4), 1'b1, 1'b0, "first access after core reset");
        core_refused_first++;
      end else if (which == 1) begin
        access_after_reset($urandom_range(0, 4), 1'b0, 1'b0, "first access after APB reset");
        apb_served_first++;
      end else begin
        access_after_reset($urandom_range(0, 4), 1'b0, 1'b1, "first access after both resets");
      end

      // From the fourth pclk cycle after the release on, every access is served
      access_after_reset($urandom_range(0, 4), 1'b0, 1'b0, "access after the release");
      access_after_reset($urandom_range(0, 4), 1'b0, 1'b0, "second access after the release");
    end
  endtask

  // Access in the first cycle after a reset that started while the bridge was idle. IRQ_FORCE is set before
  // each reset, and no flag is set in these runs, so irq shows whether the reset kept it.
  task automatic quiet_resets();
    for (int i = 0; i < 24; i++) begin
      check_access(1'b1, 12'h000, 32'h0000_0002);
      #($urandom_range(0, 19999) * 0.001);
      if (i % 2 == 0) begin
        rst_n = 1'b0;
        #(reset_length + $urandom_range(0, 9999) * 0.001);
        rst_n = 1'b1;
        model_core_reset();
        @(posedge pclk);
        access_after_reset($urandom_range(0, 4), 1'b1, 1'b0, "first access after a quiet core reset");
        access_after_reset($urandom_range(0, 4), 1'b0, 1'b0, "access after a quiet core reset");
      end else begin
        presetn = 1'b0;
        #(reset_length + $urandom_range(0, 9999) * 0.001);
        presetn = 1'b1;
        @(posedge pclk);
        access_after_reset($urandom_range(0, 4), 1'b0, 1'b0, "first access after a quiet APB reset");
      end
      repeat (8) @(posedge pclk);
      if (irq !== model_irq_force) begin
        fail($sformatf("irq is %b after a quiet reset, IRQ_FORCE %b", irq, model_irq_force));
      end
      check_access(1'b0, 12'h000, 32'd0);
    end
  endtask

  // RUN
  initial begin
    #20000000;
    $display("ERROR: watchdog expired");
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  initial begin
    #0.01;
    power_up();
    $display("test %s seed %0d", test_name, seed);
    if (test_name == "registers") begin
      test_register_map();
      test_status();
      test_set_wins();
      test_bist_registers();
      test_random(3000);
    end else if (test_name == "core_reset") begin
      test_random(100);
      sweep_resets(0);
      quiet_resets();
      test_random(200);
    end else if (test_name == "apb_reset") begin
      test_random(100);
      sweep_resets(1);
      quiet_resets();
      test_random(200);
    end else if (test_name == "bist_first") begin
      test_bist_first();
    end else if (test_name == "both_resets") begin
      test_random(100);
      sweep_resets(2);
      test_random(200);
    end else begin
      fail({"unknown test ", test_name});
    end

    for (int kind = 0; kind < 4; kind++) begin
      if (latency_max[kind] > 0) begin
        $display("FIGURE latency_%0d_min_pclk %0d  (%s, setup phase included)", kind, latency_min[kind],
                 latency_name[kind]);
        $display("FIGURE latency_%0d_max_pclk %0d", kind, latency_max[kind]);
      end
    end
    if (irq_latency_max > 0) begin
      $display("FIGURE irq_latency_min_ps %0d", irq_latency_min);
      $display("FIGURE irq_latency_max_ps %0d", irq_latency_max);
    end
    for (int which = 0; which < 3; which++) begin
      if (phase_hits[which][0] + phase_hits[which][1] + phase_hits[which][2] + phase_hits[which][3] > 0) begin
        $display("reset %0d hit req/ack phases 00:%0d 01:%0d 10:%0d 11:%0d", which, phase_hits[which][0],
                 phase_hits[which][1], phase_hits[which][2], phase_hits[which][3]);
        for (int phase = 0; phase < 4; phase++) begin
          if (phase_hits[which][phase] == 0) fail("a handshake phase was never hit by the reset sweep");
        end
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
