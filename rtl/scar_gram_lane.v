// Gram lane: accumulates four entries of every channel's sums in its own bank by read-modify-write.
module scar_gram_lane #(
  parameter LANE = 0
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire         stall,
  input  wire         slot_active,
  input  wire [2:0]   slot_phase,
  input  wire [143:0] bcast_x,
  input  wire [6:0]   bcast_channel,
  input  wire         acc_enable,
  input  wire         acc_first,
  input  wire [2:0]   acc_shift,
  input  wire         sum_read,
  input  wire [8:0]   sum_address,
  output wire [55:0]  sum_data,
  output wire         busy,
  input  wire         bist_start,
  output wire         bist_done,
  output wire         bist_fail,
  output wire         bist_record
);

  // ENTRY OPERANDS
  // Entries 0..35 are the pairs (i,j), i <= j, of neighbours 1..8 in row order, entries 36..43 pair
  // neighbour i with the channel's own sample x0.
  function [3:0] first_operand;
    input integer entry;
    integer i;
    integer j;
    integer index;
    begin
      first_operand = 4'd0;
      index = 0;
      for (i = 1; i <= 8; i = i + 1) begin
        for (j = i; j <= 8; j = j + 1) begin
          if (index == entry) begin
            first_operand = i[3:0];
          end
          index = index + 1;
        end
      end
      if (entry >= 36) begin
        index = entry - 35;
        first_operand = index[3:0];
      end
    end
  endfunction

  function [3:0] second_operand;
    input integer entry;
    integer i;
    integer j;
    integer index;
    begin
      second_operand = 4'd0;
      index = 0;
      for (i = 1; i <= 8; i = i + 1) begin
        for (j = i; j <= 8; j = j + 1) begin
          if (index == entry) begin
            second_operand = j[3:0];
          end
          index = index + 1;
        end
      end
      if (entry >= 36) begin
        second_operand = 4'd0;
      end
    end
  endfunction

  localparam [3:0] A0 = first_operand(4 * LANE);
  localparam [3:0] A1 = first_operand(4 * LANE + 1);
  localparam [3:0] A2 = first_operand(4 * LANE + 2);
  localparam [3:0] A3 = first_operand(4 * LANE + 3);
  localparam [3:0] B0 = second_operand(4 * LANE);
  localparam [3:0] B1 = second_operand(4 * LANE + 1);
  localparam [3:0] B2 = second_operand(4 * LANE + 2);
  localparam [3:0] B3 = second_operand(4 * LANE + 3);

  wire advance = ~stall;

  // SEQUENCE STEPS
  // A sequence starts in phase 0 of every slot. Steps 1..4 load the reads of entries 0..3, steps 5..8 their
  // write-backs, so the last two accesses fall into phases 0 and 1 of the next slot.
  reg  [8:1] step;
  wire       slot_start = slot_active & (slot_phase == 3'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 8'd0;
    end else if (advance) begin
      step <= {step[7:1], slot_start};
    end
  end

  // SEQUENCE STATE
  reg [6:0] channel_q;
  reg       run_q;
  reg       first_q;
  reg [2:0] shift_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_q <= 7'd0;
      run_q     <= 1'b0;
      first_q   <= 1'b0;
      shift_q   <= 3'd0;
    end else if (advance) begin
      if (slot_start) begin
        channel_q <= bcast_channel;
      end
      if (step[1]) begin
        run_q   <= acc_enable;
        first_q <= acc_first;
        shift_q <= acc_shift;
      end
    end
  end

  // OPERAND SELECT
  reg [15:0] operand_a_q;
  reg [15:0] operand_b_q;
  reg [15:0] operand_a_next;
  reg [15:0] operand_b_next;

  always @(*) begin
    operand_a_next = bcast_x[16*A3 +: 16];
    operand_b_next = bcast_x[16*B3 +: 16];
    if (step[1]) begin
      operand_a_next = bcast_x[16*A0 +: 16];
      operand_b_next = bcast_x[16*B0 +: 16];
    end
    if (step[2]) begin
      operand_a_next = bcast_x[16*A1 +: 16];
      operand_b_next = bcast_x[16*B1 +: 16];
    end
    if (step[3]) begin
      operand_a_next = bcast_x[16*A2 +: 16];
      operand_b_next = bcast_x[16*B2 +: 16];
    end
  end

  // Each pipeline register loads in four steps of eight, so it sits behind a clock gate of its own.
  wire operand_clk;

  scar_clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (advance & (|step[4:1])),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  always @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a_q <= 16'd0;
      operand_b_q <= 16'd0;
    end else begin
      operand_a_q <= operand_a_next;
      operand_b_q <= operand_b_next;
    end
  end

  // PRODUCT
  // The multiplier is split over two cycles at the byte boundary of the second operand, and the frame's
  // exponent is applied in the second one, which keeps the accumulator cycle to a single carry chain.
  reg  signed [23:0] partial_high_q;
  reg  signed [24:0] partial_low_q;
  reg  signed [38:0] product_q;
  wire signed [23:0] partial_high = $signed(operand_a_q) * $signed(operand_b_q[15:8]);
  wire signed [24:0] partial_low  = $signed(operand_a_q) * $signed({1'b0, operand_b_q[7:0]});
  wire signed [38:0] product      = {{7{partial_high_q[23]}}, partial_high_q, 8'd0} +
                                    {{14{partial_low_q[24]}}, partial_low_q};

  wire partial_clk;
  wire product_clk;

  scar_clock_gate u_partial_gate (
    .clk     (clk),
    .enable  (advance & (|step[5:2])),
    .scan_en (scan_en),
    .gclk    (partial_clk)
  );

  scar_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (advance & (|step[6:3])),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  always @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_high_q <= 24'sd0;
      partial_low_q  <= 25'sd0;
    end else begin
      partial_high_q <= partial_high;
      partial_low_q  <= partial_low;
    end
  end

  always @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_q <= 39'sd0;
    end else begin
      product_q <= product <<< shift_q;
    end
  end

  // ACCUMULATE
  reg  [55:0] read_q;
  reg  [55:0] sum_q;
  wire [55:0] addend = first_q ? 56'd0 : read_q;

  wire sum_clk;

  scar_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (advance & (|step[7:4])),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q <= 56'd0;
    end else begin
      sum_q <= addend + {{17{product_q[38]}}, product_q};
    end
  end

  // RAM INPUT REGISTERS
  // The self-test's hold clears both enables whatever the stall, so that no access meets a change of the
  // RAM's BIST mode. It is applied on both sides of the stall's select, which stays last on the stall path.
  wire       bist_hold;
  reg        lane_men_q;
  reg        refit_men_q;
  reg        wen_q;
  reg  [8:0] address_q;
  reg [55:0] din_q;
  reg        lane_load;
  reg        lane_men_next;
  reg        lane_wen_next;
  reg  [1:0] lane_entry;

  always @(*) begin
    lane_load     = |step[8:1];
    lane_men_next = 1'b0;
    lane_wen_next = |step[8:5];
    lane_entry    = 2'd0;
    if (step[1]) begin
      lane_men_next = acc_enable & ~acc_first;
    end
    if (|step[4:2]) begin
      lane_men_next = run_q & ~first_q;
    end
    if (|step[8:5]) begin
      lane_men_next = run_q;
    end
    if (step[2] | step[6]) begin
      lane_entry = 2'd1;
    end
    if (step[3] | step[7]) begin
      lane_entry = 2'd2;
    end
    if (step[4] | step[8]) begin
      lane_entry = 2'd3;
    end
  end

  // Refit reads come only while the lane is idle, so they need no arbitration.
  wire access_load = sum_read | (advance & lane_load & lane_men_next);
  wire access_clk;
  wire din_clk;

  scar_clock_gate u_access_gate (
    .clk     (clk),
    .enable  (access_load),
    .scan_en (scan_en),
    .gclk    (access_clk)
  );

  scar_clock_gate u_din_gate (
    .clk     (clk),
    .enable  (advance & (|step[8:5])),
    .scan_en (scan_en),
    .gclk    (din_clk)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_men_q  <= 1'b0;
      refit_men_q <= 1'b0;
    end else begin
      refit_men_q <= sum_read & ~bist_hold;
      if (advance) begin
        lane_men_q <= lane_load & lane_men_next & ~bist_hold;
      end else begin
        lane_men_q <= lane_men_q & ~bist_hold;
      end
    end
  end

  always @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      wen_q     <= 1'b0;
      address_q <= 9'd0;
    end else if (sum_read) begin
      wen_q     <= 1'b0;
      address_q <= sum_address;
    end else begin
      wen_q     <= lane_wen_next;
      address_q <= {channel_q, lane_entry};
    end
  end

  always @(posedge din_clk or negedge rst_n) begin
    if (!rst_n) begin
      din_q <= 56'd0;
    end else begin
      din_q <= sum_q;
    end
  end

  // BANK
  // The stall gates lane accesses right at the macro, so an access already loaded is not lost.
  wire        ram_men = (lane_men_q & ~stall) | refit_men_q;
  wire [63:0] ram_dout;
  wire        bist_capture;
  reg   [7:0] read_high_q;

  scar_sram_512x64 u_bank (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .men           (ram_men),
    .wen           (wen_q),
    .ren           (~wen_q),
    .addr          (address_q),
    .din           ({{8{din_q[55]}}, din_q}),
    .dout          (ram_dout),
    .bist_start    (bist_start),
    .bist_hold     (bist_hold),
    .bist_capture  (bist_capture),
    .bist_captured ({read_high_q, read_q}),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .bist_record   (bist_record)
  );

  // READ CAPTURE
  // Read data arrives late in the cycle, so it is registered at the pins with no logic in front, under a
  // clock gate. A lane read is captured at the next advancing edge, because the next read may be performed
  // before the sum is formed and the bank keeps its output while the stall holds it. Refit reads and
  // self-test reads are captured in the cycle after they are performed.
  reg  lane_read_q;
  reg  refit_read_q;
  wire capture_clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_read_q  <= 1'b0;
      refit_read_q <= 1'b0;
    end else begin
      refit_read_q <= refit_men_q;
      if (advance) begin
        lane_read_q <= lane_men_q & ~wen_q;
      end
    end
  end

  scar_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  ((lane_read_q & advance) | refit_read_q | bist_capture),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always @(posedge capture_clk) begin
    read_q <= ram_dout[55:0];
  end

  // Bits 63 to 56 hold the sign extension, which only the self-test reads
  wire high_clk;

  scar_clock_gate u_high_gate (
    .clk     (clk),
    .enable  (bist_capture),
    .scan_en (scan_en),
    .gclk    (high_clk)
  );

  always @(posedge high_clk) begin
    read_high_q <= ram_dout[63:56];
  end

  // SUM READ RETURN
  reg [2:1] return_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_q <= 2'd0;
    end else begin
      return_q <= {return_q[1], refit_men_q};
    end
  end

  assign sum_data = read_q & {56{return_q[2]}};
  assign busy     = lane_men_q | (run_q & (|step[8:2]));

endmodule
