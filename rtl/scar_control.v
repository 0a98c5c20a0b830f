// Control: window and train state of received frames, accumulation decisions, refit start and status events.
module scar_control (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         enable,
  input  wire [6:0]   window_len,
  input  wire [255:0] exp_table,
  input  wire         rx_frame_end,
  input  wire         rx_frame_kept,
  input  wire         rx_overrun,
  input  wire         rx_framing_error,
  input  wire         rx_pulse,
  input  wire         rx_train_end,
  input  wire         proc_start,
  input  wire         proc_done,
  output wire         acc_enable,
  output wire         acc_first,
  output wire [2:0]   acc_shift,
  output wire         refit_start,
  input  wire         refit_running,
  input  wire         refit_done,
  input  wire         solve_fault,
  output wire [5:0]   status_event,
  output wire         frame_dropped,
  output wire         refit_busy,
  output wire [31:0]  refit_cycles
);

  localparam [11:0] PULSE_LIMIT = 12'd2048;

  // RECEPTION STATE
  reg  [6:0]  offset_q;
  reg         in_train_q;
  reg  [11:0] pulses_q;
  reg         train_kept_q;

  // Window of the received frame
  wire        frame_in_train = enable & (in_train_q | rx_pulse);
  wire        train_opens    = enable & rx_pulse & ~in_train_q;
  wire [6:0]  offset         = rx_pulse ? 7'd0 : (offset_q[6] ? 7'd64 : offset_q + 7'd1);
  wire [3:0]  exponent       = exp_table[4*offset[5:0] +: 4];
  wire        train_pulse    = enable & in_train_q & rx_pulse;
  wire        over_limit     = train_pulse & (pulses_q >= PULSE_LIMIT);
  wire [11:0] pulses         = train_opens ? 12'd1 :
                               ((train_pulse & (pulses_q <= PULSE_LIMIT)) ? pulses_q + 12'd1 : pulses_q);
  wire        within_limit   = (pulses <= PULSE_LIMIT);
  wire        candidate      = frame_in_train & (offset < window_len) & exponent[3] & within_limit;
  wire        closes         = frame_in_train & rx_train_end;
  wire        first_kept     = frame_in_train & (train_opens | ~train_kept_q);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_q     <= 7'd64;
      in_train_q   <= 1'b0;
      pulses_q     <= 12'd0;
      train_kept_q <= 1'b0;
    end else if (rx_frame_end) begin
      offset_q     <= offset;
      in_train_q   <= frame_in_train & ~rx_train_end;
      pulses_q     <= frame_in_train ? pulses : 12'd0;
      train_kept_q <= frame_in_train & ~rx_train_end & ((train_kept_q & ~train_opens) | rx_frame_kept);
    end else if (!enable) begin
      in_train_q   <= 1'b0;
      pulses_q     <= 12'd0;
      train_kept_q <= 1'b0;
    end
  end

  // FRAME TAGS
  // One tag waits with the frame held in the buffer and one belongs to the frame in processing. A train-end
  // marker in a dropped frame moves the close to the train's last kept frame, wherever it is.
  reg        wait_q;
  reg        wait_candidate_q;
  reg  [2:0] wait_shift_q;
  reg        wait_first_q;
  reg        wait_close_q;
  reg        processing_q;
  reg        processing_close_q;
  wire       dropped_close  = rx_frame_end & ~rx_frame_kept & closes & train_kept_q & ~train_opens;
  wire       waiting        = wait_q & ~proc_start;
  wire       processing     = (processing_q & ~proc_done) | proc_start;
  wire       close_waiting  = dropped_close & waiting;
  wire       close_current  = dropped_close & ~waiting & processing;
  wire       close_now      = dropped_close & ~waiting & ~processing;
  wire       current_close  = proc_start ? (wait_close_q | close_current) : processing_close_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_q             <= 1'b0;
      wait_candidate_q   <= 1'b0;
      wait_shift_q       <= 3'd0;
      wait_first_q       <= 1'b0;
      wait_close_q       <= 1'b0;
      processing_q       <= 1'b0;
      processing_close_q <= 1'b0;
    end else begin
      processing_q <= processing;
      if (proc_start) begin
        processing_close_q <= wait_close_q | close_current;
      end else if (close_current) begin
        processing_close_q <= 1'b1;
      end

      if (rx_frame_end & rx_frame_kept) begin
        wait_q           <= 1'b1;
        wait_candidate_q <= candidate;
        wait_shift_q     <= exponent[2:0];
        wait_first_q     <= first_kept;
        wait_close_q     <= closes;
      end else if (proc_start) begin
        wait_q <= 1'b0;
      end else if (close_waiting) begin
        wait_close_q <= 1'b1;
      end

      if (!enable) begin
        wait_candidate_q   <= 1'b0;
        wait_first_q       <= 1'b0;
        wait_close_q       <= 1'b0;
        processing_close_q <= 1'b0;
      end
    end
  end

  // PROCESSING DECISIONS
  reg        train_accumulate_q;
  reg        train_skip_q;
  reg        train_accumulated_q;
  reg        acc_enable_q;
  reg        acc_first_q;
  reg  [2:0] acc_shift_q;
  reg        refit_start_q;
  wire       refit_pending = refit_running | refit_start_q;
  wire       undecided     = wait_first_q | ~(train_accumulate_q | train_skip_q);
  wire       accumulated   = train_accumulated_q & ~wait_first_q;
  wire       decide        = proc_start & enable & wait_candidate_q & undecided;
  wire       skip_train    = decide & refit_pending;
  wire       accumulate    = proc_start & enable & wait_candidate_q &
                             (decide ? ~refit_pending : (train_accumulate_q & ~wait_first_q));
  wire       closing_done  = proc_done & current_close;
  wire       refit_begin   = enable & ((closing_done & train_accumulated_q) | (close_now & train_accumulated_q));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      train_accumulate_q  <= 1'b0;
      train_skip_q        <= 1'b0;
      train_accumulated_q <= 1'b0;
      acc_enable_q        <= 1'b0;
      acc_first_q         <= 1'b0;
      acc_shift_q         <= 3'd0;
      refit_start_q       <= 1'b0;
    end else begin
      refit_start_q <= refit_begin;
      if (!enable) begin
        train_accumulate_q  <= 1'b0;
        train_skip_q        <= 1'b0;
        train_accumulated_q <= 1'b0;
        acc_enable_q        <= 1'b0;
      end else if (proc_start) begin
        if (wait_first_q) begin
          train_accumulate_q <= 1'b0;
          train_skip_q       <= 1'b0;
        end
        if (decide) begin
          train_accumulate_q <= ~refit_pending;
          train_skip_q       <= refit_pending;
        end
        train_accumulated_q <= accumulated | accumulate;
        acc_enable_q        <= accumulate;
        acc_first_q         <= ~accumulated;
        acc_shift_q         <= wait_shift_q;
      end else if (proc_done) begin
        acc_enable_q <= 1'b0;
      end
    end
  end

  assign acc_enable  = acc_enable_q;
  assign acc_first   = acc_first_q;
  assign acc_shift   = acc_shift_q;
  assign refit_start = refit_start_q;

  // REFIT CYCLES
  reg [31:0] count_q;
  reg [31:0] refit_cycles_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q        <= 32'd0;
      refit_cycles_q <= 32'd0;
    end else begin
      if (refit_start_q) begin
        count_q <= 32'd1;
      end else if (refit_running) begin
        count_q <= count_q + 32'd1;
      end
      if (refit_done) begin
        refit_cycles_q <= count_q;
      end
    end
  end

  assign refit_busy   = refit_running;
  assign refit_cycles = refit_cycles_q;

  // STATUS EVENTS
  // Every received frame that is not kept is dropped, by an overrun or cut short, and counts once in DROPPED.
  reg [5:0] event_q;
  reg       dropped_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_q   <= 6'd0;
      dropped_q <= 1'b0;
    end else begin
      event_q[0] <= refit_done;
      event_q[1] <= rx_frame_end & rx_overrun;
      event_q[2] <= skip_train;
      event_q[3] <= solve_fault;
      event_q[4] <= rx_frame_end & over_limit;
      event_q[5] <= rx_framing_error;
      dropped_q  <= rx_frame_end & ~rx_frame_kept;
    end
  end

  assign status_event  = event_q;
  assign frame_dropped = dropped_q;

endmodule
