`timescale 1ns/1ps

module scar_sample_path_tb;

  localparam int MAX_FRAMES    = 96;
  localparam int WATCHDOG      = 200000;
  localparam int S_CYCLES      = 4;
  localparam int BEAT_LIMIT    = 12;
  localparam int FRAME_LIMIT   = 1040;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;

  always #3.90625 clk = ~clk;

  // STIMULUS
  logic [127:0] smp_in_data = '0;
  logic         smp_in_valid = 1'b0;
  logic         smp_in_sof = 1'b0;
  logic         stim_pulse = 1'b0;
  logic         stim_train_end = 1'b0;
  logic         cln_out_ready = 1'b1;
  logic         table_we = 1'b0;
  logic         table_sel = 1'b0;
  logic [6:0]   table_index = '0;
  logic [7:0]   table_wdata = '0;
  logic [127:0] coef_words = '0;
  int           drive_frame = -1;

  // DEVICE UNDER TEST
  wire [127:0]  beat_data;
  wire          beat_valid;
  wire          beat_sof;
  wire          marker_pulse;
  wire          marker_train_end;
  wire [2047:0] frame_data;
  wire          vector_load;
  wire          rx_frame_end;
  wire          rx_frame_kept;
  wire          rx_overrun;
  wire          rx_framing_error;
  wire          rx_pulse;
  wire          rx_train_end;
  wire          slot_active;
  wire [6:0]    slot_channel;
  wire [2:0]    slot_phase;
  wire          proc_start;
  wire          proc_done;
  wire [7:0]    table_rdata;
  wire [143:0]  bcast_x;
  wire [6:0]    bcast_channel;
  wire [127:0]  cln_out_data;
  wire          cln_out_valid;
  wire          cln_out_sof;
  wire          stall;

  scar_stream_in u_stream_in (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .smp_in_data      (smp_in_data),
    .smp_in_valid     (smp_in_valid),
    .smp_in_sof       (smp_in_sof),
    .stim_pulse       (stim_pulse),
    .stim_train_end   (stim_train_end),
    .beat_data        (beat_data),
    .beat_valid       (beat_valid),
    .beat_sof         (beat_sof),
    .marker_pulse     (marker_pulse),
    .marker_train_end (marker_train_end)
  );

  scar_frame_buffer u_frame_buffer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .stall            (stall),
    .beat_data        (beat_data),
    .beat_valid       (beat_valid),
    .beat_sof         (beat_sof),
    .marker_pulse     (marker_pulse),
    .marker_train_end (marker_train_end),
    .frame_data       (frame_data),
    .vector_load      (vector_load),
    .rx_frame_end     (rx_frame_end),
    .rx_frame_kept    (rx_frame_kept),
    .rx_overrun       (rx_overrun),
    .rx_framing_error (rx_framing_error),
    .rx_pulse         (rx_pulse),
    .rx_train_end     (rx_train_end),
    .slot_active      (slot_active),
    .slot_channel     (slot_channel),
    .slot_phase       (slot_phase),
    .proc_start       (proc_start),
    .proc_done        (proc_done)
  );

  scar_gather u_gather (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .frame_data    (frame_data),
    .vector_load   (vector_load),
    .table_we      (table_we),
    .table_sel     (table_sel),
    .table_index   (table_index),
    .table_wdata   (table_wdata),
    .table_rdata   (table_rdata),
    .bcast_x       (bcast_x),
    .bcast_channel (bcast_channel)
  );

  scar_subtract u_subtract (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .bcast_x       (bcast_x),
    .bcast_channel (bcast_channel),
    .slot_active   (slot_active),
    .slot_phase    (slot_phase),
    .coef_words    (coef_words),
    .cln_out_data  (cln_out_data),
    .cln_out_valid (cln_out_valid),
    .cln_out_sof   (cln_out_sof),
    .cln_out_ready (cln_out_ready),
    .stall         (stall)
  );

  // MODEL STATE
  logic [7:0]   c2s_model [128];
  logic [7:0]   s2c_model [128];
  logic [15:0]  frame_sample [MAX_FRAMES][128];
  int           frame_coef_mode [MAX_FRAMES];
  logic [143:0] frame_vector [MAX_FRAMES][128];
  int           frame_last_pin [MAX_FRAMES];
  int           frame_proc_start [MAX_FRAMES];
  int           slot_start [MAX_FRAMES][128];
  int           frames_sent = 0;

  typedef struct packed {
    logic [127:0] data;
    logic         sof;
    logic [7:0]   frame;
    logic [3:0]   beat;
  } beat_t;

  beat_t        expected_beats [$];
  int           kept_frames [$];
  logic [5:0]   expected_rx [int];

  int           cycle = 0;
  int           errors = 0;
  int           checks = 0;
  int           beats_out = 0;
  int           frames_kept_model = 0;
  int           frames_overrun_model = 0;
  int           frames_cut_model = 0;
  int           framing_model = 0;
  int           max_beat_latency = -1;
  int           max_frame_latency = -1;
  int           min_clean_beat_latency = 1000;
  int           max_clean_beat_latency = -1;
  int           stall_cycles = 0;
  int           idle_stall_cycles = 0;
  int           stall_phase_seen [8];
  int           ready_low_last = -1000000;
  int           stall_last = -1000000;

  // Reception model
  logic         rx_open = 1'b0;
  logic         rx_keep = 1'b0;
  int           rx_count = 0;
  int           rx_frame = -1;
  int           rx_last_end = -1;
  logic         rx_pulse_seen = 1'b0;
  logic         rx_train_end_seen = 1'b0;
  int           pending_sof_cycle = -10;
  int           stored_frames = 0;
  int           done_frames = 0;

  // Processing model
  int           processing = -1;
  int           processed_count = 0;
  int           last_proc_done = -1000000;
  logic         previous_active = 1'b0;
  logic [6:0]   previous_channel = '0;
  logic [2:0]   previous_phase = '0;
  logic         previous_stall = 1'b0;
  int           valid_since = -1;

  // REFERENCE ARITHMETIC
  function automatic logic signed [15:0] coef_value(int mode, int channel, int index);
    int hash;
    hash = (channel * 40503 + index * 9973 + mode * 7919) ^ (channel << 7);
    hash = hash ^ (hash >> 5);
    case (mode)
      0: return 16'sd0;
      1: begin
        if (channel % 8 == 0) return (index % 2 == 0) ? -16'sd32768 : 16'sd32767;
        if (channel % 4 == 1) return 16'(hash % 1024 - 512);
        return 16'(hash);
      end
      2: return 16'(hash % 8192 - 4096);
      default: begin
        // Exact ties of the rounding, both signs
        if (index == channel % 8) return (channel % 2 == 0) ? 16'sh0800 : 16'shf800;
        return (index % 2 == 0) ? 16'sh1000 : 16'she000;
      end
    endcase
  endfunction

  function automatic logic [127:0] coef_row(int mode, int channel);
    logic [127:0] row;
    for (int i = 0; i < 8; i++) begin
      row[16*i +: 16] = coef_value(mode, channel, i);
    end
    return row;
  endfunction

  function automatic logic [143:0] reference_vector(int frame, int channel);
    logic [143:0] vector;
    logic [7:0]   site_entry;
    int           row;
    int           column;
    int           neighbour_row;
    int           neighbour_column;
    int           n;
    int           row_step [8] = '{-1, -1, -1, 0, 0, 1, 1, 1};
    int           column_step [8] = '{-1, 0, 1, -1, 1, -1, 0, 1};
    logic [7:0]   channel_entry;

    vector = '0;
    vector[15:0] = frame_sample[frame][channel];
    site_entry = c2s_model[channel];
    row = int'(site_entry[6:4]);
    column = int'(site_entry[3:0]);
    for (n = 0; n < 8; n++) begin
      neighbour_row = row + row_step[n];
      neighbour_column = column + column_step[n];
      if (site_entry[7] && neighbour_row >= 0 && neighbour_row < 8 && neighbour_column >= 0 && neighbour_column < 16) begin
        channel_entry = s2c_model[16 * neighbour_row + neighbour_column];
        if (channel_entry[7]) begin
          vector[16*(n+1) +: 16] = frame_sample[frame][channel_entry[6:0]];
        end
      end
    end
    return vector;
  endfunction

  function automatic logic [15:0] reference_output(logic [143:0] vector, logic [127:0] coefs);
    longint accumulator;
    longint rounded;
    longint difference;
    accumulator = 0;
    for (int i = 0; i < 8; i++) begin
      accumulator += longint'($signed(coefs[16*i +: 16])) * longint'($signed(vector[16*(i+1) +: 16]));
    end
    rounded = (accumulator + 2048) >>> 12;
    difference = longint'($signed(vector[15:0])) - rounded;
    if (difference > 32767) difference = 32767;
    if (difference < -32768) difference = -32768;
    return 16'(difference);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // Vectors and output beats of a kept frame
  function automatic void keep_frame(int frame);
    logic [127:0] beat_data_expected;
    beat_t        beat;
    for (int channel = 0; channel < 128; channel++) begin
      frame_vector[frame][channel] = reference_vector(frame, channel);
    end
    for (int b = 0; b < 16; b++) begin
      for (int lane = 0; lane < 8; lane++) begin
        beat_data_expected[16*lane +: 16] = reference_output(frame_vector[frame][8*b+lane],
                                                             coef_row(frame_coef_mode[frame], 8*b+lane));
      end
      beat.data = beat_data_expected;
      beat.sof = (b == 0);
      beat.frame = 8'(frame);
      beat.beat = 4'(b);
      expected_beats.push_back(beat);
    end
    kept_frames.push_back(frame);
  endfunction

  // A frame cut short sets FRAMING alone, whether or not it was being stored
  function automatic void frame_ends(int pin_cycle, logic cut);
    logic [5:0] event_bits;
    event_bits = {1'b1, !cut && rx_keep, !cut && !rx_keep, cut, rx_pulse_seen, rx_train_end_seen};
    expected_rx[pin_cycle + 2] = event_bits;
    rx_pulse_seen = 1'b0;
    rx_train_end_seen = 1'b0;
    if (cut) begin
      frames_cut_model++;
    end else if (rx_keep) begin
      stored_frames++;
      frames_kept_model++;
      frame_last_pin[rx_frame] = pin_cycle;
      keep_frame(rx_frame);
    end else begin
      frames_overrun_model++;
    end
  endfunction

  // STREAM HOLD
  // The stream's data registers load only with a beat, so every frame-buffer write must come with one
  logic         valid_before = 1'b0;
  logic [127:0] data_before;
  int           stream_holds = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (!valid_before && beat_data !== data_before) begin
        fail("the stream's data registers loaded without a beat");
      end else if (!valid_before) begin
        stream_holds++;
      end
      if ((|u_frame_buffer.beat_write) && !beat_valid) begin
        fail("a frame-buffer beat register loads without a valid beat");
      end
    end
    valid_before <= smp_in_valid;
    data_before  <= beat_data;
  end

  // MONITOR
  always @(posedge clk) begin
    logic [5:0] actual_rx;
    logic [5:0] wanted_rx;
    beat_t      beat;
    int         latency;
    int         frame;
    logic       new_slot;

    if (rst_n) begin
      // Processing events
      if (stall) begin
        stall_cycles++;
        stall_last = cycle;
        if (slot_active) begin
          stall_phase_seen[slot_phase]++;
        end else begin
          idle_stall_cycles++;
        end
      end
      if (proc_done) begin
        done_frames++;
        last_proc_done = cycle;
        if (!(previous_active && previous_channel == 7'd127 && previous_phase == 3'd7)) begin
          fail("proc_done not right after slot 127");
        end
      end
      if (proc_start) begin
        if (kept_frames.size() == 0) begin
          fail("proc_start without a kept frame");
        end else begin
          processing = kept_frames.pop_front();
          frame_proc_start[processing] = cycle;
          if (stall_last < frame_last_pin[processing]) begin
            if (cycle != ((frame_last_pin[processing] + S_CYCLES > last_proc_done + 2) ?
                          frame_last_pin[processing] + S_CYCLES : last_proc_done + 2)) begin
              fail($sformatf("frame %0d: slot 0 at %0d, last beat %0d, previous proc_done %0d", processing, cycle,
                             frame_last_pin[processing], last_proc_done));
            end
            checks++;
          end
        end
      end

      // Slot counter and broadcast register
      new_slot = slot_active && (!previous_active || previous_channel != slot_channel || previous_phase != slot_phase)
                 && slot_phase == 3'd0;
      if (slot_active && processing >= 0) begin
        if (new_slot) begin
          slot_start[processing][slot_channel] = cycle;
          if (slot_channel == 7'd0 && !proc_start) begin
            fail("slot 0 without proc_start");
          end
        end
        if (bcast_channel != slot_channel) begin
          fail($sformatf("bcast_channel %0d during slot %0d", bcast_channel, slot_channel));
        end else if (bcast_x !== frame_vector[processing][slot_channel]) begin
          fail($sformatf("frame %0d channel %0d: bcast_x %h, expected %h", processing, slot_channel, bcast_x,
                         frame_vector[processing][slot_channel]));
        end
        checks++;
      end
      if (previous_active && !previous_stall) begin
        if (previous_phase != 3'd7) begin
          if (!slot_active || slot_channel != previous_channel || slot_phase != previous_phase + 3'd1) begin
            fail("slot counter did not advance by one phase");
          end
        end else if (previous_channel != 7'd127) begin
          if (!slot_active || slot_channel != previous_channel + 7'd1 || slot_phase != 3'd0) begin
            fail("slot counter did not move to the next channel");
          end
        end else if (slot_active) begin
          fail("slot counter did not stop after slot 127");
        end
      end
      if (previous_stall && (slot_active != previous_active || slot_channel != previous_channel ||
                             slot_phase != previous_phase)) begin
        fail("slot counter moved in a stalled cycle");
      end

      // Output port
      if (cln_out_valid && valid_since < 0) begin
        valid_since = cycle;
      end
      if (cln_out_valid && cln_out_ready) begin
        beats_out++;
        if (expected_beats.size() == 0) begin
          fail("output beat without an expected beat");
        end else begin
          beat = expected_beats.pop_front();
          checks++;
          if (cln_out_data !== beat.data || cln_out_sof !== beat.sof) begin
            fail($sformatf("frame %0d beat %0d: data %h sof %b, expected %h sof %b", beat.frame, beat.beat,
                           cln_out_data, cln_out_sof, beat.data, beat.sof));
          end
          frame = int'(beat.frame);
          latency = valid_since - slot_start[frame][8*int'(beat.beat)+7];
          if (latency > max_beat_latency) begin
            max_beat_latency = latency;
          end
          if (ready_low_last < slot_start[frame][0] - 80 && stall_last < frame_last_pin[frame]) begin
            if (latency > BEAT_LIMIT) begin
              fail($sformatf("frame %0d beat %0d latency %0d", frame, beat.beat, latency));
            end
            if (latency < min_clean_beat_latency) begin
              min_clean_beat_latency = latency;
            end
            if (latency > max_clean_beat_latency) begin
              max_clean_beat_latency = latency;
            end
            if (beat.beat == 4'd15 && frame_proc_start[frame] == frame_last_pin[frame] + S_CYCLES) begin
              if (valid_since - frame_last_pin[frame] > max_frame_latency) begin
                max_frame_latency = valid_since - frame_last_pin[frame];
              end
              if (valid_since - frame_last_pin[frame] > FRAME_LIMIT) begin
                fail("frame latency");
              end
            end
          end
        end
        valid_since = -1;
      end
      if (!cln_out_ready) begin
        ready_low_last = cycle;
      end

      // Stall rule, from the output registers
      if (stall !== (u_subtract.assembly_full & cln_out_valid)) begin
        fail("stall differs from assembly_full & cln_out_valid");
      end

      // Reception model: keep decision one cycle after the sof
      if (pending_sof_cycle == cycle - 1) begin
        rx_keep = (stored_frames - done_frames) < 2;
      end
      rx_pulse_seen = rx_pulse_seen | stim_pulse;
      rx_train_end_seen = rx_train_end_seen | stim_train_end;
      if (smp_in_valid) begin
        if (smp_in_sof) begin
          if (rx_open) begin
            frame_ends(cycle, 1'b1);
          end
          rx_open = 1'b1;
          rx_count = 1;
          rx_frame = drive_frame;
          pending_sof_cycle = cycle;
        end else if (rx_open) begin
          rx_count++;
          if (rx_count == 16) begin
            rx_open = 1'b0;
            frame_ends(cycle, 1'b0);
          end
        end else begin
          expected_rx[cycle + 2] = 6'b000100;
          framing_model++;
        end
      end

      // Reception events
      actual_rx = {rx_frame_end, rx_frame_kept, rx_overrun, rx_framing_error, rx_pulse, rx_train_end};
      wanted_rx = expected_rx.exists(cycle) ? expected_rx[cycle] : 6'b000000;
      if (actual_rx !== wanted_rx) begin
        fail($sformatf("reception events %b, expected %b", actual_rx, wanted_rx));
      end
      if (expected_rx.exists(cycle)) begin
        expected_rx.delete(cycle);
        checks++;
      end

      previous_active = slot_active;
      previous_channel = slot_channel;
      previous_phase = slot_phase;
      previous_stall = stall;
    end
    cycle <= cycle + 1;
  end

  // COEFFICIENT SOURCE
  // Coefficients are valid in phases 4 to 7 only, and other phases carry noise
  always @(negedge clk) begin
    if (slot_active && slot_phase >= 3'd4 && processing >= 0) begin
      coef_words <= coef_row(frame_coef_mode[processing], int'(slot_channel));
    end else begin
      coef_words <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // READY SOURCE
  int  ready_mode = 0;
  int  stretch_channel = -1;
  int  stretch_phase = 0;
  int  stretch_length = 0;
  int  stretch_left = 0;
  bit  stretch_done = 1'b0;

  always @(negedge clk) begin
    case (ready_mode)
      0: cln_out_ready <= 1'b1;
      1: cln_out_ready <= ($urandom % 3) != 0;
      2: begin
        if (stretch_left > 0) begin
          stretch_left--;
          cln_out_ready <= stretch_left == 0;
          if (stretch_left == 0) begin
            stretch_done = 1'b1;
          end
        end else if (!stretch_done && slot_active && int'(slot_channel) == stretch_channel && int'(slot_phase) == stretch_phase) begin
          cln_out_ready <= 1'b0;
          stretch_left = stretch_length - 1;
          stretch_done = stretch_length == 1;
        end else begin
          cln_out_ready <= 1'b1;
        end
      end
      default: cln_out_ready <= 1'b0;
    endcase
  end

  // DRIVER TASKS
  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic write_table(logic select, int index, logic [7:0] value);
    @(negedge clk);
    table_we = 1'b1;
    table_sel = select;
    table_index = 7'(index);
    table_wdata = value;
    if (select) begin
      s2c_model[index] = value;
    end else begin
      c2s_model[index] = value;
    end
    @(negedge clk);
    table_we = 1'b0;
  endtask

  task automatic load_tables(int seed_mode);
    int site_of [128];
    int swap;
    int other;
    for (int c = 0; c < 128; c++) begin
      site_of[c] = c;
    end
    for (int c = 127; c > 0; c--) begin
      other = $urandom % (c + 1);
      swap = site_of[c];
      site_of[c] = site_of[other];
      site_of[other] = swap;
    end
    for (int c = 0; c < 128; c++) begin
      write_table(1'b0, c, {(seed_mode == 1) || ($urandom % 16 != 0), 7'(site_of[c])});
    end
    for (int c = 0; c < 128; c++) begin
      write_table(1'b1, site_of[c], {(seed_mode == 1) || ($urandom % 16 != 0), 7'(c)});
    end
  endtask

  task automatic check_tables();
    for (int i = 0; i < 256; i++) begin
      @(negedge clk);
      if (i > 0) begin
        checks++;
        if (table_rdata !== ((i - 1) < 128 ? c2s_model[i - 1] : s2c_model[i - 129])) begin
          fail($sformatf("table read %0d gave %h", i - 1, table_rdata));
        end
      end
      table_sel = i >= 128;
      table_index = 7'(i % 128);
    end
    @(negedge clk);
    checks++;
    if (table_rdata !== s2c_model[127]) begin
      fail("table read 255");
    end
  endtask

  function automatic int new_frame(int coef_mode, int data_mode);
    int frame;
    frame = frames_sent++;
    frame_coef_mode[frame] = coef_mode;
    for (int c = 0; c < 128; c++) begin
      case (data_mode)
        0: frame_sample[frame][c] = 16'($urandom);
        1: frame_sample[frame][c] = 16'($urandom % 512 - 256);
        default: frame_sample[frame][c] = (c % 3 == 0) ? 16'h8000 : (c % 3 == 1) ? 16'h7fff : 16'($urandom);
      endcase
    end
    return frame;
  endfunction

  // Beats back to back or with random gaps
  task automatic send_frame(int frame, int beats, int gap_mode, int marker_mode);
    for (int b = 0; b < beats; b++) begin
      if (gap_mode != 0) begin
        while ($urandom % 3 == 0) begin
          @(negedge clk);
          smp_in_valid = 1'b0;
          smp_in_sof = 1'b0;
          smp_in_data = {4{$urandom}};
          stim_pulse = (marker_mode != 0) && ($urandom % 8 == 0);
          stim_train_end = (marker_mode != 0) && ($urandom % 8 == 0);
        end
      end
      @(negedge clk);
      drive_frame = frame;
      smp_in_valid = 1'b1;
      smp_in_sof = (b == 0);
      for (int lane = 0; lane < 8; lane++) begin
        smp_in_data[16*lane +: 16] = frame_sample[frame][8*b+lane];
      end
      case (marker_mode)
        0: begin
          stim_pulse = 1'b0;
          stim_train_end = 1'b0;
        end
        1: begin
          stim_pulse = ($urandom % 10 == 0);
          stim_train_end = ($urandom % 12 == 0);
        end
        2: begin
          stim_pulse = (b == beats - 1);
          stim_train_end = 1'b0;
        end
        3: begin
          stim_pulse = 1'b0;
          stim_train_end = (b == beats - 1);
        end
        default: begin
          stim_pulse = (b == 0);
          stim_train_end = 1'b0;
        end
      endcase
    end
    @(negedge clk);
    smp_in_valid = 1'b0;
    smp_in_sof = 1'b0;
    stim_pulse = (marker_mode == 3);
    stim_train_end = 1'b0;
    @(negedge clk);
    stim_pulse = 1'b0;
  endtask

  task automatic send_frames(int count, int spacing, int coef_mode, int data_mode, int gap_mode, int marker_mode);
    int frame;
    for (int i = 0; i < count; i++) begin
      frame = new_frame(coef_mode, data_mode);
      send_frame(frame, 16, gap_mode, marker_mode);
      idle(spacing);
    end
  endtask

  task automatic marker(logic pulse, logic train_end);
    @(negedge clk);
    stim_pulse = pulse;
    stim_train_end = train_end;
    @(negedge clk);
    stim_pulse = 1'b0;
    stim_train_end = 1'b0;
  endtask

  task automatic stray_beat(logic sof_without_valid);
    @(negedge clk);
    smp_in_valid = !sof_without_valid;
    smp_in_sof = sof_without_valid;
    smp_in_data = {4{$urandom}};
    @(negedge clk);
    smp_in_valid = 1'b0;
    smp_in_sof = 1'b0;
  endtask

  task automatic drain();
    int limit;
    limit = 0;
    while ((expected_beats.size() != 0 || slot_active || kept_frames.size() != 0) && limit < 20000) begin
      @(negedge clk);
      limit++;
    end
    idle(20);
  endtask

  // TEST SEQUENCE
  int frame;

  initial begin
    string test_name;
    for (int i = 0; i < 128; i++) begin
      c2s_model[i] = '0;
      s2c_model[i] = '0;
    end
    for (int p = 0; p < 8; p++) begin
      stall_phase_seen[p] = 0;
    end
    // Reset falls after time 0 and before the first clock edge, so that the tables behind their clock gates see
    // its edge in a four-state simulator
    #1;
    rst_n = 1'b0;
    idle(10);
    rst_n = 1'b1;
    idle(5);

    // Stray beats and markers before the first frame
    stray_beat(1'b0);
    stray_beat(1'b1);
    marker(1'b1, 1'b0);
    idle(3);

    // Tables after reset, then a random map
    check_tables();
    load_tables(0);
    check_tables();

    // Zero coefficients
    send_frames(2, 1100, 0, 0, 0, 1);

    // Known coefficients, beat gaps, markers
    send_frames(3, 1100, 1, 0, 1, 1);
    send_frames(2, 1100, 1, 2, 0, 1);
    send_frames(1, 1100, 2, 1, 1, 0);

    // Rounding ties
    send_frames(2, 1100, 3, 0, 0, 0);

    // Markers at the frame boundaries
    frame = new_frame(1, 0);
    send_frame(frame, 16, 0, 2);
    idle(1100);
    frame = new_frame(1, 0);
    send_frame(frame, 16, 0, 3);
    idle(1100);
    frame = new_frame(1, 0);
    send_frame(frame, 16, 0, 0);
    idle(1100);
    frame = new_frame(1, 0);
    send_frame(frame, 7, 0, 0);
    frame = new_frame(1, 0);
    send_frame(frame, 16, 0, 4);
    idle(1100);

    // Back-to-back frames: the second one waits
    frame = new_frame(1, 0);
    send_frame(frame, 16, 0, 0);
    frame = new_frame(1, 0);
    send_frame(frame, 16, 0, 1);
    drain();

    // Ready low in long stretches starting in each phase of a slot
    for (int p = 0; p < 8; p++) begin
      int lengths [8] = '{3, 70, 150, 9, 700, 65, 200, 1};
      stretch_channel = 9 + 14 * p;
      stretch_phase = p;
      stretch_length = lengths[p];
      stretch_done = 1'b0;
      ready_mode = 2;
      frame = new_frame(1, (p % 2 == 0) ? 0 : 2);
      send_frame(frame, 16, 0, 1);
      drain();
      ready_mode = 0;
    end

    // Output held across the end of a frame, so that the next frame starts while stalled
    stretch_channel = 118;
    stretch_phase = 5;
    stretch_length = 400;
    stretch_done = 1'b0;
    ready_mode = 2;
    frame = new_frame(1, 0);
    send_frame(frame, 16, 0, 1);
    idle(1020);
    frame = new_frame(1, 0);
    send_frame(frame, 16, 0, 1);
    drain();
    ready_mode = 0;

    // Random back-pressure on a third of the cycles
    ready_mode = 1;
    send_frames(3, 1300, 1, 0, 1, 1);
    drain();
    ready_mode = 0;
    drain();

    // Overrun without back-pressure
    send_frames(8, 300, 1, 0, 0, 1);
    drain();

    // Overrun with the output held off, then a frame cut short while both halves are full
    ready_mode = 3;
    send_frames(4, 1000, 2, 0, 0, 1);
    frame = new_frame(2, 0);
    send_frame(frame, 6, 0, 1);
    frame = new_frame(2, 0);
    send_frame(frame, 16, 0, 1);
    idle(2000);
    ready_mode = 0;
    drain();

    // Framing: a cut frame, sof without valid, stray beats between frames
    frame = new_frame(1, 0);
    send_frame(frame, 5, 0, 1);
    frame = new_frame(1, 0);
    send_frame(frame, 16, 1, 1);
    stray_beat(1'b1);
    stray_beat(1'b0);
    stray_beat(1'b0);
    marker(1'b1, 1'b1);
    idle(1200);
    frame = new_frame(2, 0);
    send_frame(frame, 9, 0, 0);
    idle(50);
    frame = new_frame(2, 0);
    send_frame(frame, 16, 0, 0);
    drain();

    // New tables while idle, with every entry valid
    load_tables(1);
    check_tables();
    send_frames(2, 1100, 1, 0, 0, 1);
    drain();

    // RESULT
    checks++;
    if (expected_beats.size() != 0) begin
      fail($sformatf("%0d expected beats never came out", expected_beats.size()));
    end
    if (kept_frames.size() != 0) begin
      fail("kept frames never processed");
    end
    if (expected_rx.size() != 0) begin
      fail("reception events never came");
    end
    for (int p = 0; p < 8; p++) begin
      $display("stall cycles seen in phase %0d: %0d", p, stall_phase_seen[p]);
    end
    $display("stall cycles outside a slot: %0d", idle_stall_cycles);
    $display("frames sent %0d, kept %0d, overrun %0d, cut %0d, stray beats %0d, beats out %0d, stall cycles %0d",
             frames_sent, frames_kept_model, frames_overrun_model, frames_cut_model, framing_model, beats_out,
             stall_cycles);
    $display("FIGURE beat_latency_cycles %0d", max_clean_beat_latency);
    $display("beat latency without back-pressure: %0d to %0d cycles, with back-pressure up to %0d",
             min_clean_beat_latency, max_clean_beat_latency, max_beat_latency);
    $display("FIGURE frame_latency_cycles %0d", max_frame_latency);
    if (errors == 0) begin
      $display("%0d passed, 0 failed", checks);
      $display("BENCH PASS");
    end else begin
      $display("%0d passed, %0d failed", checks - errors, errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(WATCHDOG * 7.8125);
    $display("watchdog at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
