// Double-buffered frame store with frame reception, marker collection and the slot counter.
module scar_frame_buffer (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  input  wire          stall,
  input  wire [127:0]  beat_data,
  input  wire          beat_valid,
  input  wire          beat_sof,
  input  wire          marker_pulse,
  input  wire          marker_train_end,
  output wire [2047:0] frame_data,
  output wire          vector_load,
  output reg           rx_frame_end,
  output reg           rx_frame_kept,
  output reg           rx_overrun,
  output reg           rx_framing_error,
  output reg           rx_pulse,
  output reg           rx_train_end,
  output reg           slot_active,
  output reg  [6:0]    slot_channel,
  output reg  [2:0]    slot_phase,
  output reg           proc_start,
  output reg           proc_done
);

  wire advance = ~stall;

  reg        frame_open;            // a frame is being received
  reg        frame_keep;            // the open frame is being stored
  reg  [3:0] beat_count;            // index of the next beat of the open frame
  reg        write_half;
  reg        read_half;
  reg  [1:0] half_used;             // half holds a complete frame not yet processed
  reg        pulse_seen;
  reg        train_end_seen;
  reg        start_pending;         // read side took a frame, channel 0 loads at the next advance

  // BEAT CLASSIFICATION
  wire sof_beat      = beat_valid & beat_sof;
  wire next_beat     = beat_valid & ~beat_sof & frame_open;
  wire stray_beat    = beat_valid & ~beat_sof & ~frame_open;
  wire frame_cut     = sof_beat & frame_open;
  wire last_beat     = next_beat & (beat_count == 4'd15);
  wire frame_ends    = frame_cut | last_beat;
  wire half_free     = ~half_used[write_half];
  wire frame_stored  = last_beat & frame_keep;

  wire       store_beat  = (sof_beat & half_free) | (next_beat & frame_keep);
  wire [3:0] store_index = sof_beat ? 4'd0 : beat_count;

  // RECEPTION STATE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      frame_keep <= 1'b0;
      beat_count <= 4'd0;
    end else if (sof_beat) begin
      frame_open <= 1'b1;
      frame_keep <= half_free;
      beat_count <= 4'd1;
    end else if (next_beat) begin
      frame_open <= ~last_beat;
      beat_count <= beat_count + 4'd1;
    end
  end

  // MARKER COLLECTION
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_seen     <= 1'b0;
      train_end_seen <= 1'b0;
    end else if (frame_ends) begin
      pulse_seen     <= 1'b0;
      train_end_seen <= 1'b0;
    end else begin
      pulse_seen     <= pulse_seen | marker_pulse;
      train_end_seen <= train_end_seen | marker_train_end;
    end
  end

  // RECEPTION EVENTS
  // A frame cut short is dropped with FRAMING alone, so OVERRUN marks only a complete frame that was not stored.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_frame_end     <= 1'b0;
      rx_frame_kept    <= 1'b0;
      rx_overrun       <= 1'b0;
      rx_framing_error <= 1'b0;
      rx_pulse         <= 1'b0;
      rx_train_end     <= 1'b0;
    end else begin
      rx_frame_end     <= frame_ends;
      rx_frame_kept    <= frame_stored;
      rx_overrun       <= last_beat & ~frame_keep;
      rx_framing_error <= stray_beat | frame_cut;
      rx_pulse         <= frame_ends & (pulse_seen | marker_pulse);
      rx_train_end     <= frame_ends & (train_end_seen | marker_train_end);
    end
  end

  // HALVES
  wire [31:0]   beat_write;
  wire [4095:0] half_data;

  genvar half;
  genvar beat;
  generate
    for (half = 0; half < 2; half = half + 1) begin : g_half
      for (beat = 0; beat < 16; beat = beat + 1) begin : g_beat
        wire        beat_clk;
        reg [127:0] beat_q;

        assign beat_write[16*half+beat] = store_beat & (write_half == half) & (store_index == beat);

        scar_clock_gate u_gate (
          .clk     (clk),
          .enable  (beat_write[16*half+beat]),
          .scan_en (scan_en),
          .gclk    (beat_clk)
        );

        always @(posedge beat_clk) begin
          beat_q <= beat_data;
        end

        assign half_data[2048*half+128*beat +: 128] = beat_q;
      end
    end
  endgenerate

  assign frame_data = read_half ? half_data[4095:2048] : half_data[2047:0];

  // HALF OWNERSHIP
  wire slot_last    = slot_active & (slot_phase == 3'd7);
  wire frame_finish = advance & slot_last & (slot_channel == 7'd127);
  wire idle         = ~slot_active & ~start_pending;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_half <= 1'b0;
      read_half  <= 1'b0;
      half_used  <= 2'b00;
    end else begin
      write_half   <= write_half ^ frame_stored;
      read_half    <= read_half ^ frame_finish;
      half_used[0] <= (half_used[0] & ~(frame_finish & ~read_half)) | (frame_stored & ~write_half);
      half_used[1] <= (half_used[1] & ~(frame_finish & read_half)) | (frame_stored & write_half);
    end
  end

  // SLOT COUNTER
  assign vector_load = advance & (start_pending | (slot_last & (slot_channel != 7'd127)));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      slot_active   <= 1'b0;
      slot_channel  <= 7'd0;
      slot_phase    <= 3'd0;
    end else if (advance) begin
      start_pending <= idle & half_used[read_half];
      if (start_pending) begin
        slot_active <= 1'b1;
      end else if (slot_active) begin
        slot_phase <= slot_phase + 3'd1;
        if (slot_phase == 3'd7) begin
          slot_channel <= slot_channel + 7'd1;
          slot_active  <= slot_channel != 7'd127;
        end
      end
    end
  end

  // PROCESSING EVENTS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proc_start <= 1'b0;
      proc_done  <= 1'b0;
    end else begin
      proc_start <= advance & start_pending;
      proc_done  <= frame_finish;
    end
  end

endmodule
