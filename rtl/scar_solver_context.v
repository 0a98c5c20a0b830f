// One channel's storage, scoreboard and operation sequence inside a solver lane.
module scar_solver_context (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        abort,
  input  wire [31:0] ridge,

  input  wire        start,
  input  wire [6:0]  start_channel,
  input  wire        load_done,

  input  wire        convert_write,
  input  wire [5:0]  convert_entry,
  input  wire [31:0] convert_data,
  input  wire        convert_unused,
  input  wire        reciprocal_write,
  input  wire [5:0]  reciprocal_entry,
  input  wire [31:0] reciprocal_data,
  input  wire        arithmetic_write,
  input  wire [5:0]  arithmetic_entry,
  input  wire [31:0] arithmetic_data,

  input  wire        reciprocal_free,
  input  wire        arithmetic_free,
  input  wire        output_owned,
  input  wire        grant,
  output wire        issue_ready,
  output wire        op_reciprocal,
  output wire        op_output,
  output wire [5:0]  op_dest,
  output wire [2:0]  op_index,
  output wire [31:0] operand_a,
  output wire [31:0] operand_b,
  output wire [31:0] operand_c,

  input  wire        fault,
  output wire        output_request,
  output wire        fault_request,
  input  wire        output_done,
  output wire        idle,
  output wire [6:0]  channel
);

  // CONTEXT STATES
  localparam [2:0] STATE_IDLE   = 3'd0;
  localparam [2:0] STATE_LOAD   = 3'd1;
  localparam [2:0] STATE_RUN    = 3'd2;
  localparam [2:0] STATE_FAULT  = 3'd3;
  localparam [2:0] STATE_FINISH = 3'd4;

  // OPERATION PHASES
  localparam [2:0] PHASE_RIDGE      = 3'd0;
  localparam [2:0] PHASE_RECIPROCAL = 3'd1;
  localparam [2:0] PHASE_FACTOR     = 3'd2;
  localparam [2:0] PHASE_UPDATE     = 3'd3;
  localparam [2:0] PHASE_FORWARD    = 3'd4;
  localparam [2:0] PHASE_SCALE      = 3'd5;
  localparam [2:0] PHASE_BACK       = 3'd6;
  localparam [2:0] PHASE_OUTPUT     = 3'd7;

  // OPERAND SOURCES
  localparam [1:0] A_STORAGE = 2'd0;
  localparam [1:0] A_RIDGE   = 2'd1;
  localparam [1:0] A_ZERO    = 2'd2;
  localparam [1:0] B_STORAGE = 2'd0;
  localparam [1:0] B_COLUMN  = 2'd1;
  localparam [1:0] B_RIDGE   = 2'd2;
  localparam [1:0] B_ZERO    = 2'd3;

  localparam [31:0] MINUS_ZERO = 32'h8000_0000;
  localparam [31:0] MINUS_ONE  = 32'hBF80_0000;
  localparam [5:0]  RIGHT_SIDE = 6'd36;

  // Entry of the pair (row, column) with row <= column, in the order of the sums.
  function [5:0] pair_entry;
    input [2:0] row;
    input [2:0] column;
    reg   [5:0] base;
    begin
      case (row)
        3'd0:    base = 6'd0;
        3'd1:    base = 6'd8;
        3'd2:    base = 6'd15;
        3'd3:    base = 6'd21;
        3'd4:    base = 6'd26;
        3'd5:    base = 6'd30;
        3'd6:    base = 6'd33;
        default: base = 6'd35;
      endcase
      pair_entry = base + {3'd0, column} - {3'd0, row};
    end
  endfunction

  // STATE
  reg [2:0]  state;
  reg [2:0]  phase;
  reg [2:0]  pivot;
  reg [2:0]  row;
  reg [2:0]  column;
  reg [6:0]  channel_q;
  reg [7:0]  unused;
  reg [43:0] pending;

  // CURRENT OPERATION
  reg [1:0] op_kind;
  reg [1:0] op_a_select;
  reg [5:0] op_a_entry;
  reg       op_a_negate;
  reg       op_a_check;
  reg [1:0] op_b_select;
  reg [3:0] op_b_index;
  reg [5:0] op_b_entry;
  reg       op_b_check;
  reg       op_c_zero;
  reg [5:0] op_c_entry;
  reg [43:0] op_c_select;
  reg       op_c_check;
  reg [5:0] op_dest_q;
  reg       op_write_q;
  reg       op_column_write;
  reg [2:0] op_pivot;
  reg [2:0] op_index_q;

  localparam [1:0] KIND_ARITHMETIC = 2'd0;
  localparam [1:0] KIND_RECIPROCAL = 2'd1;
  localparam [1:0] KIND_OUTPUT     = 2'd2;

  // NEXT POSITION IN THE SEQUENCE
  reg [2:0] next_phase;
  reg [2:0] next_pivot;
  reg [2:0] next_row;
  reg [2:0] next_column;
  reg       sequence_end;

  always @* begin
    next_phase = phase;
    next_pivot = pivot;
    next_row = row;
    next_column = column;
    sequence_end = 1'b0;
    case (phase)
      PHASE_RIDGE: begin
        if (pivot == 3'd7) begin
          next_phase = PHASE_RECIPROCAL;
          next_pivot = 3'd0;
        end else begin
          next_pivot = pivot + 3'd1;
        end
      end
      PHASE_RECIPROCAL: begin
        if (pivot == 3'd7) begin
          next_phase = PHASE_SCALE;
          next_pivot = 3'd0;
        end else begin
          next_phase = PHASE_FACTOR;
          next_row = pivot + 3'd1;
        end
      end
      PHASE_FACTOR: begin
        if (row == 3'd7) begin
          next_phase = PHASE_UPDATE;
          next_row = pivot + 3'd1;
          next_column = pivot + 3'd1;
        end else begin
          next_row = row + 3'd1;
        end
      end
      PHASE_UPDATE: begin
        if (column != row) begin
          next_column = column + 3'd1;
        end else if (row != 3'd7) begin
          next_row = row + 3'd1;
          next_column = pivot + 3'd1;
        end else begin
          next_phase = PHASE_FORWARD;
          next_row = pivot + 3'd1;
        end
      end
      PHASE_FORWARD: begin
        if (row == 3'd7) begin
          next_phase = PHASE_RECIPROCAL;
          next_pivot = pivot + 3'd1;
        end else begin
          next_row = row + 3'd1;
        end
      end
      PHASE_SCALE: begin
        if (pivot == 3'd7) begin
          next_phase = PHASE_BACK;
          next_row = 3'd6;
        end else begin
          next_pivot = pivot + 3'd1;
        end
      end
      PHASE_BACK: begin
        if (row != 3'd0) begin
          next_row = row - 3'd1;
        end else if (pivot != 3'd1) begin
          next_pivot = pivot - 3'd1;
          next_row = pivot - 3'd2;
        end else begin
          next_phase = PHASE_OUTPUT;
          next_row = 3'd0;
        end
      end
      default: begin
        next_row = row + 3'd1;
        sequence_end = (row == 3'd7);
      end
    endcase
    if (start) begin
      next_phase = PHASE_RIDGE;
      next_pivot = 3'd0;
    end
  end

  // OPERATION DECODE
  // Multiplications alone run as -0 - (-a) * b, the ridge add as G - ridge * (-1) and the output pass as
  // w - (-0) * (-0); each gives the bit pattern of the plain operation.
  reg [1:0] decode_kind;
  reg [1:0] decode_a_select;
  reg [5:0] decode_a_entry;
  reg       decode_a_negate;
  reg       decode_a_check;
  reg [1:0] decode_b_select;
  reg [3:0] decode_b_index;
  reg [5:0] decode_b_entry;
  reg       decode_b_check;
  reg       decode_c_zero;
  reg [5:0] decode_c_entry;
  reg       decode_c_check;
  reg [5:0] decode_dest;
  reg       decode_write;
  reg       decode_column_write;

  wire [5:0] pivot_diagonal = pair_entry(next_pivot, next_pivot);
  wire [5:0] factor_entry = pair_entry(next_pivot, next_row);
  wire [5:0] update_entry = pair_entry(next_column, next_row);
  wire [5:0] back_entry = pair_entry(next_row, next_pivot);
  wire [5:0] row_right = RIGHT_SIDE + {3'd0, next_row};
  wire [5:0] pivot_right = RIGHT_SIDE + {3'd0, next_pivot};

  always @* begin
    decode_kind = KIND_ARITHMETIC;
    decode_a_select = A_STORAGE;
    decode_a_entry = factor_entry;
    decode_a_negate = 1'b0;
    decode_a_check = 1'b1;
    decode_b_select = B_STORAGE;
    decode_b_index = {1'b1, next_pivot};
    decode_b_entry = pivot_right;
    decode_b_check = 1'b1;
    decode_c_zero = 1'b0;
    decode_c_entry = row_right;
    decode_c_check = 1'b1;
    decode_dest = row_right;
    decode_write = 1'b1;
    decode_column_write = 1'b0;
    case (next_phase)
      PHASE_RIDGE: begin
        decode_a_select = A_RIDGE;
        decode_a_check = 1'b0;
        decode_b_select = B_RIDGE;
        decode_b_check = 1'b0;
        decode_c_entry = pivot_diagonal;
        decode_dest = pivot_diagonal;
      end
      PHASE_RECIPROCAL: begin
        decode_kind = KIND_RECIPROCAL;
        decode_a_entry = pivot_diagonal;
        decode_b_check = 1'b0;
        decode_c_check = 1'b0;
        decode_dest = pivot_diagonal;
      end
      PHASE_FACTOR: begin
        decode_a_negate = 1'b1;
        decode_b_index = {1'b0, next_pivot};
        decode_b_entry = pivot_diagonal;
        decode_c_zero = 1'b1;
        decode_c_check = 1'b0;
        decode_dest = factor_entry;
        decode_column_write = 1'b1;
      end
      PHASE_UPDATE: begin
        decode_b_select = B_COLUMN;
        decode_b_index = {1'b0, next_column - 3'd1};
        decode_b_check = 1'b0;
        decode_c_entry = update_entry;
        decode_dest = update_entry;
      end
      PHASE_FORWARD: begin
      end
      PHASE_SCALE: begin
        decode_a_entry = pivot_diagonal;
        decode_a_negate = 1'b1;
        decode_c_zero = 1'b1;
        decode_c_check = 1'b0;
        decode_dest = pivot_right;
      end
      PHASE_BACK: begin
        decode_a_entry = back_entry;
      end
      default: begin
        decode_kind = KIND_OUTPUT;
        decode_a_select = A_ZERO;
        decode_a_negate = 1'b1;
        decode_a_check = 1'b0;
        decode_b_select = B_ZERO;
        decode_b_check = 1'b0;
        decode_write = 1'b0;
      end
    endcase
  end

  // SCOREBOARD AND ISSUE
  // The operand check is made one cycle ahead, for both the current and the next operation against the
  // scoreboard as it will be, so that no scoreboard lookup lies on the issue path.
  wire [43:0] written;
  reg         operands_clear;

  wire [63:0] pending_kept = {20'd0, pending & ~written};
  wire [63:0] pending_issued = pending_kept | ({63'd0, op_write_q} << op_dest_q);

  wire hold_clear = ~(op_a_check & pending_kept[op_a_entry]) & ~(op_b_check & pending_kept[op_b_entry])
                  & ~(op_c_check & pending_kept[op_c_entry]);
  wire next_clear = ~(decode_a_check & pending_issued[decode_a_entry])
                  & ~(decode_b_check & pending_issued[decode_b_entry])
                  & ~(decode_c_check & pending_issued[decode_c_entry]);
  wire unit_free = (op_kind == KIND_RECIPROCAL) ? reciprocal_free : arithmetic_free;
  wire owner_ok = (op_kind != KIND_OUTPUT) | output_owned;

  assign issue_ready = (state == STATE_RUN) & operands_clear & unit_free & owner_ok;

  wire issue = grant & issue_ready;
  wire advance = start | issue;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operands_clear <= 1'b0;
    end else if (abort | start) begin
      operands_clear <= 1'b0;
    end else if (issue) begin
      operands_clear <= next_clear;
    end else begin
      operands_clear <= hold_clear;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      pending <= 44'd0;
    end else if (abort) begin
      state <= STATE_IDLE;
      pending <= 44'd0;
    end else begin
      if (start) begin
        pending <= {44{1'b1}};
      end else begin
        pending <= (pending & ~written) | ({43'd0, issue & op_write_q} << op_dest_q);
      end
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_LOAD;
          end
        end
        STATE_LOAD: begin
          if (load_done) begin
            state <= STATE_RUN;
          end
        end
        STATE_RUN: begin
          if (fault) begin
            state <= STATE_FAULT;
          end else if (issue & sequence_end) begin
            state <= STATE_FINISH;
          end
        end
        default: begin
          if (output_done) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // SEQUENCE POSITION AND OPERATION REGISTER
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_RIDGE;
      pivot <= 3'd0;
      row <= 3'd0;
      column <= 3'd0;
      channel_q <= 7'd0;
      op_kind <= KIND_ARITHMETIC;
      op_a_select <= A_STORAGE;
      op_a_entry <= 6'd0;
      op_a_negate <= 1'b0;
      op_a_check <= 1'b0;
      op_b_select <= B_STORAGE;
      op_b_index <= 4'd0;
      op_b_entry <= 6'd0;
      op_b_check <= 1'b0;
      op_c_zero <= 1'b0;
      op_c_entry <= 6'd0;
      op_c_select <= 44'd0;
      op_c_check <= 1'b0;
      op_dest_q <= 6'd0;
      op_write_q <= 1'b0;
      op_column_write <= 1'b0;
      op_pivot <= 3'd0;
      op_index_q <= 3'd0;
    end else if (advance) begin
      phase <= next_phase;
      pivot <= next_pivot;
      row <= next_row;
      column <= next_column;
      if (start) begin
        channel_q <= start_channel;
      end
      op_kind <= decode_kind;
      op_a_select <= decode_a_select;
      op_a_entry <= decode_a_entry;
      op_a_negate <= decode_a_negate;
      op_a_check <= decode_a_check;
      op_b_select <= decode_b_select;
      op_b_index <= decode_b_index;
      op_b_entry <= decode_b_entry;
      op_b_check <= decode_b_check;
      op_c_zero <= decode_c_zero;
      op_c_entry <= decode_c_entry;
      op_c_select <= decode_c_zero ? 44'd0 : (44'd1 << decode_c_entry);
      op_c_check <= decode_c_check;
      op_dest_q <= decode_dest;
      op_write_q <= decode_write;
      op_column_write <= decode_column_write;
      op_pivot <= next_pivot;
      op_index_q <= next_row;
    end
  end

  // UNUSED NEIGHBOURS
  wire [7:0] unused_found;

  genvar e;
  generate
    for (e = 0; e < 8; e = e + 1) begin : diagonal
      assign unused_found[e] = convert_write & convert_unused & (convert_entry == pair_entry(e, e));
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unused <= 8'd0;
    end else if (start) begin
      unused <= 8'd0;
    end else begin
      unused <= unused | unused_found;
    end
  end

  // WRITE STAGE
  // Writes are registered once more here, so that the result buses reach the 44 entries straight from flops.
  reg        write_valid;
  reg [5:0]  write_entry;
  reg [31:0] write_data;

  wire write_any = convert_write | reciprocal_write | arithmetic_write;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_any & ~abort;
    end
  end

  wire write_clock;

  scar_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (write_any),
    .scan_en (scan_en),
    .gclk    (write_clock)
  );

  always @(posedge write_clock) begin
    if (convert_write) begin
      write_entry <= convert_entry;
      write_data <= convert_data;
    end else if (reciprocal_write) begin
      write_entry <= reciprocal_entry;
      write_data <= reciprocal_data;
    end else begin
      write_entry <= arithmetic_entry;
      write_data <= arithmetic_data;
    end
  end

  // STORAGE
  wire [32*44-1:0] storage_flat;

  generate
    for (e = 0; e < 44; e = e + 1) begin : storage
      wire       entry_clock;
      reg [31:0] value;

      assign written[e] = write_valid & (write_entry == e);

      scar_clock_gate u_entry_gate (
        .clk     (clk),
        .enable  (written[e]),
        .scan_en (scan_en),
        .gclk    (entry_clock)
      );

      always @(posedge entry_clock) begin
        value <= write_data;
      end

      assign storage_flat[32*e +: 32] = value;
    end
  endgenerate

  // A PORT
  // Entries beyond the matrix read as zero, so the A port is a plain 64-way selection.
  wire [32*64-1:0] matrix_padded = {{(32*28){1'b0}}, storage_flat[32*36-1:0]};
  wire [31:0]      storage_a = matrix_padded[32*op_a_entry +: 32];

  // COLUMN BUFFER
  // The column entries before scaling are kept here while the factor overwrites them in place; a column is
  // rewritten only after every update of the previous one has read it.
  wire [32*8-1:0] column_flat;

  assign column_flat[32*7 +: 32] = 32'd0;

  generate
    for (e = 0; e < 7; e = e + 1) begin : column_buffer
      wire       column_clock;
      reg [31:0] value;

      scar_clock_gate u_column_gate (
        .clk     (clk),
        .enable  (issue & op_column_write & (op_index_q == e + 1)),
        .scan_en (scan_en),
        .gclk    (column_clock)
      );

      always @(posedge column_clock) begin
        value <= storage_a;
      end

      assign column_flat[32*e +: 32] = value;
    end
  endgenerate

  // OPERAND READ
  wire [32*16-1:0] b_storage_flat;

  generate
    for (e = 0; e < 8; e = e + 1) begin : b_storage
      assign b_storage_flat[32*e +: 32] = storage_flat[32*pair_entry(e, e) +: 32];
      assign b_storage_flat[32*(e+8) +: 32] = storage_flat[32*(36+e) +: 32];
    end
  endgenerate

  reg  [31:0] selected_a;
  reg  [31:0] selected_b;

  always @* begin
    case (op_a_select)
      A_STORAGE: selected_a = storage_a;
      A_RIDGE:   selected_a = ridge;
      default:   selected_a = 32'd0;
    endcase
  end

  always @* begin
    case (op_b_select)
      B_STORAGE: selected_b = b_storage_flat[32*op_b_index +: 32];
      B_COLUMN:  selected_b = column_flat[32*op_b_index[2:0] +: 32];
      B_RIDGE:   selected_b = unused[op_pivot] ? MINUS_ZERO : MINUS_ONE;
      default:   selected_b = MINUS_ZERO;
    endcase
  end

  assign operand_a = {selected_a[31] ^ op_a_negate, selected_a[30:0]};
  assign operand_b = selected_b;
  // The C port selects with a one-hot register, because it is the widest read and its result is the last to
  // settle at issue.
  reg [31:0] selected_c;
  integer    entry;

  always @* begin
    selected_c = {op_c_zero, 31'd0};
    for (entry = 0; entry < 44; entry = entry + 1) begin
      selected_c = selected_c | ({32{op_c_select[entry]}} & storage_flat[32*entry +: 32]);
    end
  end

  assign operand_c = selected_c;

  // OUTPUTS
  assign op_reciprocal = (op_kind == KIND_RECIPROCAL);
  assign op_output = (op_kind == KIND_OUTPUT);
  assign op_dest = op_dest_q;
  assign op_index = op_index_q;
  assign output_request = (state == STATE_RUN) & (op_kind == KIND_OUTPUT);
  assign fault_request = (state == STATE_FAULT) & (pending == 44'd0);
  assign idle = (state == STATE_IDLE);
  assign channel = channel_q;

endmodule
