// Solver lane: two channel contexts interleaved on one FP32 multiply-subtract pipeline and one reciprocal unit.
module scar_solver_lane (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         abort,
  input  wire [31:0]  ridge,
  output wire         load_ready,
  input  wire         load_start,
  input  wire [6:0]   load_channel,
  input  wire         sum_valid,
  input  wire [55:0]  sum_data,
  output wire         result_valid,
  output wire [6:0]   result_channel,
  output wire [127:0] result_coef,
  output wire         result_fault,
  input  wire         result_ready
);

  localparam [31:0] ONE = 32'h3F80_0000;

  // INPUT REGISTERS
  reg        load_start_q;
  reg [6:0]  load_channel_q;
  reg        sum_valid_q;
  reg [55:0] sum_data_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_start_q <= 1'b0;
      load_channel_q <= 7'd0;
      sum_valid_q <= 1'b0;
    end else begin
      load_start_q <= load_start & load_ready & ~abort;
      load_channel_q <= load_channel;
      sum_valid_q <= sum_valid & ~abort;
    end
  end

  wire sum_clock;

  scar_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (sum_valid),
    .scan_en (scan_en),
    .gclk    (sum_clock)
  );

  always @(posedge sum_clock) begin
    sum_data_q <= sum_data;
  end

  // LOAD CONTROL
  wire [1:0] context_idle;
  reg        load_active;
  reg        load_context;
  reg [5:0]  load_count;

  wire load_begin = load_start_q & ~abort;
  wire load_target = ~context_idle[0];
  wire sum_take = load_active & sum_valid_q;
  wire load_last = sum_take & (load_count == 6'd43);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_active <= 1'b0;
      load_context <= 1'b0;
      load_count <= 6'd0;
    end else if (abort) begin
      load_active <= 1'b0;
      load_count <= 6'd0;
    end else if (load_begin) begin
      load_active <= 1'b1;
      load_context <= load_target;
      load_count <= 6'd0;
    end else if (sum_take) begin
      load_active <= ~load_last;
      load_count <= load_count + 6'd1;
    end
  end

  assign load_ready = ~load_active & ~load_start_q & (context_idle != 2'b00);

  // SUM CONVERSION
  wire        load_diagonal = (load_count == 6'd0) | (load_count == 6'd8) | (load_count == 6'd15)
                            | (load_count == 6'd21) | (load_count == 6'd26) | (load_count == 6'd30)
                            | (load_count == 6'd33) | (load_count == 6'd35);
  wire        convert_valid;
  wire [7:0]  convert_tag;
  wire        convert_zero;
  wire [31:0] convert_result;

  scar_fp_convert #(
    .TAG_WIDTH (8)
  ) u_convert (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .flush     (abort),
    .in_valid  (sum_take),
    .in_tag    ({load_context, load_diagonal, load_count}),
    .value     (sum_data_q),
    .out_valid (convert_valid),
    .out_tag   (convert_tag),
    .out_zero  (convert_zero),
    .result    (convert_result)
  );

  // A diagonal sum of exactly zero marks an unused neighbour, whose diagonal term is 1.0 without ridge.
  wire        convert_unused = convert_zero & convert_tag[6];
  wire [31:0] convert_data = convert_unused ? ONE : convert_result;

  // CONTEXTS
  wire [1:0]  context_ready;
  wire [1:0]  context_reciprocal;
  wire [1:0]  context_output;
  wire [11:0] context_dest;
  wire [5:0]  context_index;
  wire [63:0] context_a;
  wire [63:0] context_b;
  wire [63:0] context_c;
  wire [1:0]  context_output_request;
  wire [1:0]  context_fault_request;
  wire [13:0] context_channel;
  wire [1:0]  grant;
  wire [1:0]  context_fault;
  wire [1:0]  output_done;
  reg         owner_valid;
  reg         owner;

  wire        reciprocal_free;
  wire        arithmetic_free;

  wire        add_valid;
  wire [10:0] add_tag;
  wire [31:0] add_result;
  wire        reciprocal_valid;
  wire [6:0]  reciprocal_tag;
  wire [31:0] reciprocal_result;

  genvar c;
  generate
    for (c = 0; c < 2; c = c + 1) begin : channel_context
      scar_solver_context u_context (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .abort            (abort),
        .ridge            (ridge),
        .start            (load_begin & (load_target == c)),
        .start_channel    (load_channel_q),
        .load_done        (load_last & (load_context == c)),
        .convert_write    (convert_valid & (convert_tag[7] == c)),
        .convert_entry    (convert_tag[5:0]),
        .convert_data     (convert_data),
        .convert_unused   (convert_unused),
        .reciprocal_write (reciprocal_valid & (reciprocal_tag[6] == c)),
        .reciprocal_entry (reciprocal_tag[5:0]),
        .reciprocal_data  (reciprocal_result),
        .arithmetic_write (add_valid & ~add_tag[3] & (add_tag[10] == c)),
        .arithmetic_entry (add_tag[9:4]),
        .arithmetic_data  (add_result),
        .reciprocal_free  (reciprocal_free),
        .arithmetic_free  (arithmetic_free),
        .output_owned     (owner_valid & (owner == c)),
        .grant            (grant[c]),
        .issue_ready      (context_ready[c]),
        .op_reciprocal    (context_reciprocal[c]),
        .op_output        (context_output[c]),
        .op_dest          (context_dest[6*c +: 6]),
        .op_index         (context_index[3*c +: 3]),
        .operand_a        (context_a[32*c +: 32]),
        .operand_b        (context_b[32*c +: 32]),
        .operand_c        (context_c[32*c +: 32]),
        .fault            (context_fault[c]),
        .output_request   (context_output_request[c]),
        .fault_request    (context_fault_request[c]),
        .output_done      (output_done[c]),
        .idle             (context_idle[c]),
        .channel          (context_channel[7*c +: 7])
      );
    end
  endgenerate

  // CONTEXT AGE
  // The context that began its channel first has priority at issue and at the output register.
  reg older;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      older <= 1'b0;
    end else if (load_begin) begin
      older <= context_idle[~load_target] ? load_target : ~load_target;
    end else if (context_idle[older] & ~context_idle[~older]) begin
      older <= ~older;
    end
  end

  // ISSUE
  assign grant[0] = context_ready[0] & (~older | ~context_ready[1]);
  assign grant[1] = context_ready[1] & ~grant[0];

  wire issue = grant[0] | grant[1];
  wire issue_context = grant[1];

  reg        issue_arithmetic;
  reg        issue_reciprocal;
  reg        issue_output;
  reg        issue_context_q;
  reg [5:0]  issue_dest;
  reg [2:0]  issue_index;
  reg [31:0] operand_a;
  reg [31:0] operand_b;
  reg [31:0] operand_c;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_arithmetic <= 1'b0;
      issue_reciprocal <= 1'b0;
    end else begin
      issue_arithmetic <= issue & ~context_reciprocal[issue_context] & ~abort;
      issue_reciprocal <= issue & context_reciprocal[issue_context] & ~abort;
    end
  end

  wire operand_clock;

  scar_clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (operand_clock)
  );

  always @(posedge operand_clock) begin
    issue_output <= context_output[issue_context];
    issue_context_q <= issue_context;
    issue_dest <= context_dest[6*issue_context +: 6];
    issue_index <= context_index[3*issue_context +: 3];
    operand_a <= context_a[32*issue_context +: 32];
    operand_b <= context_b[32*issue_context +: 32];
    operand_c <= context_c[32*issue_context +: 32];
  end

  // MULTIPLY
  wire        multiply_valid;
  wire [42:0] multiply_tag;
  wire [31:0] multiply_result;

  scar_fp_multiply #(
    .TAG_WIDTH (43)
  ) u_multiply (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .flush     (abort),
    .in_valid  (issue_arithmetic),
    .in_tag    ({operand_c, issue_context_q, issue_dest, issue_output, issue_index}),
    .a         (operand_a),
    .b         (operand_b),
    .out_valid (multiply_valid),
    .out_tag   (multiply_tag),
    .product   (multiply_result)
  );

  // SUBTRACT
  scar_fp_add #(
    .TAG_WIDTH (11)
  ) u_add (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .flush     (abort),
    .in_valid  (multiply_valid),
    .in_tag    (multiply_tag[10:0]),
    .a         (multiply_tag[42:11]),
    .b         ({~multiply_result[31], multiply_result[30:0]}),
    .out_valid (add_valid),
    .out_tag   (add_tag),
    .sum       (add_result)
  );

  // RECIPROCAL
  wire       reciprocal_fault;
  wire       reciprocal_active;
  wire [3:0] reciprocal_step;

  scar_fp_reciprocal #(
    .TAG_WIDTH (7)
  ) u_reciprocal (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .flush     (abort),
    .in_valid  (issue_reciprocal),
    .in_tag    ({issue_context_q, issue_dest}),
    .divisor   (operand_a),
    .in_fault  (reciprocal_fault),
    .active    (reciprocal_active),
    .step      (reciprocal_step),
    .out_valid (reciprocal_valid),
    .out_tag   (reciprocal_tag),
    .result    (reciprocal_result)
  );

  assign context_fault[0] = issue_reciprocal & reciprocal_fault & ~issue_context_q;
  assign context_fault[1] = issue_reciprocal & reciprocal_fault & issue_context_q;

  // A reciprocal reaches storage 15 cycles after it is issued and a multiply-subtract 9 cycles after, so the
  // issue slot in step 5 of the recurrence is left empty to keep the two writes apart.
  assign reciprocal_free = ~issue_reciprocal & (~reciprocal_active | (reciprocal_step >= 4'd11));
  assign arithmetic_free = ~(reciprocal_active & (reciprocal_step == 4'd5));

  // OUTPUT CONVERSION
  reg        fixed_valid;
  reg [31:0] fixed_value;
  reg [2:0]  fixed_index;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fixed_valid <= 1'b0;
    end else begin
      fixed_valid <= add_valid & add_tag[3] & ~abort;
    end
  end

  wire fixed_clock;

  scar_clock_gate u_fixed_gate (
    .clk     (clk),
    .enable  (add_valid & add_tag[3]),
    .scan_en (scan_en),
    .gclk    (fixed_clock)
  );

  always @(posedge fixed_clock) begin
    fixed_value <= add_result;
    fixed_index <= add_tag[2:0];
  end

  wire [15:0] coefficient;
  wire        coefficient_not_finite;

  scar_fp_to_q312 u_to_q312 (
    .value      (fixed_value),
    .fixed      (coefficient),
    .not_finite (coefficient_not_finite)
  );

  // OUTPUT REGISTER
  reg         result_valid_q;
  reg [6:0]   result_channel_q;
  reg         result_fault_q;
  reg         fault_pending;
  reg [127:0] result_coef_q;

  wire owner_next = context_fault_request[older] ? older : ~older;
  wire fault_grant = ~owner_valid & ~result_valid_q & (context_fault_request != 2'b00);
  wire owner_grant = ~owner_valid & ~result_valid_q & ~fault_grant & (context_output_request != 2'b00);
  wire owner_choice = context_output_request[older] ? older : ~older;
  wire result_last = fixed_valid & (fixed_index == 3'd7);
  wire result_bad = fault_pending | coefficient_not_finite;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner_valid <= 1'b0;
      owner <= 1'b0;
      result_valid_q <= 1'b0;
      result_channel_q <= 7'd0;
      result_fault_q <= 1'b0;
      fault_pending <= 1'b0;
    end else if (abort) begin
      owner_valid <= 1'b0;
      result_valid_q <= 1'b0;
    end else begin
      if (fault_grant) begin
        result_valid_q <= 1'b1;
        result_channel_q <= context_channel[7*owner_next +: 7];
        result_fault_q <= 1'b1;
      end else if (owner_grant) begin
        owner_valid <= 1'b1;
        owner <= owner_choice;
        result_channel_q <= context_channel[7*owner_choice +: 7];
        fault_pending <= 1'b0;
      end else if (result_last) begin
        owner_valid <= 1'b0;
        result_valid_q <= 1'b1;
        result_fault_q <= result_bad;
      end else if (result_valid_q & result_ready) begin
        result_valid_q <= 1'b0;
      end
      if (fixed_valid & coefficient_not_finite) begin
        fault_pending <= 1'b1;
      end
    end
  end

  assign output_done[0] = (fault_grant & ~owner_next) | (result_last & ~owner);
  assign output_done[1] = (fault_grant & owner_next) | (result_last & owner);

  wire coef_clock;

  scar_clock_gate u_coef_gate (
    .clk     (clk),
    .enable  (fixed_valid | fault_grant),
    .scan_en (scan_en),
    .gclk    (coef_clock)
  );

  always @(posedge coef_clock or negedge rst_n) begin
    if (!rst_n) begin
      result_coef_q <= 128'd0;
    end else if (fault_grant | (result_last & result_bad)) begin
      result_coef_q <= 128'd0;
    end else begin
      result_coef_q <= {coefficient, result_coef_q[127:16]};
    end
  end

  assign result_valid = result_valid_q;
  assign result_channel = result_channel_q;
  assign result_coef = result_coef_q;
  assign result_fault = result_fault_q;

endmodule
