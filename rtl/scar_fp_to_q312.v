// FP32 to Q3.12, round to nearest even and saturate to 16 bits.
module scar_fp_to_q312 (
  input  wire [31:0] value,
  output reg  [15:0] fixed,
  output wire        not_finite
);

  wire [7:0]  field = value[30:23];
  wire [23:0] mantissa = {1'b1, value[22:0]};
  wire [7:0]  shift = 8'd138 - field;

  wire [48:0] extended = {mantissa, 25'd0} >> shift[4:0];
  wire [23:0] whole = extended[48:25];
  wire        guard = extended[24];
  wire        sticky = (extended[23:0] != 24'd0);
  wire        round_up = guard & (sticky | whole[0]);
  wire [16:0] rounded = {1'b0, whole[15:0]} + {16'd0, round_up};
  wire        too_large = (whole[23:16] != 8'd0) | rounded[16] | rounded[15];

  assign not_finite = (field == 8'hFF);

  always @* begin
    if ((field == 8'd0) | (field < 8'd113)) begin
      fixed = 16'd0;
    end else if ((field >= 8'd138) | too_large) begin
      fixed = value[31] ? 16'h8000 : 16'h7FFF;
    end else if (value[31]) begin
      fixed = 16'd0 - rounded[15:0];
    end else begin
      fixed = rounded[15:0];
    end
  end

endmodule
