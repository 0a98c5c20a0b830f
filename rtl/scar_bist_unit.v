// Memory self-test of one RAM: March C- with a solid and a checkerboard background through the BIST port.
module scar_bist_unit (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire        start,
  output wire        hold,
  output wire        capture,
  input  wire [63:0] captured,
  output wire        done,
  output wire        fail,
  output wire        record,
  output wire        bist_en,
  output wire        bist_men,
  output wire        bist_wen,
  output wire        bist_ren,
  output wire [8:0]  bist_addr,
  output wire [63:0] bist_din
);

  localparam [2:0] M0 = 3'd0;
  localparam [2:0] M1 = 3'd1;
  localparam [2:0] M2 = 3'd2;
  localparam [2:0] M3 = 3'd3;
  localparam [2:0] M4 = 3'd4;
  localparam [2:0] M5 = 3'd5;

  // START AND CLOCK GATE
  reg  start_q;
  reg  reset_q;
  reg  active_q;
  wire unit_clk;
  wire begin_test = start_q & ~active_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      reset_q <= 1'b1;
    end else begin
      start_q <= start;
      reset_q <= 1'b0;
    end
  end

  // The gates also open during reset and one cycle after, so that a reset without a falling edge still clears
  // the unit. The reset passes a register first, so that it reaches no gate directly.
  wire in_reset = reset_q;

  scar_clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (start_q | active_q | in_reset),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  // PHASES
  // The timer counts the lead from the start and the tail from the last operation, and rests during the march.
  // The tail releases hold, then searches the held word for its lowest failing bit, then sends the record.
  reg       hold_q;
  reg       enable_q;
  reg       run_q;
  reg       tail_q;
  reg       done_q;
  reg [6:0] timer_q;
  wire      lead         = ~run_q & ~tail_q;
  wire      lead_enable  = lead & (timer_q == 7'd2);
  wire      lead_run     = lead & (timer_q == 7'd4);
  wire      tail_disable = tail_q & (timer_q == 7'd1);
  wire      tail_release = tail_q & (timer_q == 7'd4);
  wire      tail_done    = tail_q & (timer_q == 7'd68);
  wire      tail_end     = tail_q & (timer_q == 7'd83);
  wire      search       = tail_q & (timer_q >= 7'd4) & (timer_q < 7'd68);
  wire      sending      = tail_q & (timer_q >= 7'd68);
  wire      last_op;

  always @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      hold_q   <= 1'b0;
      enable_q <= 1'b0;
      run_q    <= 1'b0;
      tail_q   <= 1'b0;
      done_q   <= 1'b0;
      timer_q  <= 7'd0;
    end else if (begin_test) begin
      active_q <= 1'b1;
      hold_q   <= 1'b1;
      done_q   <= 1'b0;
      timer_q  <= 7'd0;
    end else begin
      timer_q <= run_q ? 7'd0 : timer_q + 7'd1;
      if (lead_enable) begin
        enable_q <= 1'b1;
      end
      if (lead_run) begin
        run_q <= 1'b1;
      end
      if (run_q & last_op) begin
        run_q  <= 1'b0;
        tail_q <= 1'b1;
      end
      if (tail_disable) begin
        enable_q <= 1'b0;
      end
      if (tail_release) begin
        hold_q <= 1'b0;
      end
      if (tail_done) begin
        done_q <= 1'b1;
      end
      if (tail_end) begin
        active_q <= 1'b0;
        tail_q   <= 1'b0;
      end
    end
  end

  // MARCH SEQUENCE
  // State of the next operation. M0 and M5 take one operation a word, M1 to M4 a read and a write. The
  // count runs up in every element and wraps at its end, and the down elements take its complement as the
  // address, so that each element starts on the right word without a load. The last operation leaves the
  // state at the start of the march for the next test, and the search's 64 steps bring the count back to 0.
  reg       background_q;
  reg [2:0] element_q;
  reg [8:0] count_q;
  reg       second_q;

  wire single      = (element_q == M0) | (element_q == M5);
  wire down        = (element_q == M3) | (element_q == M4);
  wire reads_ones  = (element_q == M2) | (element_q == M4);
  wire step        = single | second_q;
  wire element_end = step & (&count_q);
  wire write_op    = (element_q == M0) | (~single & second_q);
  wire inverted    = ~single & (second_q ^ reads_ones);
  wire odd_address = count_q[0] ^ down;
  wire even_bits   = inverted ^ (background_q & ~odd_address);
  wire odd_bits    = inverted ^ (background_q & odd_address);

  assign last_op = element_end & (element_q == M5) & background_q;

  always @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      background_q <= 1'b0;
      element_q    <= M0;
      count_q      <= 9'd0;
      second_q     <= 1'b0;
    end else if (search) begin
      count_q[5:0] <= count_q[5:0] + 6'd1;
    end else if (run_q) begin
      second_q <= ~single & ~second_q;
      if (step) begin
        count_q <= count_q + 9'd1;
      end
      if (element_end) begin
        element_q <= (element_q == M5) ? M0 : element_q + 3'd1;
      end
      if (element_end & (element_q == M5)) begin
        background_q <= ~background_q;
      end
    end
  end

  // BIST PIN REGISTERS
  // The sequence state moves only during the march, so address and data hold still while idle, because the
  // RAM charges every BIST clock edge by the levels of its BIST inputs.
  reg       men_q;
  reg       wen_q;
  reg       ren_q;
  reg [8:0] pin_address_q;
  reg       din_even_q;
  reg       din_odd_q;

  always @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q         <= 1'b0;
      wen_q         <= 1'b0;
      ren_q         <= 1'b0;
      pin_address_q <= 9'd0;
      din_even_q    <= 1'b0;
      din_odd_q     <= 1'b0;
    end else begin
      men_q         <= run_q;
      wen_q         <= run_q & write_op;
      ren_q         <= run_q & ~write_op;
      pin_address_q <= count_q ^ {9{down}};
      din_even_q    <= even_bits;
      din_odd_q     <= odd_bits;
    end
  end

  // COMPARE PIPELINE
  // The expected word is carried as its even and odd bit values, from the data registers of the read. From
  // the first mismatch on, the capture register and the expected values are kept for the search.
  wire      keep;
  reg       capture_q;
  reg       compare_q;
  reg [1:0] expect_read_q;
  reg [1:0] expect_q;
  reg [8:0] address_read_q;
  reg [8:0] address_compare_q;

  always @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_q         <= 1'b0;
      compare_q         <= 1'b0;
      expect_read_q     <= 2'd0;
      expect_q          <= 2'd0;
      address_read_q    <= 9'd0;
      address_compare_q <= 9'd0;
    end else begin
      capture_q         <= ren_q;
      compare_q         <= capture_q;
      expect_read_q     <= {din_odd_q, din_even_q};
      expect_q          <= keep ? expect_q : expect_read_q;
      address_read_q    <= pin_address_q;
      address_compare_q <= address_read_q;
    end
  end

  // COMPARE
  // Each half of the word holds one expected level, so a half mismatches when it is not all at that level.
  reg  [31:0] even_bits_read;
  reg  [31:0] odd_bits_read;
  integer     bit_pair;

  always @(*) begin
    for (bit_pair = 0; bit_pair < 32; bit_pair = bit_pair + 1) begin
      even_bits_read[bit_pair] = captured[2*bit_pair];
      odd_bits_read[bit_pair]  = captured[2*bit_pair+1];
    end
  end

  wire even_wrong = expect_q[0] ? ~(&even_bits_read) : (|even_bits_read);
  wire odd_wrong  = expect_q[1] ? ~(&odd_bits_read) : (|odd_bits_read);
  wire mismatch   = compare_q & (even_wrong | odd_wrong);

  // RESULT AND RECORD
  // The record holds the first failing address in bits 8 to 0 and its lowest failing bit in bits 14 to 9.
  // The bit is found after the march, one position a cycle, in the word that the capture register kept.
  // After done the record leaves bit 0 first, and zeros shift in behind it, so every test leaves it at 0.
  reg        fail_q;
  reg        found_q;
  reg [14:0] record_q;
  reg        record_out_q;
  wire       first_fail = mismatch & ~fail_q;
  wire       position   = captured[count_q[5:0]] ^ expect_q[count_q[0]];
  wire       bit_found  = search & fail_q & ~found_q & position;
  wire       record_clk;

  assign keep = fail_q | mismatch;

  always @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q       <= 1'b0;
      found_q      <= 1'b0;
      record_out_q <= 1'b0;
    end else begin
      fail_q       <= ~begin_test & (fail_q | mismatch);
      found_q      <= ~begin_test & (found_q | bit_found);
      record_out_q <= sending & record_q[0];
    end
  end

  scar_clock_gate u_record_gate (
    .clk     (clk),
    .enable  (first_fail | bit_found | sending | in_reset),
    .scan_en (scan_en),
    .gclk    (record_clk)
  );

  always @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_q <= 15'd0;
    end else if (sending) begin
      record_q <= {1'b0, record_q[14:1]};
    end else if (bit_found) begin
      record_q[14:9] <= count_q[5:0];
    end else begin
      record_q <= {6'd0, address_compare_q};
    end
  end

  // OUTPUTS
  assign hold      = hold_q;
  assign capture   = capture_q & ~keep;
  assign done      = done_q;
  assign fail      = fail_q;
  assign record    = record_out_q;
  assign bist_en   = enable_q & ~test_mode;
  assign bist_men  = men_q;
  assign bist_wen  = wen_q;
  assign bist_ren  = ren_q;
  assign bist_addr = pin_address_q;
  assign bist_din  = {32{din_odd_q, din_even_q}};

endmodule
