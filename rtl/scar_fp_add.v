// FP32 adder in three register stages and a final rounding step, round to nearest even, subnormals flushed.
module scar_fp_add #(
  parameter TAG_WIDTH = 8
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 scan_en,
  input  wire                 flush,
  input  wire                 in_valid,
  input  wire [TAG_WIDTH-1:0] in_tag,
  input  wire [31:0]          a,
  input  wire [31:0]          b,
  output wire                 out_valid,
  output wire [TAG_WIDTH-1:0] out_tag,
  output reg  [31:0]          sum
);

  // OPERANDS
  wire [7:0] field_a = a[30:23];
  wire [7:0] field_b = b[30:23];
  wire       zero_a = (field_a == 8'd0);
  wire       zero_b = (field_b == 8'd0);
  wire       infinite_a = (field_a == 8'hFF);
  wire       infinite_b = (field_b == 8'hFF);
  wire       nan_a = infinite_a & (a[22:0] != 23'd0);
  wire       nan_b = infinite_b & (b[22:0] != 23'd0);

  wire in_nan = nan_a | nan_b | (infinite_a & infinite_b & (a[31] ^ b[31]));
  wire in_infinite = (infinite_a | infinite_b) & ~in_nan;
  wire in_infinite_sign = infinite_a ? a[31] : b[31];

  // Flushed operands compare as zero whatever their fraction.
  wire [30:0] key_a = zero_a ? 31'd0 : a[30:0];
  wire [30:0] key_b = zero_b ? 31'd0 : b[30:0];
  wire        swap = (key_b > key_a);
  wire [7:0]  difference_ab = field_a - field_b;
  wire [7:0]  difference_ba = field_b - field_a;
  wire [7:0]  difference = swap ? difference_ba : difference_ab;

  wire [23:0] mantissa_a = zero_a ? 24'd0 : {1'b1, a[22:0]};
  wire [23:0] mantissa_b = zero_b ? 24'd0 : {1'b1, b[22:0]};

  // STAGE VALIDS
  reg order_valid;
  reg add_valid;
  reg normal_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_valid <= 1'b0;
      add_valid <= 1'b0;
      normal_valid <= 1'b0;
    end else begin
      order_valid <= in_valid & ~flush;
      add_valid <= order_valid & ~flush;
      normal_valid <= add_valid & ~flush;
    end
  end

  wire order_clock;
  wire add_clock;
  wire normal_clock;

  scar_clock_gate u_order_gate (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (order_clock)
  );

  scar_clock_gate u_add_gate (
    .clk     (clk),
    .enable  (order_valid),
    .scan_en (scan_en),
    .gclk    (add_clock)
  );

  scar_clock_gate u_normal_gate (
    .clk     (clk),
    .enable  (add_valid),
    .scan_en (scan_en),
    .gclk    (normal_clock)
  );

  // STAGE 1: ORDER BY MAGNITUDE
  reg [23:0]          order_big;
  reg [23:0]          order_small;
  reg [4:0]           order_shift;
  reg [7:0]           order_field;
  reg                 order_sign;
  reg                 order_subtract;
  reg                 order_nan;
  reg                 order_infinite;
  reg                 order_infinite_sign;
  reg                 order_zero_sign;
  reg [TAG_WIDTH-1:0] order_tag;

  always @(posedge order_clock) begin
    order_big <= swap ? mantissa_b : mantissa_a;
    order_small <= swap ? mantissa_a : mantissa_b;
    order_shift <= (difference > 8'd27) ? 5'd27 : difference[4:0];
    order_field <= swap ? field_b : field_a;
    order_sign <= swap ? b[31] : a[31];
    order_subtract <= a[31] ^ b[31];
    order_nan <= in_nan;
    order_infinite <= in_infinite;
    order_infinite_sign <= in_infinite_sign;
    order_zero_sign <= a[31] & b[31];
    order_tag <= in_tag;
  end

  // STAGE 2: ALIGN AND ADD
  wire [26:0] small_extended = {order_small, 3'b000};
  wire [26:0] small_shifted = small_extended >> order_shift;
  wire [26:0] lost_mask = ~(27'h7FF_FFFF << order_shift);
  wire        lost = ((small_extended & lost_mask) != 27'd0);
  wire [27:0] aligned = {1'b0, small_shifted[26:1], small_shifted[0] | lost};
  wire [27:0] big_extended = {1'b0, order_big, 3'b000};
  wire [27:0] raw_sum = order_subtract ? (big_extended - aligned) : (big_extended + aligned);

  reg [27:0]          add_sum;
  reg [7:0]           add_field;
  reg                 add_sign;
  reg                 add_nan;
  reg                 add_infinite;
  reg                 add_infinite_sign;
  reg                 add_zero_sign;
  reg [TAG_WIDTH-1:0] add_tag;

  always @(posedge add_clock) begin
    add_sum <= raw_sum;
    add_field <= order_field;
    add_sign <= order_sign;
    add_nan <= order_nan;
    add_infinite <= order_infinite;
    add_infinite_sign <= order_infinite_sign;
    add_zero_sign <= order_zero_sign;
    add_tag <= order_tag;
  end

  // STAGE 3: NORMALIZE
  reg [4:0] leading_zeros;
  integer   position;

  always @* begin
    leading_zeros = 5'd27;
    for (position = 0; position < 27; position = position + 1) begin
      if (add_sum[position]) begin
        leading_zeros = 5'd26 - position[4:0];
      end
    end
  end

  wire [26:0] shifted_left = add_sum[26:0] << leading_zeros;
  wire [26:0] normalized = add_sum[27] ? {add_sum[27:2], add_sum[1] | add_sum[0]} : shifted_left;
  wire signed [9:0] normalized_exponent = add_sum[27] ? $signed({2'b00, add_field}) + 10'sd1
                                                      : $signed({2'b00, add_field}) - $signed({5'd0, leading_zeros});

  reg [26:0]          normal_mantissa;
  reg signed [9:0]    normal_exponent;
  reg                 normal_zero;
  reg                 normal_sign;
  reg                 normal_nan;
  reg                 normal_infinite;
  reg                 normal_infinite_sign;
  reg                 normal_zero_sign;
  reg [TAG_WIDTH-1:0] normal_tag;

  always @(posedge normal_clock) begin
    normal_mantissa <= normalized;
    normal_exponent <= normalized_exponent;
    normal_zero <= (add_sum == 28'd0);
    normal_sign <= add_sign;
    normal_nan <= add_nan;
    normal_infinite <= add_infinite;
    normal_infinite_sign <= add_infinite_sign;
    normal_zero_sign <= add_zero_sign;
    normal_tag <= add_tag;
  end

  // ROUND AND PACK
  wire [23:0] kept = normal_mantissa[26:3];
  wire        guard = normal_mantissa[2];
  wire        sticky = normal_mantissa[1] | normal_mantissa[0];
  wire        round_up = guard & (sticky | kept[0]);
  wire [24:0] rounded = {1'b0, kept} + {24'd0, round_up};
  wire signed [9:0] rounded_exponent = normal_exponent + $signed({9'd0, rounded[24]});

  // An exact cancellation gives +0, two zero operands keep their common sign.
  always @* begin
    if (normal_nan) begin
      sum = 32'h7FC0_0000;
    end else if (normal_infinite) begin
      sum = {normal_infinite_sign, 8'hFF, 23'd0};
    end else if (normal_zero) begin
      sum = {normal_zero_sign, 31'd0};
    end else if (rounded_exponent >= 10'sd255) begin
      sum = {normal_sign, 8'hFF, 23'd0};
    end else if (rounded_exponent <= 10'sd0) begin
      sum = {normal_sign, 31'd0};
    end else begin
      sum = {normal_sign, rounded_exponent[7:0], rounded[22:0]};
    end
  end

  assign out_valid = normal_valid;
  assign out_tag = normal_tag;

endmodule
