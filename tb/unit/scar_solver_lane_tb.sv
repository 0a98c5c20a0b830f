`timescale 1ns / 1ps

module scar_solver_lane_tb;

  localparam integer MAX_CHANNELS = 4096;
  localparam integer RECORD_BITS = 4 + 128 + 44 * 56 + 32;
  localparam integer CYCLE_LIMIT = 330;
  localparam integer STALL_LIMIT = 20000;

  // CLOCK AND RESET
  reg clk = 1'b0;
  reg rst_n = 1'b0;
  real period_ns = 7.8125;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // DESIGN UNDER TEST
  reg          abort = 1'b0;
  reg  [31:0]  ridge = 32'h3F80_0000;
  wire         load_ready;
  reg          load_start = 1'b0;
  reg  [6:0]   load_channel = 7'd0;
  reg          sum_valid = 1'b0;
  reg  [55:0]  sum_data = 56'd0;
  wire         result_valid;
  wire [6:0]   result_channel;
  wire [127:0] result_coef;
  wire         result_fault;
  reg          result_ready = 1'b1;

  scar_solver_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .abort          (abort),
    .ridge          (ridge),
    .load_ready     (load_ready),
    .load_start     (load_start),
    .load_channel   (load_channel),
    .sum_valid      (sum_valid),
    .sum_data       (sum_data),
    .result_valid   (result_valid),
    .result_channel (result_channel),
    .result_coef    (result_coef),
    .result_fault   (result_fault),
    .result_ready   (result_ready)
  );

  // VECTORS
  reg [RECORD_BITS-1:0] vectors [0:MAX_CHANNELS-1];
  integer channel_count;
  string  vector_file;
  string  test_name;

  function automatic [31:0] vector_ridge(input integer n);
    vector_ridge = vectors[n][31:0];
  endfunction

  function automatic [55:0] vector_sum(input integer n, input integer entry);
    vector_sum = vectors[n][32 + 56 * entry +: 56];
  endfunction

  function automatic [127:0] vector_coef(input integer n);
    vector_coef = vectors[n][32 + 44 * 56 +: 128];
  endfunction

  function automatic vector_fault(input integer n);
    vector_fault = vectors[n][RECORD_BITS - 4];
  endfunction

  // SCOREBOARD
  integer expected_record [0:127];
  reg     outstanding [0:127];
  integer errors = 0;
  integer checked = 0;
  integer faults_seen = 0;
  integer dropped = 0;
  longint cycle = 0;
  longint last_progress = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // RESULT CHECK
  reg          held_valid = 1'b0;
  reg  [135:0] held_result = 136'd0;
  longint      last_result_cycle = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (held_valid & ~abort) begin
        if (!result_valid) begin
          fail("result withdrawn while result_ready was low");
        end else if ({result_fault, result_channel, result_coef} !== held_result) begin
          fail("result changed while result_ready was low");
        end
      end
      held_valid <= result_valid & ~result_ready & ~abort;
      held_result <= {result_fault, result_channel, result_coef};
      if (result_valid & result_ready & ~abort) begin
        last_progress <= cycle;
        last_result_cycle <= cycle;
        if (!outstanding[result_channel]) begin
          fail($sformatf("result for channel %0d, which is not in the lane", result_channel));
        end else begin
          outstanding[result_channel] <= 1'b0;
          checked <= checked + 1;
          if (result_fault) begin
            faults_seen <= faults_seen + 1;
          end
          if ((result_fault !== vector_fault(expected_record[result_channel]))
              || (result_coef !== vector_coef(expected_record[result_channel]))) begin
            fail($sformatf("record %0d: fault %0d coef %h, expected fault %0d coef %h",
                           expected_record[result_channel], result_fault, result_coef,
                           vector_fault(expected_record[result_channel]),
                           vector_coef(expected_record[result_channel])));
          end
        end
      end
    end
  end

  // RESULT READY
  integer ready_mode = 0;

  initial begin
    forever begin
      @(negedge clk);
      if (ready_mode == 0) begin
        result_ready = 1'b1;
      end else if ($urandom_range(0, 499) == 0) begin
        result_ready = 1'b0;
        repeat ($urandom_range(200, 1500)) @(negedge clk);
      end else begin
        result_ready = ($urandom_range(0, 2) != 0);
      end
    end
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (rst_n && (cycle - last_progress > STALL_LIMIT)) begin
      $display("ERROR: no progress for %0d cycles", STALL_LIMIT);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // DRIVER
  integer sum_gaps = 0;
  integer abort_rate = 0;
  integer worst_average = 0;

  function automatic integer busy_count();
    integer t;
    busy_count = 0;
    for (t = 0; t < 128; t = t + 1) begin
      busy_count = busy_count + outstanding[t];
    end
  endfunction

  task automatic do_abort();
    integer t;
    abort = 1'b1;
    @(negedge clk);
    abort = 1'b0;
    load_start = 1'b0;
    sum_valid = 1'b0;
    if (result_valid) begin
      fail("result_valid high in the cycle after abort");
    end
    for (t = 0; t < 128; t = t + 1) begin
      if (outstanding[t]) begin
        dropped = dropped + 1;
      end
      outstanding[t] = 1'b0;
    end
    if (!load_ready) begin
      fail("lane not ready in the cycle after abort");
    end
  endtask

  function automatic logic abort_now();
    abort_now = (abort_rate != 0) && ($urandom_range(0, abort_rate - 1) == 0);
  endfunction

  // taken stays 0 when an abort drops the channel on its way in.
  task automatic send_channel(input integer n, output logic taken);
    integer entry;
    integer tag;
    taken = 1'b0;
    tag = n % 128;
    // Outside the stream test the request is raised before the lane is ready and held until it is taken.
    if (test_name != "stream") begin
      load_start = 1'b1;
      load_channel = tag[6:0];
    end
    while (!load_ready) begin
      if (abort_now()) begin
        do_abort();
        return;
      end
      @(negedge clk);
    end
    if (outstanding[tag]) begin
      fail("channel tag still in the lane");
    end
    expected_record[tag] = n;
    outstanding[tag] = 1'b1;
    load_start = 1'b1;
    load_channel = tag[6:0];
    @(negedge clk);
    load_start = 1'b0;
    load_channel = 7'dx;
    for (entry = 0; entry < 44; entry = entry + 1) begin
      while ((sum_gaps != 0) && ($urandom_range(0, sum_gaps) == 0)) begin
        sum_valid = 1'b0;
        sum_data = 56'dx;
        @(negedge clk);
      end
      if (abort_now()) begin
        do_abort();
        return;
      end
      sum_valid = 1'b1;
      sum_data = vector_sum(n, entry);
      @(negedge clk);
    end
    sum_valid = 1'b0;
    sum_data = 56'dx;
    taken = 1'b1;
  endtask

  task automatic drain();
    while (busy_count() != 0) begin
      @(negedge clk);
    end
  endtask

  // MAIN
  integer n;
  integer group_start;
  longint group_cycle;
  logic   taken;

  initial begin
    for (n = 0; n < 128; n = n + 1) begin
      outstanding[n] = 1'b0;
      expected_record[n] = 0;
    end
    for (n = 0; n < MAX_CHANNELS; n = n + 1) begin
      vectors[n] = {RECORD_BITS{1'b0}};
    end
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "build/solver/lane_vectors.hex";
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "stream";
    end
    $readmemh(vector_file, vectors);
    channel_count = 0;
    while ((channel_count < MAX_CHANNELS) && (vectors[channel_count][31:0] != 32'd0)) begin
      channel_count = channel_count + 1;
    end
    if (channel_count == 0) begin
      $display("ERROR: no vectors in %s", vector_file);
      $display("BENCH FAIL");
      $finish;
    end
    if (test_name == "random") begin
      sum_gaps = 3;
      ready_mode = 1;
    end else if (test_name == "abort") begin
      sum_gaps = 6;
      ready_mode = 1;
      abort_rate = 3000;
    end else if (test_name != "stream") begin
      $display("ERROR: unknown test %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    group_start = 0;
    group_cycle = cycle;
    ridge = vector_ridge(0);
    for (n = 0; n < channel_count; n = n + 1) begin
      if (vector_ridge(n) != ridge) begin
        drain();
        if ((test_name == "stream") && (n - group_start >= 100)) begin
          if ((last_result_cycle - group_cycle) / (n - group_start) > worst_average) begin
            worst_average = (last_result_cycle - group_cycle) / (n - group_start);
          end
          $display("ridge %h: %0d channels, %0d cycles a channel", ridge, n - group_start,
                   (last_result_cycle - group_cycle) / (n - group_start));
        end
        ridge = vector_ridge(n);
        group_start = n;
        group_cycle = cycle;
      end
      send_channel(n, taken);
    end
    drain();
    if ((test_name == "stream") && (n - group_start >= 100)) begin
      if ((last_result_cycle - group_cycle) / (n - group_start) > worst_average) begin
        worst_average = (last_result_cycle - group_cycle) / (n - group_start);
      end
      $display("ridge %h: %0d channels, %0d cycles a channel", ridge, n - group_start,
               (last_result_cycle - group_cycle) / (n - group_start));
    end
    repeat (20) @(negedge clk);

    $display("test %s: %0d results checked, %0d faults, %0d dropped by abort, %0d errors", test_name, checked,
             faults_seen, dropped, errors);
    if (test_name == "stream") begin
      $display("worst group average %0d cycles a channel (limit %0d)", worst_average, CYCLE_LIMIT);
      if (worst_average > CYCLE_LIMIT) begin
        fail("throughput below target");
      end
    end
    if ((checked + dropped != channel_count) && (abort_rate == 0)) begin
      fail($sformatf("%0d channels sent, %0d results", channel_count, checked));
    end
    if ((errors == 0) && (checked > 0)) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
