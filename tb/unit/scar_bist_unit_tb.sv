`timescale 1ns/1ps
module scar_bist_unit_tb;

  localparam real CLK_HALF = 3.33335;
  localparam int OPERATIONS = 10240;
  localparam int BACKGROUND_OPERATIONS = 5120;

  // Edges after U, the edge at which the unit's start register loads start
  localparam int HOLD_RISE = 1;
  localparam int ENABLE_RISE = 4;
  localparam int FIRST_LOAD = 7;
  localparam int ENABLE_FALL = 10248;
  localparam int HOLD_FALL = 10251;
  localparam int DONE_RISE = 10315;
  localparam int RECORD_BITS = 15;
  localparam int SCHEDULE_END = DONE_RISE + RECORD_BITS;

  // CLOCK AND INPUTS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic start = 1'b0;
  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #(0.5);
    rst_n = 1'b0;
    #(CLK_HALF - 0.5);
    forever #(CLK_HALF) clk = ~clk;
  end

  // UNIT
  wire hold;
  wire capture;
  logic [63:0] captured;
  wire done;
  wire fail;
  wire record;
  wire bist_en;
  wire bist_men;
  wire bist_wen;
  wire bist_ren;
  wire [8:0] bist_addr;
  wire [63:0] bist_din;

  scar_bist_unit u_unit (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .start     (start),
    .hold      (hold),
    .capture   (capture),
    .captured  (captured),
    .done      (done),
    .fail      (fail),
    .record    (record),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  // RAM WITH ITS FUNCTIONAL PORT
  // Random functional requests reach the RAM through enable registers whose D inputs are ANDed with hold, as in
  // the wrappers. Both clock pins are on the unit's clock.
  logic request_men = 1'b0;
  logic request_wen = 1'b0;
  logic request_ren = 1'b0;
  logic [8:0] request_addr = 9'd0;
  logic [63:0] request_din = 64'd0;
  logic men_q;
  logic wen_q;
  logic ren_q;
  logic [8:0] addr_q;
  logic [63:0] din_q;
  wire [63:0] dout;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
    end else begin
      men_q <= request_men & ~hold;
      wen_q <= request_wen & ~hold;
      ren_q <= request_ren & ~hold;
    end
  end

  always @(posedge clk) begin
    addr_q <= request_addr;
    din_q <= request_din;
  end

  RM_IHPSG13_1P_512x64_c2_bm_bist u_ram (
    .A_CLK       (clk),
    .A_MEN       (men_q),
    .A_WEN       (wen_q),
    .A_REN       (ren_q),
    .A_ADDR      (addr_q),
    .A_DIN       (din_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // Capture register, its clock gate opened by capture
  always @(posedge clk) begin
    if (capture)
      captured <= dout;
  end

  // FAILURES
  int errors = 0;
  int edge_count = 0;

  function automatic void error(input string message);
    errors++;
    if (errors <= 30)
      $display("ERROR at %0.3f ns (edge %0d): %s", $realtime, edge_count, message);
  endfunction

  // MARCH
  // Operation k of March C- with the solid background, then the checkerboard
  function automatic void march_operation(input int k, output bit write, output int address,
                                          output logic [63:0] data);
    int offset;
    int element;
    int step;
    bit ones;
    logic [63:0] background;
    offset = k % BACKGROUND_OPERATIONS;
    if (offset < 512) begin
      address = offset;
      write = 1'b1;
      ones = 1'b0;
    end else if (offset < 4608) begin
      element = (offset - 512) / 1024 + 1;
      step = (offset - 512) % 1024;
      address = (element <= 2) ? step / 2 : 511 - step / 2;
      write = step % 2;
      ones = (element == 1 || element == 3) ? write : !write;
    end else begin
      address = offset - 4608;
      write = 1'b0;
      ones = 1'b0;
    end
    if (k < BACKGROUND_OPERATIONS)
      background = 64'h0;
    else
      background = (address % 2 == 0) ? 64'h5555_5555_5555_5555 : 64'hAAAA_AAAA_AAAA_AAAA;
    data = ones ? ~background : background;
  endfunction

  function automatic bit is_read(input int k);
    bit write;
    int address;
    logic [63:0] data;
    if (k < 0 || k >= OPERATIONS)
      return 1'b0;
    march_operation(k, write, address, data);
    return !write;
  endfunction

  // SCHEDULE STATE
  int unit_start = -1;           // U of the last start since reset, or -1
  bit judge_result = 1'b1;       // fail and record are judged against the bench's own compare
  bit rule_check_on = 1'b1;      // the idle cycles around A_BIST_EN are checked
  int first_operation = -1;      // the bench's own compare: first mismatching read of the test
  logic [14:0] bench_record = 15'h0;
  logic [14:0] received_record = 15'h0;
  logic [8:0] addr_previous;
  logic [63:0] din_previous;
  bit static_known = 1'b0;
  bit shift_mode = 1'b0;
  int tests_checked = 0;

  always @(posedge clk)
    edge_count++;

  function automatic int schedule_position();
    return (unit_start < 0) ? -1 : edge_count - unit_start;
  endfunction

  function automatic bit test_running();
    int r;
    r = schedule_position();
    return r >= 0 && r < SCHEDULE_END;
  endfunction

  // Every output at its idle level; done and fail may hold a finished test's result
  function automatic void check_idle_levels(input string when, input bit done_level, input bit fail_level);
    if (hold !== 1'b0 || bist_en !== 1'b0 || bist_men !== 1'b0 || bist_wen !== 1'b0 || bist_ren !== 1'b0
        || capture !== 1'b0 || record !== 1'b0)
      error($sformatf("%s: hold %b, bist_en %b, men %b, wen %b, ren %b, capture %b, record %b are not all low",
                      when, hold, bist_en, bist_men, bist_wen, bist_ren, capture, record));
    if (done !== done_level || fail !== fail_level)
      error($sformatf("%s: done %b and fail %b, expected %b and %b", when, done, fail, done_level, fail_level));
  endfunction

  // A_BIST_ADDR and A_BIST_DIN hold still while the unit is idle
  function automatic void check_static(input string when);
    if (static_known && (bist_addr !== addr_previous || bist_din !== din_previous))
      error($sformatf("%s: A_BIST_ADDR or A_BIST_DIN changed (0x%03h to 0x%03h, 0x%016h to 0x%016h)", when,
                      addr_previous, bist_addr, din_previous, bist_din));
    addr_previous = bist_addr;
    din_previous = bist_din;
    static_known = 1'b1;
  endfunction

  // The schedule after edge U + r
  function automatic void check_schedule(input int r);
    bit write;
    int address;
    logic [63:0] data;
    int k;
    int j;
    k = r - FIRST_LOAD;
    if (hold !== (r >= HOLD_RISE && r < HOLD_FALL))
      error($sformatf("U+%0d: hold is %b", r, hold));
    if (bist_en !== ((r >= ENABLE_RISE && r < ENABLE_FALL) && !test_mode))
      error($sformatf("U+%0d: bist_en is %b with test_mode %b", r, bist_en, test_mode));
    if (k >= 0 && k < OPERATIONS) begin
      march_operation(k, write, address, data);
      if (bist_men !== 1'b1 || bist_wen !== write || bist_ren !== !write || bist_addr !== address
          || (write && bist_din !== data))
        error($sformatf("U+%0d, operation %0d: men %b wen %b ren %b address %0d din 0x%016h, expected %s of 0x%016h at %0d",
                        r, k, bist_men, bist_wen, bist_ren, bist_addr, bist_din, write ? "a write" : "a read", data,
                        address));
    end else if (bist_men !== 1'b0 || bist_wen !== 1'b0 || bist_ren !== 1'b0) begin
      error($sformatf("U+%0d: men %b wen %b ren %b outside the operations", r, bist_men, bist_wen, bist_ren));
    end
    if (capture !== (is_read(r - FIRST_LOAD - 1)
                     && !(first_operation >= 0 && r >= first_operation + FIRST_LOAD + 2)))
      error($sformatf("U+%0d: capture is %b, the bench's first mismatch being operation %0d", r, capture,
                      first_operation));
    if (r > 0 && done !== (r >= DONE_RISE))
      error($sformatf("U+%0d: done is %b", r, done));
    j = r - DONE_RISE;
    if (j >= 0 && j < RECORD_BITS) begin
      received_record[j] = record;
      if (judge_result && record !== bench_record[j])
        error($sformatf("U+%0d: record bit %0d is %b, expected %b of 0x%04h", r, j, record, bench_record[j],
                        bench_record));
    end else if (record !== 1'b0) begin
      error($sformatf("U+%0d: record is %b outside its transfer", r, record));
    end
    if (judge_result && r > 0 && fail !== (first_operation >= 0 && r >= first_operation + FIRST_LOAD + 3))
      error($sformatf("U+%0d: fail is %b, the bench's first mismatch being operation %0d", r, fail, first_operation));
    static_known = 1'b0;
  endfunction

  // The bench's own compare of the captured word, one cycle before the unit's
  function automatic void bench_compare(input int r);
    bit write;
    int address;
    logic [63:0] data;
    logic [63:0] difference;
    int k;
    k = r - FIRST_LOAD - 2;
    if (!is_read(k) || first_operation >= 0)
      return;
    march_operation(k, write, address, data);
    difference = captured ^ data;
    if (difference === 64'h0)
      return;
    first_operation = k;
    for (int index = 63; index >= 0; index--)
      if (difference[index] !== 1'b0)
        bench_record = {6'(index), 9'(address)};
  endfunction

  always @(negedge clk) begin
    int r;
    r = schedule_position();
    if (!rst_n) begin
      check_idle_levels("in reset", 1'b0, 1'b0);
    end else if (shift_mode) begin
      if (bist_en !== 1'b0)
        error("bist_en is high in shift mode");
    end else if (unit_start < 0) begin
      check_idle_levels("idle after reset", 1'b0, 1'b0);
      check_static("idle after reset");
    end else if (r < SCHEDULE_END) begin
      if (test_mode !== 1'b1)
        bench_compare(r);
      check_schedule(r);
    end else begin
      check_idle_levels($sformatf("idle at U+%0d", r), 1'b1, judge_result ? first_operation >= 0 : fail);
      check_static("idle after a test");
    end
  end

  // RAM IDLE CYCLES
  // No access of either port is performed at the edge before, at or after a change of A_BIST_EN.
  bit bist_en_previous = 1'b0;
  bit access_previous = 1'b0;
  int quiet_edges = 0;

  always @(posedge clk) begin
    bit access;
    access = bist_en ? (bist_men && (bist_wen || bist_ren)) : (men_q && (wen_q || ren_q));
    if (rule_check_on && rst_n) begin
      if (bist_en !== bist_en_previous) begin
        if (access_previous)
          error("access at the edge before a change of A_BIST_EN");
        quiet_edges = 2;
      end
      if (quiet_edges > 0) begin
        if (access)
          error($sformatf("%s access at an edge next to a change of A_BIST_EN", bist_en ? "BIST" : "functional"));
        quiet_edges--;
      end
    end else begin
      quiet_edges = 0;
    end
    bist_en_previous = bist_en;
    access_previous = access;
  end

  // FUNCTIONAL TRAFFIC
  always @(negedge clk) begin
    request_men = $urandom_range(0, 1);
    request_wen = $urandom_range(0, 1);
    request_ren = !request_wen || $urandom_range(0, 3) == 0;
    request_addr = $urandom_range(0, 511);
    request_din = {$urandom(), $urandom()};
  end

  // PLANTED FAULTS
  // Applied to the RAM model's array at the falling edge, after the access of the rising edge.
  localparam int FAULT_NONE = 0;
  localparam int FAULT_STUCK0 = 1;
  localparam int FAULT_STUCK1 = 2;
  localparam int FAULT_RISE = 3;
  localparam int FAULT_FALL = 4;
  localparam int FAULT_DECODER = 5;
  localparam int FAULT_COUPLING = 6;
  localparam int FAULT_BRIDGE = 7;

  int fault_kind = FAULT_NONE;
  int fault_address = 0;
  int fault_other = 0;
  int fault_bit = 0;
  int fault_from = 0;            // first schedule position at which the fault acts
  logic fault_held = 1'bx;
  logic [63:0] fault_shadow [0:1];

  always @(negedge clk) begin
    logic level;
    logic [63:0] low;
    logic [63:0] high;
    if (fault_kind != FAULT_NONE && schedule_position() >= fault_from) begin
      level = u_ram.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit];
      case (fault_kind)
        FAULT_STUCK0, FAULT_STUCK1:
          u_ram.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] <= (fault_kind == FAULT_STUCK1);

        FAULT_RISE, FAULT_FALL: begin
          if (fault_kind == FAULT_RISE && fault_held === 1'b0 && level === 1'b1
              || fault_kind == FAULT_FALL && fault_held === 1'b1 && level === 1'b0)
            u_ram.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] <= fault_held;
          else
            fault_held = level;
        end

        FAULT_DECODER: begin
          low = u_ram.i_SRAM_1P_behavioral_bm_bist.memory[fault_address];
          high = u_ram.i_SRAM_1P_behavioral_bm_bist.memory[fault_other];
          if (low !== fault_shadow[0]) begin
            u_ram.i_SRAM_1P_behavioral_bm_bist.memory[fault_other] <= low;
            high = low;
          end else if (high !== fault_shadow[1]) begin
            u_ram.i_SRAM_1P_behavioral_bm_bist.memory[fault_address] <= high;
            low = high;
          end
          fault_shadow[0] = low;
          fault_shadow[1] = high;
        end

        FAULT_COUPLING: begin
          if (fault_held === 1'b0 && level === 1'b1)
            u_ram.i_SRAM_1P_behavioral_bm_bist.memory[fault_other][fault_bit] <= 1'b1;
          fault_held = level;
        end

        // Bits fault_bit and fault_other of one word short to their AND, which only opposite levels show
        FAULT_BRIDGE: begin
          low = u_ram.i_SRAM_1P_behavioral_bm_bist.memory[fault_address];
          if (low[fault_bit] !== low[fault_other]) begin
            u_ram.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] <= low[fault_bit] & low[fault_other];
            u_ram.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_other] <= low[fault_bit] & low[fault_other];
          end
        end

        default: ;
      endcase
    end
  end

  // STEPS
  task automatic idle(input int cycles);
    repeat (cycles)
      @(negedge clk);
  endtask

  // Raises start for one cycle, so that the unit's start register loads it at the next edge (U)
  int start_count = 0;

  task automatic pulse_start();
    @(negedge clk);
    start = 1'b1;
    if (!test_running()) begin
      start_count++;
      unit_start = edge_count + 1;
      first_operation = -1;
      bench_record = 15'h0;
      received_record = 15'h0;
    end
    @(negedge clk);
    start = 1'b0;
  endtask

  task automatic wait_position(input int position);
    while (schedule_position() < position)
      @(negedge clk);
  endtask

  task automatic run_test(input string name, input int expected_address, input int expected_bit);
    pulse_start();
    wait_position(SCHEDULE_END + 4);
    tests_checked++;
    if (expected_address < 0) begin
      if (first_operation >= 0 || received_record !== 15'h0)
        error($sformatf("%s: the bench saw operation %0d fail and the unit sent record 0x%04h on a good RAM", name,
                        first_operation, received_record));
    end else if (bench_record !== {6'(expected_bit), 9'(expected_address)} || received_record !== bench_record) begin
      error($sformatf("%s: record 0x%04h (address %0d, bit %0d), the bench's compare 0x%04h, the fault's 0x%04h",
                      name, received_record, received_record[8:0], received_record[14:9], bench_record,
                      {6'(expected_bit), 9'(expected_address)}));
    end
    $display("%s: first mismatching operation %0d, record 0x%04h", name, first_operation, received_record);
  endtask

  task automatic plant(input int kind, input int address, input int other, input int bit_index,
                       input int from = 0);
    fault_held = 1'bx;
    fault_shadow[0] = 64'hx;
    fault_shadow[1] = 64'hx;
    fault_address = address;
    fault_other = other;
    fault_bit = bit_index;
    fault_from = from;
    fault_kind = kind;
  endtask

  task automatic core_reset(input int cycles);
    #(1.0);
    rst_n = 1'b0;
    unit_start = -1;
    static_known = 1'b0;
    #(0.1);
    check_idle_levels("as the core reset asserts", 1'b0, 1'b0);
    idle(cycles);
    rst_n = 1'b1;
  endtask

  // SEQUENCE
  initial begin
    #(1.0);
    check_idle_levels("in the power-up reset", 1'b0, 1'b0);
    idle(5);
    rst_n = 1'b1;
    idle(40);

    // SHIFT MODE
    // Shift opens the clock gates and leaves the registers holding whatever the chains bring, so only A_BIST_EN
    // is judged, low throughout, and a core reset follows, as after every scan test.
    shift_mode = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    idle(20);
    scan_en = 1'b0;
    core_reset(5);
    test_mode = 1'b0;
    shift_mode = 1'b0;
    idle(10);

    // TEST_MODE ALONE WHILE IDLE
    test_mode = 1'b1;
    idle(10);
    test_mode = 1'b0;
    idle(10);

    // GOOD RAM, EDGE BY EDGE
    run_test("good RAM", -1, 0);
    idle(100);
    run_test("good RAM again", -1, 0);

    // START WHILE RUNNING
    // The second pulses are loaded at U+3,003, at U+10,250, the last edge with hold high, in the search, and at
    // the last edge of the record transfer.
    fork
      run_test("good RAM with a second start", -1, 0);
      begin
        int count;
        count = start_count;
        wait (start_count > count);
        wait_position(3001);
        pulse_start();
        wait_position(HOLD_FALL - 3);
        pulse_start();
        wait_position(HOLD_FALL + 30);
        pulse_start();
        wait_position(SCHEDULE_END - 3);
        pulse_start();
      end
    join

    // CORE RESET IN A TEST
    pulse_start();
    wait_position(2000 + $urandom_range(0, 6000));
    core_reset(12);
    idle(30);
    run_test("good RAM after a core reset", -1, 0);
    pulse_start();
    wait_position(ENABLE_RISE);
    core_reset(3);
    idle(20);
    pulse_start();
    wait_position(ENABLE_FALL - 1);
    core_reset(3);
    idle(20);

    // TEST_MODE IN A TEST
    // The RAM then leaves the BIST port, so the result is not judged.
    judge_result = 1'b0;
    rule_check_on = 1'b0;
    pulse_start();
    wait_position(700);
    @(posedge clk);
    #(1.0);
    test_mode = 1'b1;
    #(0.1);
    if (bist_en !== 1'b0)
      error("bist_en is not low at once when test_mode rises in a test");
    idle(30);
    #(1.0);
    test_mode = 1'b0;
    #(0.1);
    if (bist_en !== 1'b1)
      error("bist_en does not return when test_mode falls in a test");
    wait_position(ENABLE_FALL + 10);
    test_mode = 1'b1;
    idle(5);
    test_mode = 1'b0;
    wait_position(SCHEDULE_END + 4);
    core_reset(5);
    judge_result = 1'b1;
    rule_check_on = 1'b1;
    idle(20);
    run_test("good RAM after test_mode", -1, 0);

    // PLANTED FAULTS
    // Each is found where the march first reads its cell: M2 for a cell held at 0, M1 for one held at 1, M1 or M3
    // for a falling transition, M1 at the higher address of a decoder fault (every bit), M3 (down) at the lower
    // neighbour of a coupling aggressor, M1 of the checkerboard for a bridge, and M5 for faults planted late.
    plant(FAULT_STUCK0, 300, 300, 62);
    run_test("stuck-at-0", 300, 62);
    plant(FAULT_STUCK1, 45, 45, 41);
    run_test("stuck-at-1", 45, 41);
    plant(FAULT_RISE, 200, 200, 0);
    run_test("rising transition", 200, 0);
    plant(FAULT_FALL, 511, 511, 63);
    run_test("falling transition", 511, 63);
    plant(FAULT_DECODER, 0, 1, 0);
    run_test("address decoder", 1, 0);
    plant(FAULT_COUPLING, 100, 99, 20);
    run_test("coupling", 99, 20);
    plant(FAULT_BRIDGE, 10, 5, 4);
    run_test("bridge of bits 4 and 5", 10, 4);
    plant(FAULT_STUCK1, 7, 7, 3, FIRST_LOAD + 4610);
    run_test("stuck-at-1 from M5", 7, 3);
    plant(FAULT_STUCK0, 511, 511, 1, FIRST_LOAD + 10230);
    run_test("stuck-at-0 at the last read", 511, 1);

    // Two bits of one word flipped before M1 reads it: the lower is recorded
    fault_kind = FAULT_NONE;
    fork
      run_test("two flipped bits", 45, 9);
      begin
        int count;
        count = start_count;
        wait (start_count > count);
        wait_position(FIRST_LOAD + 600);
        @(negedge clk);
        u_ram.i_SRAM_1P_behavioral_bm_bist.memory[45][41] = 1'b1;
        u_ram.i_SRAM_1P_behavioral_bm_bist.memory[45][9] = 1'b1;
      end
    join

    // Two neighbouring words fail in M5, where reads follow each other: the first word is recorded, so the
    // capture register must not load the second
    fork
      run_test("two words failing in M5", 20, 30);
      begin
        int count;
        count = start_count;
        wait (start_count > count);
        wait_position(FIRST_LOAD + 4610);
        @(negedge clk);
        u_ram.i_SRAM_1P_behavioral_bm_bist.memory[20][30] = 1'b1;
        u_ram.i_SRAM_1P_behavioral_bm_bist.memory[21][2] = 1'b1;
      end
    join

    // Two words with stuck bits: word 400 fails first, in M1, with bits 38 and 50 held at 1, and word 100 fails
    // from M2 on, with bit 4 held at 0. Word 100 holds the lower address, the lower bit and, in M5 of the
    // checkerboard, the last mismatch, so only the first failure's record is 400 and bit 38.
    fault_kind = FAULT_NONE;
    fork
      run_test("two words with stuck bits", 400, 38);
      begin
        int count;
        count = start_count;
        wait (start_count > count);
        wait_position(0);
        while (test_running()) begin
          @(negedge clk);
          u_ram.i_SRAM_1P_behavioral_bm_bist.memory[400][38] <= 1'b1;
          u_ram.i_SRAM_1P_behavioral_bm_bist.memory[400][50] <= 1'b1;
          u_ram.i_SRAM_1P_behavioral_bm_bist.memory[100][4] <= 1'b0;
        end
      end
    join

    // A start clears the fail flag and the record, and a good RAM passes again
    plant(FAULT_NONE, 0, 0, 0);
    run_test("good RAM after the faults", -1, 0);
    idle(50);

    $display("FIGURE bist_unit_tests %0d", tests_checked);
    if (errors == 0 && tests_checked == 18)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors, %0d tests checked)", errors, tests_checked);
    $finish;
  end

  initial begin
    #(3.0e6);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
