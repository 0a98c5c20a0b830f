// Three-stage FP32 multiplier, round to nearest even, subnormals flushed to zero.
module scar_fp_multiply #(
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
  output wire [31:0]          product
);

  localparam [47:0] SIGN_CONSTANT = 48'h5555_5600_0000;

  // OPERANDS
  wire [7:0]  field_a = a[30:23];
  wire [7:0]  field_b = b[30:23];
  wire        zero_a = (field_a == 8'd0);
  wire        zero_b = (field_b == 8'd0);
  wire        infinite_a = (field_a == 8'hFF);
  wire        infinite_b = (field_b == 8'hFF);
  wire        nan_a = infinite_a & (a[22:0] != 23'd0);
  wire        nan_b = infinite_b & (b[22:0] != 23'd0);
  wire [23:0] mantissa_a = {1'b1, a[22:0]};
  wire [23:0] mantissa_b = {1'b1, b[22:0]};

  wire in_nan = nan_a | nan_b | (infinite_a & zero_b) | (infinite_b & zero_a);
  wire in_infinite = (infinite_a | infinite_b) & ~in_nan;
  wire in_zero = (zero_a | zero_b) & ~in_nan & ~in_infinite;
  wire signed [9:0] in_exponent = $signed({2'b00, field_a}) + $signed({2'b00, field_b}) - 10'sd127;

  // BOOTH PARTIAL PRODUCTS
  wire [26:0] multiplier_bits = {2'b00, mantissa_b, 1'b0};
  wire [47:0] row [0:14];
  wire [12:0] negative;

  genvar g;
  generate
    for (g = 0; g < 13; g = g + 1) begin : booth
      wire [2:0]  digit = multiplier_bits[2*g+2:2*g];
      wire        one = digit[0] ^ digit[1];
      wire        two = (digit == 3'b011) | (digit == 3'b100);
      wire [24:0] magnitude = one ? {1'b0, mantissa_a} : (two ? {mantissa_a, 1'b0} : 25'd0);
      wire [25:0] partial = {~digit[2], magnitude ^ {25{digit[2]}}};
      assign negative[g] = digit[2];
      assign row[g] = {22'd0, partial} << (2 * g);
    end
  endgenerate

  assign row[13] = {23'd0, negative[12], 1'b0, negative[11], 1'b0, negative[10], 1'b0, negative[9], 1'b0,
                    negative[8], 1'b0, negative[7], 1'b0, negative[6], 1'b0, negative[5], 1'b0, negative[4], 1'b0,
                    negative[3], 1'b0, negative[2], 1'b0, negative[1], 1'b0, negative[0]};
  assign row[14] = SIGN_CONSTANT;

  // CARRY-SAVE TREE
  wire [47:0] level1 [0:9];
  wire [47:0] level2 [0:6];
  wire [47:0] level3 [0:4];
  wire [47:0] level4 [0:3];
  wire [47:0] level5 [0:2];
  wire [47:0] tree_sum;
  wire [47:0] tree_carry;

  generate
    for (g = 0; g < 5; g = g + 1) begin : compress1
      assign level1[2*g] = row[3*g] ^ row[3*g+1] ^ row[3*g+2];
      assign level1[2*g+1] = ((row[3*g] & row[3*g+1]) | (row[3*g] & row[3*g+2]) | (row[3*g+1] & row[3*g+2])) << 1;
    end
    for (g = 0; g < 3; g = g + 1) begin : compress2
      assign level2[2*g] = level1[3*g] ^ level1[3*g+1] ^ level1[3*g+2];
      assign level2[2*g+1] = ((level1[3*g] & level1[3*g+1]) | (level1[3*g] & level1[3*g+2])
                             | (level1[3*g+1] & level1[3*g+2])) << 1;
    end
    for (g = 0; g < 2; g = g + 1) begin : compress3
      assign level3[2*g] = level2[3*g] ^ level2[3*g+1] ^ level2[3*g+2];
      assign level3[2*g+1] = ((level2[3*g] & level2[3*g+1]) | (level2[3*g] & level2[3*g+2])
                             | (level2[3*g+1] & level2[3*g+2])) << 1;
    end
  endgenerate

  assign level2[6] = level1[9];
  assign level3[4] = level2[6];

  assign level4[0] = level3[0] ^ level3[1] ^ level3[2];
  assign level4[1] = ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;
  assign level4[2] = level3[3];
  assign level4[3] = level3[4];

  assign level5[0] = level4[0] ^ level4[1] ^ level4[2];
  assign level5[1] = ((level4[0] & level4[1]) | (level4[0] & level4[2]) | (level4[1] & level4[2])) << 1;
  assign level5[2] = level4[3];

  assign tree_sum = level5[0] ^ level5[1] ^ level5[2];
  assign tree_carry = ((level5[0] & level5[1]) | (level5[0] & level5[2]) | (level5[1] & level5[2])) << 1;

  // STAGE VALIDS
  reg tree_valid;
  reg sum_valid;
  reg round_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tree_valid <= 1'b0;
      sum_valid <= 1'b0;
      round_valid <= 1'b0;
    end else begin
      tree_valid <= in_valid & ~flush;
      sum_valid <= tree_valid & ~flush;
      round_valid <= sum_valid & ~flush;
    end
  end

  wire tree_clock;
  wire sum_clock;
  wire round_clock;

  scar_clock_gate u_tree_gate (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (tree_clock)
  );

  scar_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (tree_valid),
    .scan_en (scan_en),
    .gclk    (sum_clock)
  );

  scar_clock_gate u_round_gate (
    .clk     (clk),
    .enable  (sum_valid),
    .scan_en (scan_en),
    .gclk    (round_clock)
  );

  // STAGE 1: PARTIAL PRODUCTS REDUCED
  reg [47:0]        tree_sum_q;
  reg [47:0]        tree_carry_q;
  reg signed [9:0]  tree_exponent;
  reg               tree_sign;
  reg               tree_nan;
  reg               tree_infinite;
  reg               tree_zero;
  reg [TAG_WIDTH-1:0] tree_tag;

  always @(posedge tree_clock) begin
    tree_sum_q <= tree_sum;
    tree_carry_q <= tree_carry;
    tree_exponent <= in_exponent;
    tree_sign <= a[31] ^ b[31];
    tree_nan <= in_nan;
    tree_infinite <= in_infinite;
    tree_zero <= in_zero;
    tree_tag <= in_tag;
  end

  // STAGE 2: CARRY PROPAGATION
  wire [47:0] full_product = tree_sum_q + tree_carry_q;

  reg [25:0]        sum_top;
  reg               sum_sticky;
  reg signed [9:0]  sum_exponent;
  reg               sum_sign;
  reg               sum_nan;
  reg               sum_infinite;
  reg               sum_zero;
  reg [TAG_WIDTH-1:0] sum_tag;

  always @(posedge sum_clock) begin
    sum_top <= full_product[47:22];
    sum_sticky <= (full_product[21:0] != 22'd0);
    sum_exponent <= tree_exponent;
    sum_sign <= tree_sign;
    sum_nan <= tree_nan;
    sum_infinite <= tree_infinite;
    sum_zero <= tree_zero;
    sum_tag <= tree_tag;
  end

  // STAGE 3: NORMALIZE AND ROUND
  wire [23:0] kept = sum_top[25] ? sum_top[25:2] : sum_top[24:1];
  wire        guard = sum_top[25] ? sum_top[1] : sum_top[0];
  wire        sticky = sum_top[25] ? (sum_top[0] | sum_sticky) : sum_sticky;
  wire        round_up = guard & (sticky | kept[0]);
  wire [24:0] rounded = {1'b0, kept} + {24'd0, round_up};
  wire signed [9:0] rounded_exponent = sum_exponent + $signed({9'd0, sum_top[25]}) + $signed({9'd0, rounded[24]});
  wire        overflow = (rounded_exponent >= 10'sd255);
  wire        underflow = (rounded_exponent <= 10'sd0);

  reg [31:0] packed_result;

  always @* begin
    if (sum_nan) begin
      packed_result = 32'h7FC0_0000;
    end else if (sum_infinite | (overflow & ~sum_zero)) begin
      packed_result = {sum_sign, 8'hFF, 23'd0};
    end else if (sum_zero | underflow) begin
      packed_result = {sum_sign, 31'd0};
    end else begin
      packed_result = {sum_sign, rounded_exponent[7:0], rounded[22:0]};
    end
  end

  reg [31:0]          round_result;
  reg [TAG_WIDTH-1:0] round_tag;

  always @(posedge round_clock) begin
    round_result <= packed_result;
    round_tag <= sum_tag;
  end

  assign out_valid = round_valid;
  assign out_tag = round_tag;
  assign product = round_result;

endmodule
