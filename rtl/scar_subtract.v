// Weighted neighbour sum, rounding, subtraction and saturation, with output assembly and the port handshake.
module scar_subtract (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [143:0] bcast_x,
  input  wire [6:0]   bcast_channel,
  input  wire         slot_active,
  input  wire [2:0]   slot_phase,
  input  wire [127:0] coef_words,
  output reg  [127:0] cln_out_data,
  output reg          cln_out_valid,
  output reg          cln_out_sof,
  input  wire         cln_out_ready,
  output reg          stall
);

  wire advance = ~stall;

  // PAIR SELECTION
  // The sample pair and a one-hot coefficient select for phase p are registered in phase p - 1, so that the
  // multipliers start from registers. The coefficients themselves are taken in their own phase.
  wire       select_phase = slot_active & (slot_phase >= 3'd3) & (slot_phase <= 3'd6);
  wire [1:0] select_index = slot_phase[1:0] + 2'd1;
  wire       select_clk;

  scar_clock_gate u_select_gate (
    .clk     (clk),
    .enable  (advance & select_phase),
    .scan_en (scan_en),
    .gclk    (select_clk)
  );

  reg [31:0] sample_pair;
  reg [3:0]  pair_select;

  always @(posedge select_clk) begin
    sample_pair <= bcast_x[32*select_index+16 +: 32];
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_select <= 4'd0;
    end else if (advance) begin
      pair_select <= select_phase ? 4'd1 << select_index : 4'd0;
    end
  end

  wire [31:0] coef_pair = ({32{pair_select[0]}} & coef_words[31:0])  | ({32{pair_select[1]}} & coef_words[63:32]) |
                          ({32{pair_select[2]}} & coef_words[95:64]) | ({32{pair_select[3]}} & coef_words[127:96]);

  // PRODUCT STAGE
  // Coefficients are stable from phase 4 to phase 7, so two multipliers take one pair of neighbours in each of
  // these phases.
  wire        pair_phase = slot_active & slot_phase[2];
  wire [1:0]  pair_index = slot_phase[1:0];

  wire signed [15:0] coef_a   = coef_pair[15:0];
  wire signed [15:0] coef_b   = coef_pair[31:16];
  wire signed [15:0] sample_a = sample_pair[15:0];
  wire signed [15:0] sample_b = sample_pair[31:16];
  wire signed [31:0] product_a = coef_a * sample_a;
  wire signed [31:0] product_b = coef_b * sample_b;
  wire signed [32:0] pair_sum  = {product_a[31], product_a} + {product_b[31], product_b};

  wire product_clk;

  scar_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (advance & pair_phase),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  reg [32:0] pair_sum_q;
  reg        pair_valid;
  reg        pair_first;
  reg        pair_last;

  always @(posedge product_clk) begin
    pair_sum_q <= pair_sum;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
      pair_last  <= 1'b0;
    end else if (advance) begin
      pair_valid <= pair_phase;
      pair_first <= pair_index == 2'd0;
      pair_last  <= pair_index == 2'd3;
    end
  end

  // CHANNEL CAPTURE
  wire capture = advance & slot_active & (slot_phase == 3'd7);
  wire capture_clk;

  scar_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (capture),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  reg [15:0] own_sample_q;
  reg [2:0]  lane_q;
  reg        first_beat_q;

  always @(posedge capture_clk) begin
    own_sample_q <= bcast_x[15:0];
    lane_q       <= bcast_channel[2:0];
    first_beat_q <= bcast_channel[6:3] == 4'd0;
  end

  // ACCUMULATION
  // The rounding constant 2^11 enters with the first pair.
  wire signed [34:0] pair_extended = {{2{pair_sum_q[32]}}, pair_sum_q};
  wire signed [34:0] accumulator_base;
  wire               accumulate = advance & pair_valid;
  wire               accumulator_clk;
  reg  signed [34:0] accumulator;
  reg                sum_valid;

  assign accumulator_base = pair_first ? 35'sd2048 : accumulator;

  scar_clock_gate u_accumulator_gate (
    .clk     (clk),
    .enable  (accumulate),
    .scan_en (scan_en),
    .gclk    (accumulator_clk)
  );

  always @(posedge accumulator_clk) begin
    accumulator <= accumulator_base + pair_extended;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else if (advance) begin
      sum_valid <= pair_valid & pair_last;
    end
  end

  // ROUNDING, SUBTRACTION AND SATURATION
  wire signed [23:0] rounded    = {accumulator[34], accumulator[34:12]};
  wire signed [23:0] own_sample = {{8{own_sample_q[15]}}, own_sample_q};
  wire signed [23:0] difference = own_sample - rounded;
  wire               in_range   = (difference[23:15] == 9'h000) | (difference[23:15] == 9'h1ff);
  wire [15:0]        cleaned    = in_range ? difference[15:0] : {difference[23], {15{~difference[23]}}};

  // OUTPUT ASSEMBLY
  wire [127:0] assembly;
  wire         lane_write = advance & sum_valid;

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
      wire       lane_clk;
      reg [15:0] result_q;

      scar_clock_gate u_gate (
        .clk     (clk),
        .enable  (lane_write & (lane_q == lane)),
        .scan_en (scan_en),
        .gclk    (lane_clk)
      );

      always @(posedge lane_clk) begin
        result_q <= cleaned;
      end

      assign assembly[16*lane +: 16] = result_q;
    end
  endgenerate

  reg  assembly_full;
  reg  assembly_sof;
  wire beat_complete  = lane_write & (lane_q == 3'd7);
  wire assembly_move  = assembly_full & (~cln_out_valid | cln_out_ready);
  wire full_next      = beat_complete | (assembly_full & ~assembly_move);
  wire out_valid_next = assembly_move | (cln_out_valid & ~cln_out_ready);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assembly_full <= 1'b0;
      assembly_sof  <= 1'b0;
    end else begin
      assembly_full <= full_next;
      if (beat_complete) begin
        assembly_sof <= first_beat_q;
      end
    end
  end

  // OUTPUT REGISTER
  wire output_clk;

  scar_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (assembly_move),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always @(posedge output_clk) begin
    cln_out_data <= assembly;
  end

  always @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      cln_out_sof <= 1'b0;
    end else begin
      cln_out_sof <= assembly_sof;
    end
  end

  // STALL
  // Kept as its own flop, equal to assembly_full & cln_out_valid, so that the widest net of the block starts at a
  // register output.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cln_out_valid <= 1'b0;
      stall         <= 1'b0;
    end else begin
      cln_out_valid <= out_valid_next;
      stall         <= full_next & out_valid_next;
    end
  end

endmodule
