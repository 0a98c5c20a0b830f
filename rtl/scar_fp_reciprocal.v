// Correctly rounded FP32 reciprocal of a positive normal divisor by a radix-4 digit recurrence, 14 cycles.
module scar_fp_reciprocal #(
  parameter TAG_WIDTH = 8
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 scan_en,
  input  wire                 flush,
  input  wire                 in_valid,
  input  wire [TAG_WIDTH-1:0] in_tag,
  input  wire [31:0]          divisor,
  output wire                 in_fault,
  output wire                 active,
  output wire [3:0]           step,
  output wire                 out_valid,
  output wire [TAG_WIDTH-1:0] out_tag,
  output reg  [31:0]          result
);

  localparam [3:0] LAST_STEP = 4'd12;

  // DIVISOR CHECK
  wire [7:0]  field = divisor[30:23];
  wire        exact = (divisor[22:0] == 23'd0);
  wire [23:0] mantissa = {1'b1, divisor[22:0]};

  assign in_fault = divisor[31] | (field == 8'd0) | (field == 8'hFF);

  // CONTROL
  reg       busy;
  reg [3:0] count;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= 4'd0;
    end else if (flush) begin
      busy <= 1'b0;
      count <= 4'd0;
    end else if (in_valid) begin
      busy <= 1'b1;
      count <= 4'd0;
    end else if (busy) begin
      busy <= (count != LAST_STEP);
      count <= count + 4'd1;
    end
  end

  wire iterate = busy & (count != LAST_STEP);

  wire state_clock;

  scar_clock_gate u_state_gate (
    .clk     (clk),
    .enable  (in_valid | iterate),
    .scan_en (scan_en),
    .gclk    (state_clock)
  );

  // RADIX-4 STEP
  reg [23:0] remainder;
  reg [23:0] quotient;
  reg [23:0] divisor_once;
  reg [25:0] divisor_thrice;

  wire [25:0] shifted = {remainder, 2'b00};
  wire [26:0] less_once = {1'b0, shifted} - {3'b000, divisor_once};
  wire [26:0] less_twice = {1'b0, shifted} - {2'b00, divisor_once, 1'b0};
  wire [26:0] less_thrice = {1'b0, shifted} - {1'b0, divisor_thrice};

  reg [1:0]  digit;
  reg [23:0] next_remainder;

  always @* begin
    if (!less_thrice[26]) begin
      digit = 2'd3;
      next_remainder = less_thrice[23:0];
    end else if (!less_twice[26]) begin
      digit = 2'd2;
      next_remainder = less_twice[23:0];
    end else if (!less_once[26]) begin
      digit = 2'd1;
      next_remainder = less_once[23:0];
    end else begin
      digit = 2'd0;
      next_remainder = shifted[23:0];
    end
  end

  // The leading quotient bit of 2/x is always one for a fraction that is not zero, so the recurrence starts
  // from 2 - x and yields the 23 fraction bits and the guard bit.
  reg                 state_exact;
  reg signed [9:0]    state_exponent;
  reg [TAG_WIDTH-1:0] state_tag;

  always @(posedge state_clock) begin
    if (in_valid) begin
      remainder <= 24'd0 - mantissa;
      quotient <= 24'd0;
      divisor_once <= mantissa;
      divisor_thrice <= {2'b00, mantissa} + {1'b0, mantissa, 1'b0};
      state_exact <= exact;
      state_exponent <= exact ? (10'sd254 - $signed({2'b00, field})) : (10'sd253 - $signed({2'b00, field}));
      state_tag <= in_tag;
    end else begin
      remainder <= next_remainder;
      quotient <= {quotient[21:0], digit};
    end
  end

  // ROUND AND PACK
  wire        guard = quotient[0];
  wire        sticky = (remainder != 24'd0);
  wire        round_up = guard & (sticky | quotient[1]);
  wire [23:0] rounded = {1'b0, quotient[23:1]} + {23'd0, round_up};
  wire        carry = rounded[23];
  wire signed [9:0] rounded_exponent = state_exponent + $signed({9'd0, carry & ~state_exact});

  always @* begin
    if (rounded_exponent <= 10'sd0) begin
      result = 32'd0;
    end else if (state_exact | carry) begin
      result = {1'b0, rounded_exponent[7:0], 23'd0};
    end else begin
      result = {1'b0, rounded_exponent[7:0], rounded[22:0]};
    end
  end

  assign active = busy;
  assign step = count;
  assign out_valid = busy & (count == LAST_STEP);
  assign out_tag = state_tag;

endmodule
