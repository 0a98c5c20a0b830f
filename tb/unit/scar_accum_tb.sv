`timescale 1ns/1ps

package accum_tb_pkg;

  longint unsigned refit_sums [128][44];
  int              errors = 0;
  int              next_load = 0;
  int              loads = 0;
  int              checked_sums = 0;
  int              faults = 0;
  logic [31:0]     refit_ridge = 32'h3F80_0000;

  function automatic bit fault_channel(int channel);
    return (channel % 41) == 7;
  endfunction

  // Stand-in solution: eight 16-bit values that depend on every bank and on the channel
  function automatic logic [127:0] solution(int channel, longint unsigned sums [44]);
    logic [127:0] coef;
    for (int i = 0; i < 8; i++) begin
      coef[16*i +: 16] = sums[36+i][15:0] ^ sums[4*i+1][27:12] ^ sums[(5*i+3)%36][47:32] ^ 16'(channel * 8 + i);
    end
    if (fault_channel(channel)) begin
      coef = '0;
    end
    return coef;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, text);
    end
  endfunction

endpackage

// Stand-in solver lane: checks the order and contents of the sums and the ridge of the refit's start, and answers
// after a varying delay
module scar_solver_lane (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         abort,
  input  wire [31:0]  ridge,
  output wire         load_ready,
  input  wire         load_start,
  input  wire [6:0]   load_channel,
  input  wire         sum_valid,
  input  wire [55:0]  sum_data,
  output wire         result_valid,
  output wire [6:0]   result_channel,
  output wire [127:0] result_coef,
  output wire         result_fault,
  input  wire         result_ready
);
  import accum_tb_pkg::*;

  typedef enum {IDLE, LOAD, SOLVE, RESULT} state_t;
  state_t          state = IDLE;
  int              channel;
  int              count;
  int              delay;
  longint unsigned sums [44];
  logic [127:0]    coef;

  assign load_ready     = (state == IDLE) && rst_n && !abort;
  assign result_valid   = (state == RESULT);
  assign result_channel = 7'(channel);
  assign result_coef    = coef;
  assign result_fault   = fault_channel(channel);

  always @(posedge clk) begin
    if (!rst_n || abort) begin
      state <= IDLE;
    end else begin
      if (sum_valid && state != LOAD) begin
        fail("sum delivered to a lane that is not loading");
      end
      if ((state == LOAD || state == SOLVE) && ridge !== refit_ridge) begin
        fail($sformatf("channel %0d sees ridge %08h, the refit started with %08h", channel, ridge, refit_ridge));
      end
      case (state)
        IDLE: begin
          if (load_start) begin
            if (load_channel != 7'(next_load)) begin
              fail($sformatf("channel %0d loaded, expected %0d", load_channel, next_load));
            end
            next_load = (next_load + 1) % 128;
            loads++;
            channel <= load_channel;
            count   <= 0;
            state   <= LOAD;
          end
        end
        LOAD: begin
          if (sum_valid) begin
            longint unsigned expected;
            expected = refit_sums[channel][count] & 56'hFFFFFFFFFFFFFF;
            checked_sums++;
            if (56'(sum_data) != 56'(expected)) begin
              fail($sformatf("channel %0d entry %0d sum %014h, expected %014h", channel, count, sum_data, expected));
            end
            sums[count] = {{8{sum_data[55]}}, sum_data};
            if (count == 43) begin
              coef  <= solution(channel, sums);
              delay <= 80 + (channel * 37) % 160;
              state <= SOLVE;
            end
            count <= count + 1;
          end
        end
        SOLVE: begin
          if (delay == 0) begin
            state <= RESULT;
          end
          delay <= delay - 1;
        end
        RESULT: begin
          if (result_ready) begin
            faults += fault_channel(channel);
            state <= IDLE;
          end
        end
      endcase
    end
  end
endmodule

module scar_accum_tb;
  import accum_tb_pkg::*;

  // CLOCK AND RESET
  real      period_ns = 7.8125;
  reg       clk = 1'b0;
  reg       rst_n = 1'b0;
  longint   cycle = 0;
  string    test = "all";
  int       seed = 1;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    if ($value$plusargs("test=%s", test)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // REGISTERS
  // The test process writes the *_set copies at a falling edge, an always block drives the design from them.
  reg         enable = 1'b0;
  reg [6:0]   window_len = 7'd64;
  reg [255:0] exp_table = '0;
  reg [31:0]  ridge = 32'h3F800000;
  bit         enable_set = 0;
  bit [31:0]  ridge_set = 32'h3F800000;
  bit [6:0]   window_len_set = 7'd64;
  bit [255:0] exp_table_set = '0;
  bit         rx_set = 0;
  bit         rx_kept_set = 0;
  bit         rx_pulse_set = 0;
  bit         rx_train_end_set = 0;
  bit         rx_cut_set = 0;
  bit         framing_set = 0;
  bit         read_set = 0;
  bit [8:0]   read_index_set = 0;

  always @(posedge clk) begin
    enable           <= enable_set;
    ridge            <= ridge_set;
    window_len       <= window_len_set;
    exp_table        <= exp_table_set;
    rx_frame_end     <= rx_set;
    rx_frame_kept    <= rx_set & rx_kept_set;
    rx_overrun       <= rx_set & ~rx_kept_set & ~rx_cut_set;
    rx_pulse         <= rx_set & rx_pulse_set;
    rx_train_end     <= rx_set & rx_train_end_set;
    rx_framing_error <= framing_set | (rx_set & rx_cut_set);
    coef_rd_req      <= read_set;
    coef_rd_index    <= read_index_set;
  end

  // STALL
  // 0 none, 1 random with stall_percent, 2 random stretches, 3 a long stall from the last phase of every frame,
  // 4 a stall from phase 2 of channel hold_channel that lasts until the mode changes
  int  stall_mode = 0;
  int  hold_channel = 0;
  int  stall_percent = 33;
  int  stretch = 0;
  reg  stall = 1'b0;

  always @(posedge clk) begin
    case ($test$plusargs("nostall") ? 0 : stall_mode)
      1: stall <= ($urandom % 100) < stall_percent;
      2: begin
        if (stretch > 0) begin
          stretch <= stretch - 1;
          stall   <= 1'b1;
        end else if ($urandom % 40 == 0) begin
          stretch <= $urandom % 60;
          stall   <= 1'b1;
        end else begin
          stall <= 1'b0;
        end
      end
      3: begin
        if (stretch > 0) begin
          stretch <= stretch - 1;
          stall   <= 1'b1;
        end else if (slot_active && slot_channel == 7'd127 && slot_phase == 3'd7 && !stall) begin
          stretch <= 40;
          stall   <= 1'b1;
        end else begin
          stall <= 1'b0;
        end
      end
      4: stall <= stall | (slot_active && slot_channel == 7'(hold_channel) && slot_phase == 3'd1);
      default: stall <= 1'b0;
    endcase
  end

  // SAMPLE PATH STAND-IN
  reg          rx_frame_end = 0;
  reg          rx_frame_kept = 0;
  reg          rx_overrun = 0;
  reg          rx_framing_error = 0;
  reg          rx_pulse = 0;
  reg          rx_train_end = 0;
  reg          slot_active = 0;
  reg  [6:0]   slot_channel = 0;
  reg  [2:0]   slot_phase = 0;
  reg          proc_start = 0;
  reg          proc_done = 0;
  reg  [143:0] bcast_x = 0;
  reg  [6:0]   bcast_channel = 0;

  logic [143:0] frame_x [4][128];
  int           kept_count = 0;
  int           available_count = 0;
  int           started_count = 0;
  int           done_count = 0;
  int           gap = 3;
  int           frame_read = 0;

  always @(posedge clk) begin
    available_count <= kept_count;
  end

  always @(posedge clk) begin
    proc_start <= 1'b0;
    proc_done  <= 1'b0;
    if (!stall) begin
      if (slot_active) begin
        slot_phase <= slot_phase + 3'd1;
        if (slot_phase == 3'd7) begin
          if (slot_channel == 7'd127) begin
            slot_active  <= 1'b0;
            slot_channel <= 7'd0;
            proc_done    <= 1'b1;
            done_count   <= done_count + 1;
            gap          <= 0;
          end else begin
            slot_channel  <= slot_channel + 7'd1;
            bcast_x       <= frame_x[frame_read % 4][slot_channel + 7'd1];
            bcast_channel <= slot_channel + 7'd1;
          end
        end
      end else if (available_count > started_count && gap >= 1) begin
        slot_active   <= 1'b1;
        slot_phase    <= 3'd0;
        slot_channel  <= 7'd0;
        proc_start    <= 1'b1;
        frame_read    <= started_count;
        started_count <= started_count + 1;
        bcast_x       <= frame_x[started_count % 4][0];
        bcast_channel <= 7'd0;
      end else if (gap < 3) begin
        gap <= gap + 1;
      end
    end
  end

  function automatic logic [15:0] random_sample(int channel, int index);
    int choice = $urandom % 16;
    if (index > 0 && ((channel + index) % 13 == 0)) begin
      return 16'd0;
    end
    if (choice == 0) begin
      return 16'h8000;
    end
    if (choice == 1) begin
      return 16'h7FFF;
    end
    return 16'($urandom);
  endfunction

  // One received frame: kept if a buffer half is free, otherwise dropped as an overrun, or dropped when cut short
  task automatic receive(int delay, bit pulse, bit train_end, bit drop = 0, bit cut = 0);
    bit kept;
    repeat (delay) @(posedge clk);
    @(negedge clk);
    kept = (kept_count - done_count) < 2 && !drop && !cut;
    if (kept) begin
      for (int c = 0; c < 128; c++) begin
        for (int i = 0; i < 9; i++) begin
          frame_x[kept_count % 4][c][16*i +: 16] = random_sample(c, i);
        end
      end
      kept_count = kept_count + 1;
    end
    rx_set           = 1;
    rx_kept_set      = kept;
    rx_pulse_set     = pulse;
    rx_train_end_set = train_end;
    rx_cut_set       = cut;
    @(negedge clk);
    rx_set     = 0;
    rx_cut_set = 0;
  endtask

  task automatic wait_idle();
    while (kept_count != done_count || slot_active) @(posedge clk);
    repeat (8) @(posedge clk);
  endtask

  // DESIGN
  wire        acc_enable;
  wire        acc_first;
  wire [2:0]  acc_shift;
  wire [10:0] sum_read;
  wire [8:0]  sum_address_west;
  wire [8:0]  sum_address_east;
  wire [615:0] lane_sum_data;
  wire [10:0] lane_busy;
  wire        coef_write_valid;
  wire [6:0]  coef_write_channel;
  wire [127:0] coef_write_data;
  wire        coef_write_ready;
  wire        coef_write_done;
  wire        refit_running;
  wire        refit_done;
  wire        solve_fault;
  wire        refit_start;
  wire [127:0] coef_words;
  reg         coef_rd_req = 0;
  reg  [8:0]  coef_rd_index = 0;
  reg         bist_start = 0;
  wire        store_bist_done;
  wire        frame_dropped;

  wire        coef_rd_ack;
  wire [31:0] coef_rd_data;
  wire        active_set;
  wire [1:0]  set_valid;
  wire [5:0]  status_event;
  wire        refit_busy;
  wire [31:0] refit_cycles;

  genvar bank;
  generate
    for (bank = 0; bank < 11; bank = bank + 1) begin : g_lane
      scar_gram_lane #(.LANE(bank)) u_lane (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .stall         (stall),
        .slot_active   (slot_active),
        .slot_phase    (slot_phase),
        .bcast_x       (bcast_x),
        .bcast_channel (bcast_channel),
        .acc_enable    (acc_enable),
        .acc_first     (acc_first),
        .acc_shift     (acc_shift),
        .sum_read      (sum_read[bank]),
        .sum_address   (bank < 6 ? sum_address_west : sum_address_east),
        .sum_data      (lane_sum_data[56*bank +: 56]),
        .busy          (lane_busy[bank]),
        .bist_start    (bist_start),
        .bist_done     (),
        .bist_fail     (),
        .bist_record   ()
      );
    end
  endgenerate

  scar_refit #(.SOLVER_LANES(3)) u_refit (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .enable             (enable),
    .ridge              (ridge),
    .refit_start        (refit_start),
    .lane_busy          (lane_busy),
    .sum_read           (sum_read),
    .sum_address_west   (sum_address_west),
    .sum_address_east   (sum_address_east),
    .lane_sum_data      (lane_sum_data),
    .coef_write_valid   (coef_write_valid),
    .coef_write_channel (coef_write_channel),
    .coef_write_data    (coef_write_data),
    .coef_write_ready   (coef_write_ready),
    .coef_write_done    (coef_write_done),
    .refit_running      (refit_running),
    .refit_done         (refit_done),
    .solve_fault        (solve_fault)
  );

  scar_coef_store u_store (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .stall              (stall),
    .enable             (enable),
    .slot_active        (slot_active),
    .slot_phase         (slot_phase),
    .slot_channel       (slot_channel),
    .proc_start         (proc_start),
    .coef_words         (coef_words),
    .refit_start        (refit_start),
    .refit_done         (refit_done),
    .coef_write_valid   (coef_write_valid),
    .coef_write_channel (coef_write_channel),
    .coef_write_data    (coef_write_data),
    .coef_write_ready   (coef_write_ready),
    .coef_write_done    (coef_write_done),
    .coef_rd_req        (coef_rd_req),
    .coef_rd_index      (coef_rd_index),
    .coef_rd_ack        (coef_rd_ack),
    .coef_rd_data       (coef_rd_data),
    .active_set         (active_set),
    .set_valid          (set_valid),
    .bist_start         (bist_start),
    .bist_done          (store_bist_done),
    .bist_fail          (),
    .bist_record        ()
  );

  scar_control u_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .enable           (enable),
    .window_len       (window_len),
    .exp_table        (exp_table),
    .rx_frame_end     (rx_frame_end),
    .rx_frame_kept    (rx_frame_kept),
    .rx_overrun       (rx_overrun),
    .rx_framing_error (rx_framing_error),
    .rx_pulse         (rx_pulse),
    .rx_train_end     (rx_train_end),
    .proc_start       (proc_start),
    .proc_done        (proc_done),
    .acc_enable       (acc_enable),
    .acc_first        (acc_first),
    .acc_shift        (acc_shift),
    .refit_start      (refit_start),
    .refit_running    (refit_running),
    .refit_done       (refit_done),
    .solve_fault      (solve_fault),
    .status_event     (status_event),
    .frame_dropped    (frame_dropped),
    .refit_busy       (refit_busy),
    .refit_cycles     (refit_cycles)
  );

  // RULE MODEL
  // Trains are numbered here, where the design marks a train's first kept frame instead.
  typedef struct {
    bit candidate;
    int shift;
    int train;
    bit close;
  } tag_t;

  int              offset = 64;
  bit              in_train = 0;
  int              pulses = 0;
  int              train_number = 0;
  int              train_kept [int];
  tag_t            tags [$];
  tag_t            current;
  bit              current_valid = 0;
  int              decision [int];
  bit              accumulated [int];
  bit              model_running = 0;
  longint unsigned sums [128][44];
  longint          expect_start_cycle = -1;
  int              expected_event [6];
  int              seen_event [6];
  int              expected_dropped = 0;
  int              seen_dropped = 0;
  int              expected_refits = 0;
  int              frames_accumulated = 0;
  bit              expect_acc;
  bit              expect_first;
  int              expect_shift;
  bit              check_acc = 0;
  logic [127:0]    set_data [2][128];
  bit              set_is_valid [2];
  int              active = 0;
  bit              waiting = 0;
  longint          start_cycle;
  int              refits_done = 0;

  function automatic int entry_first(int g);
    int index = 0;
    for (int i = 1; i <= 8; i++) begin
      for (int j = i; j <= 8; j++) begin
        if (index == g) return i;
        index++;
      end
    end
    return g - 35;
  endfunction

  function automatic int entry_second(int g);
    int index = 0;
    for (int i = 1; i <= 8; i++) begin
      for (int j = i; j <= 8; j++) begin
        if (index == g) return j;
        index++;
      end
    end
    return 0;
  endfunction

  function automatic void model_receive(bit kept, bit pulse, bit train_end, bit cut);
    bit   frame_train;
    tag_t tag;
    int   exponent;
    if (enable && pulse && !in_train) begin
      in_train = 1;
      train_number++;
      pulses = 1;
      train_kept[train_number] = 0;
    end else if (enable && pulse && in_train) begin
      if (pulses >= 2048) begin
        expected_event[4]++;
      end
      if (pulses <= 2048) begin
        pulses++;
      end
    end
    offset = pulse ? 0 : (offset >= 64 ? 64 : offset + 1);
    frame_train = enable && in_train;
    exponent = exp_table[4*(offset % 64) +: 4];
    tag.candidate = frame_train && offset < window_len && exponent[3] && pulses <= 2048;
    tag.shift = exponent % 8;
    tag.train = frame_train ? train_number : -1;
    tag.close = frame_train && train_end;
    if (!kept) begin
      expected_dropped++;
      if (cut) begin
        expected_event[5]++;
      end else begin
        expected_event[1]++;
      end
    end else begin
      tags.push_back(tag);
      if (frame_train) begin
        train_kept[train_number] = 1;
      end
    end
    if (frame_train && train_end) begin
      in_train = 0;
      if (!kept && train_kept[train_number]) begin
        if (tags.size() > 0) begin
          tags[tags.size()-1].close = 1;
        end else if (current_valid && current.train == train_number) begin
          current.close = 1;
        end else if (accumulated.exists(train_number)) begin
          model_refit_start(1);
        end
      end
    end
  endfunction

  function automatic void model_refit_start(int delay);
    expect_start_cycle = cycle + delay;
    expected_refits++;
    model_running = 1;
    for (int c = 0; c < 128; c++) begin
      for (int g = 0; g < 44; g++) begin
        refit_sums[c][g] = sums[c][g];
      end
    end
  endfunction

  function automatic void model_proc_start();
    current = tags.pop_front();
    current_valid = 1;
    if (waiting) begin
      active = 1 - active;
      waiting = 0;
    end
    expect_acc = 0;
    if (enable && current.candidate) begin
      if (!decision.exists(current.train)) begin
        decision[current.train] = model_running ? 2 : 1;
        if (model_running) begin
          expected_event[2]++;
        end
      end
      expect_acc = decision[current.train] == 1;
    end
    expect_first = !accumulated.exists(current.train);
    expect_shift = current.shift;
    check_acc = 1;
    if (expect_acc) begin
      accumulated[current.train] = 1;
      frames_accumulated++;
      for (int c = 0; c < 128; c++) begin
        for (int g = 0; g < 44; g++) begin
          longint a = longint'($signed(frame_x[frame_read % 4][c][16*entry_first(g) +: 16]));
          longint b = longint'($signed(frame_x[frame_read % 4][c][16*entry_second(g) +: 16]));
          longint product = (a * b) <<< current.shift;
          sums[c][g] = ((expect_first ? 64'd0 : sums[c][g]) + product) & 64'h00FFFFFFFFFFFFFF;
        end
      end
    end
  endfunction

  function automatic void model_proc_done();
    if (current_valid && current.close && accumulated.exists(current.train) && enable) begin
      model_refit_start(1);
    end
    current_valid = 0;
  endfunction

  function automatic void model_disable();
    in_train = 0;
    foreach (tags[i]) begin
      tags[i].candidate = 0;
      tags[i].close = 0;
      tags[i].train = -1;
    end
    current.close = 0;
    current.train = -1;
    decision.delete();
    accumulated.delete();
    model_running = 0;
    set_is_valid[0] = 0;
    set_is_valid[1] = 0;
    waiting = 0;
  endfunction

  function automatic logic [127:0] model_words(int channel);
    if (enable && set_is_valid[active]) begin
      return set_data[active][channel];
    end
    return '0;
  endfunction

  // CHECKS PER CYCLE
  logic [127:0] slot_words;
  int           slot_checks = 0;
  int           stalled_reads = 0;
  int           stalled_capture_reads = 0;
  int           close_cases [3];
  bit           enable_q = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (active_set != 1'(active) || set_valid != {set_is_valid[1], set_is_valid[0]}) begin
        fail($sformatf("set state %0d/%02b, expected %0d/%0d%0d", active_set, set_valid, active,
                       set_is_valid[1], set_is_valid[0]));
      end
      if (check_acc) begin
        check_acc = 0;
        if (acc_enable != expect_acc) begin
          fail($sformatf("acc_enable %0d, expected %0d", acc_enable, expect_acc));
        end else if (expect_acc && (acc_first != expect_first || acc_shift != 3'(expect_shift))) begin
          fail($sformatf("acc_first/shift %0d/%0d, expected %0d/%0d", acc_first, acc_shift, expect_first,
                         expect_shift));
        end
      end
      if (refit_start != (cycle == expect_start_cycle)) begin
        fail($sformatf("refit_start %0d, expected at cycle %0d", refit_start, expect_start_cycle));
      end
      if (refit_start) begin
        start_cycle = cycle;
        next_load = 0;
        refit_ridge = ridge;
        if (enable) begin
          set_is_valid[1-active] = 0;
          waiting = 0;
        end
      end
      if (proc_start) begin
        model_proc_start();
      end
      if (proc_done) begin
        model_proc_done();
      end
      if (rx_frame_end) begin
        model_receive(rx_frame_kept, rx_pulse, rx_train_end, rx_framing_error);
      end
      if (refit_done) begin
        if (!model_running) begin
          fail("refit done without a running refit");
        end
        for (int c = 0; c < 128; c++) begin
          set_data[1-active][c] = solution(c, refit_sums[c]);
        end
        set_is_valid[1-active] = 1;
        waiting = 1;
        model_running = 0;
        refits_done++;
        expected_event[0]++;
        start_cycle = cycle - start_cycle;
      end
      if (!enable) begin
        set_is_valid[0] = 0;
        set_is_valid[1] = 0;
        waiting = 0;
        model_running = 0;
      end
      if (enable_q && !enable) begin
        model_disable();
      end
      enable_q <= enable;
      for (int i = 0; i < 6; i++) begin
        seen_event[i] += status_event[i];
      end
      seen_dropped += frame_dropped;

      // Prefetched words, at the slot's first edge and the four sampling edges
      if (slot_active && !stall && slot_phase == 3'd0) begin
        slot_words = model_words(slot_channel);
      end
      if (slot_active && !stall && slot_phase >= 3'd4) begin
        slot_checks++;
        if (coef_words != slot_words) begin
          fail($sformatf("coef_words of channel %0d: %032h, expected %032h", slot_channel, coef_words, slot_words));
        end
      end
      if (u_store.other_done && !u_store.other_wen_q && stall) begin
        stalled_reads++;
        if (u_store.word0_done_q || u_store.word1_done_q) begin
          stalled_capture_reads++;
        end
      end
      close_cases[0] += u_control.close_waiting;
      close_cases[1] += u_control.close_current;
      close_cases[2] += u_control.close_now;
    end
  end

  // First free solver lane
  always @(posedge clk) begin
    for (int l = 0; l < 3; l++) begin
      if (u_refit.load_start[l]) begin
        for (int k = 0; k < l; k++) begin
          if (u_refit.load_ready[k]) begin
            fail($sformatf("channel given to solver lane %0d while lane %0d was free", l, k));
          end
        end
      end
    end
  end

  // COEF READS
  int apb_reads = 0;
  bit apb_run = 0;

  initial begin
    forever begin
      @(posedge clk);
      if (apb_run && rst_n && ($urandom % 23 == 0)) begin
        int           index;
        logic [127:0] words;
        logic [31:0]  value_at_request;
        logic [31:0]  value_at_ack;
        int           wait_cycles;
        index = $urandom % 512;
        words = model_words(index / 4);
        value_at_request = words[32*(index % 4) +: 32];
        wait_cycles = 0;
        @(negedge clk);
        read_set       = 1;
        read_index_set = 9'(index);
        @(negedge clk);
        read_set = 0;
        while (!coef_rd_ack) begin
          @(negedge clk);
          wait_cycles++;
          if (wait_cycles > 40) begin
            fail("COEF read not acknowledged");
            break;
          end
        end
        words = model_words(index / 4);
        value_at_ack = words[32*(index % 4) +: 32];
        if (coef_rd_data != value_at_request && coef_rd_data != value_at_ack) begin
          fail($sformatf("COEF[%0d] = %08h, expected %08h", index, coef_rd_data, value_at_ack));
        end
        apb_reads++;
      end
    end
  end

  // SCENARIOS
  task automatic set_window(int length, int seed_table);
    @(negedge clk);
    window_len_set = 7'(length);
    for (int t = 0; t < 64; t++) begin
      exp_table_set[4*t +: 4] = 4'((t < length && ((t + seed_table) % 5 != 3)) ? 8 + (t * 3 + seed_table) % 8 : 0);
    end
  endtask

  task automatic wait_refit();
    int timeout = 0;
    while ((model_running || refit_running) && timeout < 100000) begin
      @(posedge clk);
      timeout++;
    end
    if (timeout >= 100000) begin
      fail("refit did not finish");
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic check_refit_cycles();
    if (refit_cycles != 32'(start_cycle)) begin
      fail($sformatf("REFIT_CYCLES %0d, expected %0d", refit_cycles, start_cycle));
    end
  endtask

  // A train of frames spaced to be processed without loss
  task automatic train(int frames, int pulse_every, int spacing);
    for (int f = 0; f < frames; f++) begin
      receive(spacing, f % pulse_every == 0, f == frames - 1);
    end
  endtask

  task automatic scenario_accumulate();
    $display("scenario accumulate");
    set_window(12, 1);
    @(negedge clk);
    enable_set = 1;
    stall_mode = 1;
    apb_run = 1;
    receive(50, 0, 0);
    train(14, 6, 1700);
    wait_idle();

    // RIDGE written while the refit runs, which must go on with the value of its start
    repeat (3000) @(posedge clk);
    if (!refit_running) begin
      fail("no refit running when RIDGE is written");
    end
    @(negedge clk);
    ridge_set = 32'h5380_0000;
    wait_refit();
    check_refit_cycles();
    receive(50, 0, 0);
    receive(1700, 0, 0);
    wait_idle();

    // Second train under long stall stretches, new coefficients active for its first frame
    stall_mode = 2;
    set_window(5, 2);
    train(7, 3, 2600);
    wait_idle();
    wait_refit();
    check_refit_cycles();
    receive(60, 1, 0);
    wait_idle();
  endtask

  task automatic scenario_control();
    $display("scenario control");
    set_window(8, 1);
    @(negedge clk);
    enable_set = 1;
    stall_mode = 1;
    apb_run = 1;

    // Train-end in a dropped frame while the last kept frame waits
    receive(40, 1, 0);
    receive(1100, 0, 0);
    receive(30, 0, 0);
    receive(30, 0, 1);
    wait_idle();
    wait_refit();

    // SHORT_GAP: a pulse in the frame right value_at_ack the train end
    receive(40, 1, 0);
    receive(1700, 0, 1);
    receive(1700, 1, 0);
    receive(1700, 0, 0);
    receive(1700, 0, 1);
    wait_idle();
    wait_refit();

    // Train-end in a dropped frame while the last kept frame is processed
    receive(40, 1, 0);
    receive(1100, 0, 0);
    while (started_count != kept_count) @(posedge clk);
    receive(20, 0, 1, 1);
    wait_idle();
    wait_refit();

    // Train-end in a dropped frame value_at_ack the last kept frame is done
    receive(40, 1, 0);
    receive(1700, 0, 0);
    wait_idle();
    receive(20, 0, 1, 1);
    wait_idle();
    wait_refit();

    // Long stall over the last write-backs of the closing frame, when the refit starts
    stall_mode = 3;
    receive(40, 1, 0);
    receive(1100, 0, 1);
    wait_idle();
    stall_mode = 1;
    wait_refit();

    // Train-end outside a train, and a train with no candidate frame
    receive(40, 0, 1);
    @(negedge clk);
    window_len_set = 7'd1;
    exp_table_set[3:0] = 4'd0;
    receive(1700, 1, 1);
    wait_idle();
    set_window(8, 1);

    // ENABLE cleared during a refit, then during a train
    receive(40, 1, 0);
    receive(1700, 0, 1);
    wait_idle();
    repeat (900) @(posedge clk);
    @(negedge clk);
    enable_set = 0;
    repeat (50) @(posedge clk);
    @(negedge clk);
    enable_set = 1;
    receive(40, 0, 0);
    receive(1700, 1, 0);
    receive(1700, 0, 0);
    repeat (500) @(posedge clk);
    @(negedge clk);
    enable_set = 0;
    receive(1700, 0, 1);
    @(negedge clk);
    enable_set = 1;
    receive(1700, 0, 0);
    receive(1700, 1, 1);
    wait_idle();
    wait_refit();
    receive(40, 0, 0);
    wait_idle();

    // PULSE_LIMIT: 2,051 pulses in one train, most of them in dropped frames
    stall_mode = 0;
    receive(40, 1, 0);
    receive(20, 0, 0);
    for (int p = 0; p < 2049; p++) begin
      receive(18, 1, 0);
    end
    receive(18, 0, 0);
    wait_idle();
    receive(10, 0, 0);
    receive(1100, 0, 1);
    wait_idle();
    wait_refit();

    // Framing errors are passed on, and a frame cut short is dropped without an overrun
    @(negedge clk);
    framing_set = 1;
    @(negedge clk);
    framing_set = 0;
    expected_event[5]++;
    receive(40, 0, 0, 0, 1);
    receive(1100, 0, 0);
    wait_idle();
    repeat (4) @(posedge clk);
  endtask

  // A self-test started while the stall holds the second prefetch read of channel 56, in the second
  // accumulated frame of a train, so that it also holds a lane's read of entry 0. The hold cancels both.
  // The channel must then take no coefficient, and the next train's refit must see none of the lanes'
  // cancelled read-modify-writes.
  task automatic scenario_hold();
    int timeout;
    $display("scenario hold");
    set_window(8, 1);
    @(negedge clk);
    enable_set = 1;
    stall_mode = 0;
    apb_run = 0;

    // Active set
    receive(40, 1, 0);
    receive(1100, 0, 1);
    wait_idle();
    wait_refit();
    receive(40, 0, 0);
    wait_idle();

    // Stall in phase 2 of the channel, ENABLE cleared, then the test
    receive(40, 1, 0);
    wait_idle();
    hold_channel = 56;
    stall_mode = 4;
    receive(40, 0, 0);
    while (!stall) @(posedge clk);
    repeat (20) @(posedge clk);
    @(negedge clk);
    enable_set = 0;
    repeat (40) @(posedge clk);
    @(negedge clk);
    bist_start = 1;
    @(negedge clk);
    bist_start = 0;
    timeout = 0;
    while (store_bist_done !== 1'b1 && timeout < 20000) begin
      @(posedge clk);
      timeout++;
    end
    if (store_bist_done !== 1'b1) begin
      fail("self-test did not finish");
    end
    repeat (40) @(posedge clk);
    slot_words = '0;
    @(negedge clk);
    stall_mode = 0;
    wait_idle();

    // A new train after the test, from the first term of every entry
    @(negedge clk);
    enable_set = 1;
    receive(40, 1, 0);
    receive(1100, 0, 0);
    receive(1100, 0, 1);
    wait_idle();
    wait_refit();
    receive(40, 0, 0);
    wait_idle();
    apb_run = 1;
  endtask

  initial begin
    int watchdog_cycles;
    for (int c = 0; c < 128; c++) begin
      set_data[0][c] = '0;
      set_data[1][c] = '0;
    end
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    if (test == "all" || test == "accumulate") begin
      scenario_accumulate();
    end
    if (test == "all" || test == "control") begin
      scenario_control();
    end
    if (test == "all" || test == "hold") begin
      scenario_hold();
    end
    apb_run = 0;
    repeat (60) @(posedge clk);

    expected_event[3] = faults;
    for (int i = 0; i < 6; i++) begin
      if (seen_event[i] != expected_event[i]) begin
        fail($sformatf("status event %0d seen %0d times, expected %0d", i, seen_event[i], expected_event[i]));
      end
    end
    if (seen_dropped != expected_dropped) begin
      fail($sformatf("dropped-frame event seen %0d times, expected %0d", seen_dropped, expected_dropped));
    end
    if (refits_done != expected_refits - (test == "control" || test == "all" ? 1 : 0)) begin
      $display("note: %0d refits done of %0d started", refits_done, expected_refits);
    end
    $display("FIGURE frames_accumulated %0d", frames_accumulated);
    $display("FIGURE refits %0d", refits_done);
    $display("FIGURE sums_checked %0d", checked_sums);
    $display("FIGURE slot_checks %0d", slot_checks);
    $display("FIGURE coef_reads %0d", apb_reads);
    $display("FIGURE coef_reads_in_stalled_cycles %0d", stalled_reads);
    $display("FIGURE coef_reads_beside_prefetch_capture %0d", stalled_capture_reads);
    $display("FIGURE dropped_close_waiting_current_done %0d %0d %0d", close_cases[0], close_cases[1], close_cases[2]);
    $display("FIGURE events_done_overrun_gap_fault_limit_framing %0d %0d %0d %0d %0d %0d", seen_event[0],
             seen_event[1], seen_event[2], seen_event[3], seen_event[4], seen_event[5]);
    $display("FIGURE dropped_frames %0d", seen_dropped);
    $display("FIGURE refit_cycles %0d", refit_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(50ms);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
