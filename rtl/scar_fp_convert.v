// Signed 56-bit integer to FP32 in two register stages and a final rounding step, round to nearest even.
module scar_fp_convert #(
  parameter TAG_WIDTH = 8
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 scan_en,
  input  wire                 flush,
  input  wire                 in_valid,
  input  wire [TAG_WIDTH-1:0] in_tag,
  input  wire [55:0]          value,
  output wire                 out_valid,
  output wire [TAG_WIDTH-1:0] out_tag,
  output wire                 out_zero,
  output reg  [31:0]          result
);

  // STAGE VALIDS
  reg magnitude_valid;
  reg normal_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      normal_valid <= 1'b0;
    end else begin
      magnitude_valid <= in_valid & ~flush;
      normal_valid <= magnitude_valid & ~flush;
    end
  end

  wire magnitude_clock;
  wire normal_clock;

  scar_clock_gate u_magnitude_gate (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (magnitude_clock)
  );

  scar_clock_gate u_normal_gate (
    .clk     (clk),
    .enable  (magnitude_valid),
    .scan_en (scan_en),
    .gclk    (normal_clock)
  );

  // STAGE 1: MAGNITUDE
  reg [55:0]          magnitude;
  reg                 magnitude_sign;
  reg [TAG_WIDTH-1:0] magnitude_tag;

  always @(posedge magnitude_clock) begin
    magnitude <= value[55] ? (56'd0 - value) : value;
    magnitude_sign <= value[55];
    magnitude_tag <= in_tag;
  end

  // STAGE 2: NORMALIZE
  reg [5:0] leading_zeros;
  integer   position;

  always @* begin
    leading_zeros = 6'd56;
    for (position = 0; position < 56; position = position + 1) begin
      if (magnitude[position]) begin
        leading_zeros = 6'd55 - position[5:0];
      end
    end
  end

  wire [55:0] shifted = magnitude << leading_zeros;

  reg [25:0]          normal_top;
  reg                 normal_sticky;
  reg [5:0]           normal_exponent;
  reg                 normal_zero;
  reg                 normal_sign;
  reg [TAG_WIDTH-1:0] normal_tag;

  always @(posedge normal_clock) begin
    normal_top <= shifted[55:30];
    normal_sticky <= (shifted[29:0] != 30'd0);
    normal_exponent <= 6'd55 - leading_zeros;
    normal_zero <= (magnitude == 56'd0);
    normal_sign <= magnitude_sign;
    normal_tag <= magnitude_tag;
  end

  // ROUND AND PACK
  wire        guard = normal_top[1];
  wire        sticky = normal_top[0] | normal_sticky;
  wire        round_up = guard & (sticky | normal_top[2]);
  wire [24:0] rounded = {1'b0, normal_top[25:2]} + {24'd0, round_up};
  wire [7:0]  field = 8'd127 + {2'b00, normal_exponent} + {7'd0, rounded[24]};

  always @* begin
    if (normal_zero) begin
      result = 32'd0;
    end else begin
      result = {normal_sign, field, rounded[22:0]};
    end
  end

  assign out_valid = normal_valid;
  assign out_tag = normal_tag;
  assign out_zero = normal_zero;

endmodule
