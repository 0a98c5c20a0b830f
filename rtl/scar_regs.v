// Register file in the core domain with the clk half of the APB handshake.
module scar_regs #(
  parameter SOLVER_LANES = 3
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         bridge_req,
  input  wire [9:0]   bridge_addr,
  input  wire         bridge_write,
  input  wire [31:0]  bridge_wdata,
  output wire         bridge_ack,
  output wire [31:0]  bridge_rdata,
  output wire         bridge_error,
  output wire         core_irq,
  output wire         enable,
  output wire [31:0]  ridge,
  output wire [6:0]   window_len,
  output wire [255:0] exp_table,
  input  wire         event_refit_done,
  input  wire         event_overrun,
  input  wire         event_short_gap,
  input  wire         event_solve_fault,
  input  wire         event_pulse_limit,
  input  wire         event_framing,
  input  wire         event_dropped,
  input  wire         active_set,
  input  wire         set0_valid,
  input  wire         set1_valid,
  input  wire         refit_busy,
  input  wire [31:0]  refit_cycles,
  output wire         table_we,
  output wire         table_sel,
  output wire [6:0]   table_index,
  output wire [7:0]   table_wdata,
  input  wire [7:0]   table_rdata,
  output wire         coef_rd_req,
  output wire [8:0]   coef_rd_index,
  input  wire         coef_rd_ack,
  input  wire [31:0]  coef_rd_data,
  output wire         bist_start,
  input  wire [11:0]  bist_done,
  input  wire [11:0]  bist_fail,
  input  wire [11:0]  bist_record
);

  localparam [2:0] STATE_IDLE    = 3'd0;
  localparam [2:0] STATE_DECODE  = 3'd1;
  localparam [2:0] STATE_EXEC    = 3'd2;
  localparam [2:0] STATE_TABLE   = 3'd3;
  localparam [2:0] STATE_COEF    = 3'd4;
  localparam [2:0] STATE_RELEASE = 3'd5;

  localparam [31:0] RIDGE_RESET  = 32'h3F80_0000;
  localparam [6:0]  WINDOW_RESET = 7'd64;
  localparam [2:0]  LANE_COUNT   = SOLVER_LANES;

  // REVISION
  wire [7:0] revision;

  scar_revision #(
    .VALUE (8'd5)
  ) u_revision (
    .revision (revision)
  );

  // REQUEST SYNCHRONIZER
  wire req_sync;

  // The request reads as high until its true level has passed both stages, so that after a core reset
  // a request still held from before the reset is never served.
  scar_sync #(
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bridge_req),
    .q     (req_sync)
  );

  // HANDSHAKE STATE
  reg [2:0] state_q;
  reg ack_q;
  reg table_we_q;
  reg coef_req_q;

  wire capture = (state_q == STATE_IDLE) & req_sync;

  // CAPTURED REQUEST
  wire capture_clk;
  reg [9:0] word_q;
  reg write_q;
  reg [31:0] wdata_q;

  scar_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (capture),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always @(posedge capture_clk) begin
    word_q <= bridge_addr;
    write_q <= bridge_write;
    wdata_q <= bridge_wdata;
  end

  // ADDRESS DECODE
  wire in_low_block = (word_q[9:6] == 4'b0000);
  wire decode_ctrl = in_low_block & (word_q[5:0] == 6'd0);
  wire decode_status = in_low_block & (word_q[5:0] == 6'd1);
  wire decode_irq_enable = in_low_block & (word_q[5:0] == 6'd2);
  wire decode_config = in_low_block & (word_q[5:0] == 6'd3);
  wire decode_ridge = in_low_block & (word_q[5:0] == 6'd4);
  wire decode_window = in_low_block & (word_q[5:0] == 6'd5);
  wire decode_refit_cycles = in_low_block & (word_q[5:0] == 6'd6);
  wire decode_exp = (word_q[9:6] == 4'b0001);
  wire decode_table = (word_q[9:7] == 3'b001) | (word_q[9:7] == 3'b010);
  wire decode_coef = word_q[9];
  wire decode_bist_ctrl = (word_q == 10'h182);
  wire decode_bist_status = (word_q == 10'h183);
  wire decode_bist_first = (word_q == 10'h184);
  wire decode_bist_cycles = (word_q == 10'h185);

  // REFUSAL RULES
  // A self-test starts only with ENABLE clear and no refit or test running, and while it runs ENABLE cannot
  // be set and the coefficient RAM cannot be read.
  reg enable_q;
  wire bist_busy;

  wire ridge_exponent_zero = (wdata_q[30:23] == 8'h00);
  wire ridge_exponent_full = (wdata_q[30:23] == 8'hFF);
  wire ridge_ok = ~wdata_q[31] & ~ridge_exponent_zero & ~ridge_exponent_full;
  wire window_ok = (wdata_q[31:7] == 25'd0) & (wdata_q[6:0] != 7'd0) & (wdata_q[6:0] <= 7'd64);

  wire start_ok = ~enable_q & ~refit_busy & ~bist_busy;

  wire readable = decode_ctrl | decode_status | decode_irq_enable | decode_config | decode_ridge | decode_window
                | decode_refit_cycles | decode_exp | decode_table | (decode_coef & ~bist_busy)
                | decode_bist_ctrl | decode_bist_status | decode_bist_first | decode_bist_cycles;
  wire writable = (decode_ctrl & ~(wdata_q[0] & bist_busy)) | decode_status | decode_irq_enable
                | (decode_ridge & ridge_ok) | (decode_window & window_ok) | decode_exp | (decode_table & ~enable_q)
                | (decode_bist_ctrl & (~wdata_q[0] | start_ok)) | decode_bist_status;
  wire decode_refused = write_q ? ~writable : ~readable;

  // DECODED REQUEST
  // Loaded every cycle: the captured request and ENABLE are stable from the cycle after the capture
  // until the access ends, so these are valid in the execute cycle. The self-test's BUSY rises only
  // with a START, which is itself such an access.
  reg is_ctrl_q;
  reg is_status_q;
  reg is_irq_enable_q;
  reg is_config_q;
  reg is_ridge_q;
  reg is_window_q;
  reg is_refit_cycles_q;
  reg is_exp_q;
  reg is_table_q;
  reg is_coef_q;
  reg is_bist_ctrl_q;
  reg is_bist_status_q;
  reg is_bist_first_q;
  reg is_bist_cycles_q;
  reg refused_q;

  always @(posedge clk) begin
    is_ctrl_q <= decode_ctrl;
    is_status_q <= decode_status;
    is_irq_enable_q <= decode_irq_enable;
    is_config_q <= decode_config;
    is_ridge_q <= decode_ridge;
    is_window_q <= decode_window;
    is_refit_cycles_q <= decode_refit_cycles;
    is_exp_q <= decode_exp;
    is_table_q <= decode_table;
    is_coef_q <= decode_coef;
    is_bist_ctrl_q <= decode_bist_ctrl;
    is_bist_status_q <= decode_bist_status;
    is_bist_first_q <= decode_bist_first;
    is_bist_cycles_q <= decode_bist_cycles;
    refused_q <= decode_refused;
  end

  // EXECUTION
  wire in_exec = (state_q == STATE_EXEC);
  wire accepted_write = in_exec & write_q & ~refused_q;
  wire coef_read = in_exec & ~write_q & is_coef_q & ~refused_q;

  // A table write is acknowledged at the edge that performs it, so that a core reset cannot separate the two
  wire table_access = in_exec & is_table_q & ~refused_q;
  wire exec_done = in_exec & ~table_access & ~coef_read;
  wire coef_done = (state_q == STATE_COEF) & coef_rd_ack;
  wire finish = exec_done | (state_q == STATE_TABLE) | coef_done;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= STATE_RELEASE;
      ack_q <= 1'b0;
      table_we_q <= 1'b0;
      coef_req_q <= 1'b0;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          if (req_sync) begin
            state_q <= STATE_DECODE;
          end
        end
        STATE_DECODE: begin
          state_q <= STATE_EXEC;
        end
        STATE_EXEC: begin
          if (table_access) begin
            state_q <= STATE_TABLE;
          end else if (coef_read) begin
            state_q <= STATE_COEF;
          end else begin
            state_q <= STATE_RELEASE;
          end
        end
        STATE_TABLE: begin
          state_q <= STATE_RELEASE;
        end
        STATE_COEF: begin
          if (coef_rd_ack) begin
            state_q <= STATE_RELEASE;
          end
        end
        default: begin
          if (!req_sync) begin
            state_q <= STATE_IDLE;
          end
        end
      endcase
      ack_q <= finish | (ack_q & req_sync);
      table_we_q <= table_access & write_q;
      coef_req_q <= coef_read;
    end
  end

  // CONTROL REGISTERS
  // CTRL.IRQ_FORCE (bit 1) holds the interrupt asserted for a software test of the interrupt line.
  // Bit 6 of the interrupt enables is BIST_CTRL.IRQ_ENABLE, beside the six of IRQ_ENABLE.
  reg [6:0] irq_enable_q;
  reg [6:0] window_q;
  reg irq_force_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      irq_force_q <= 1'b0;
      irq_enable_q <= 7'd0;
      window_q <= WINDOW_RESET;
    end else begin
      if (accepted_write & is_ctrl_q) begin
        enable_q <= wdata_q[0];
        irq_force_q <= wdata_q[1];
      end
      if (accepted_write & is_irq_enable_q) begin
        irq_enable_q[5:0] <= wdata_q[5:0];
      end
      if (accepted_write & is_bist_ctrl_q) begin
        irq_enable_q[6] <= wdata_q[1];
      end
      if (accepted_write & is_window_q) begin
        window_q <= wdata_q[6:0];
      end
    end
  end

  // RIDGE
  wire ridge_clk;
  reg [31:0] ridge_q;

  // The gates of registers with a reset value also open during reset. A simulation from a random start
  // may see no falling reset edge, and only a clock edge then applies the reset.
  wire in_reset = ~rst_n;

  scar_clock_gate u_ridge_gate (
    .clk     (clk),
    .enable  ((accepted_write & is_ridge_q) | in_reset),
    .scan_en (scan_en),
    .gclk    (ridge_clk)
  );

  always @(posedge ridge_clk or negedge rst_n) begin
    if (!rst_n) begin
      ridge_q <= RIDGE_RESET;
    end else begin
      ridge_q <= wdata_q;
    end
  end

  // EXPONENT TABLE
  wire exp_write = accepted_write & is_exp_q;

  genvar t;
  generate
    for (t = 0; t < 64; t = t + 1) begin : g_exp
      wire entry_clk;
      reg [3:0] entry_q;

      scar_clock_gate u_entry_gate (
        .clk     (clk),
        .enable  ((exp_write & (word_q[5:0] == t)) | in_reset),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_q <= 4'd0;
        end else begin
          entry_q <= wdata_q[3:0];
        end
      end

      assign exp_table[4*t+3:4*t] = entry_q;
    end
  endgenerate

  // SELF-TEST CONTROLLER
  wire bist_start_request = accepted_write & is_bist_ctrl_q & wdata_q[0];
  wire bist_finish;
  wire [11:0] bist_ram_fail;
  wire [3:0] bist_first_ram;
  wire [14:0] bist_first_record;
  wire [13:0] bist_cycles;

  scar_bist_control u_bist_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start_request (bist_start_request),
    .start         (bist_start),
    .unit_done     (bist_done),
    .unit_fail     (bist_fail),
    .unit_record   (bist_record),
    .busy          (bist_busy),
    .finish        (bist_finish),
    .ram_fail      (bist_ram_fail),
    .first_ram     (bist_first_ram),
    .first_record  (bist_first_record),
    .cycles        (bist_cycles)
  );

  // STATUS FLAGS
  // Bit 6 is BIST_STATUS.DONE, which a start also clears.
  reg [6:0] sticky_q;
  reg [15:0] dropped_q;
  reg irq_q;

  wire [6:0] status_events = {bist_finish, event_framing, event_pulse_limit, event_solve_fault, event_short_gap,
                              event_overrun, event_refit_done};
  wire bist_done_clear = (accepted_write & is_bist_status_q & wdata_q[1]) | bist_start_request;
  wire [6:0] status_clear = {bist_done_clear, wdata_q[5:0] & {6{accepted_write & is_status_q}}};
  wire dropped_full = (dropped_q == 16'hFFFF);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky_q <= 7'd0;
      dropped_q <= 16'd0;
      irq_q <= 1'b0;
    end else begin
      sticky_q <= (sticky_q & ~status_clear) | status_events;
      if (event_dropped & status_clear[1]) begin
        dropped_q <= 16'd1;
      end else if (status_clear[1]) begin
        dropped_q <= 16'd0;
      end else if (event_dropped & ~dropped_full) begin
        dropped_q <= dropped_q + 16'd1;
      end
      irq_q <= (|(sticky_q & irq_enable_q)) | irq_force_q;
    end
  end

  // READ DATA
  wire [31:0] status_word = {dropped_q, 4'd0, refit_busy, set1_valid, set0_valid, active_set, 2'd0, sticky_q[5:0]};

  // The self-test's results read 0 while it runs
  wire bist_results = ~bist_busy;
  wire [31:0] bist_status_word = {4'd0, bist_ram_fail & {12{bist_results}}, 13'd0, bist_results & (|bist_ram_fail),
                                  sticky_q[6], bist_busy};
  wire [31:0] bist_first_word = {(|bist_ram_fail), 3'd0, bist_first_ram, 2'd0, bist_first_record[14:9], 7'd0,
                                 bist_first_record[8:0]};
  wire [3:0] exp_entry = exp_table[{word_q[5:0], 2'b00} +: 4];

  wire [31:0] local_rdata = ({32{is_ctrl_q}} & {30'd0, irq_force_q, enable_q})
                          | ({32{is_status_q}} & status_word)
                          | ({32{is_irq_enable_q}} & {26'd0, irq_enable_q[5:0]})
                          | ({32{is_config_q}} & {16'd0, revision, 5'd0, LANE_COUNT})
                          | ({32{is_ridge_q}} & ridge_q)
                          | ({32{is_window_q}} & {25'd0, window_q})
                          | ({32{is_refit_cycles_q}} & refit_cycles)
                          | ({32{is_exp_q}} & {28'd0, exp_entry})
                          | ({32{is_bist_ctrl_q}} & {30'd0, irq_enable_q[6], 1'b0})
                          | ({32{is_bist_status_q}} & bist_status_word)
                          | ({32{is_bist_first_q & bist_results}} & bist_first_word)
                          | ({32{is_bist_cycles_q & bist_results}} & {18'd0, bist_cycles});

  wire [31:0] exec_rdata = local_rdata & {32{~write_q}};
  wire [31:0] table_word = {24'd0, table_rdata} & {32{~write_q}};
  wire [31:0] response_rdata = in_exec ? exec_rdata : (coef_done ? coef_rd_data : table_word);

  // RESPONSE
  wire response_clk;
  reg [31:0] rdata_q;
  reg error_q;

  scar_clock_gate u_response_gate (
    .clk     (clk),
    .enable  (finish),
    .scan_en (scan_en),
    .gclk    (response_clk)
  );

  // No reset here: a core reset must not disturb a response that the pclk side may already be taking.
  always @(posedge response_clk) begin
    rdata_q <= response_rdata;
    error_q <= in_exec & refused_q;
  end

  // OUTPUTS
  assign bridge_ack = ack_q;
  assign bridge_rdata = rdata_q;
  assign bridge_error = error_q;
  assign core_irq = irq_q;
  assign enable = enable_q;
  assign ridge = ridge_q;
  assign window_len = window_q;
  assign table_we = table_we_q;
  assign table_sel = word_q[8];
  assign table_index = word_q[6:0];
  assign table_wdata = wdata_q[7:0];
  assign coef_rd_req = coef_req_q;
  assign coef_rd_index = word_q[8:0];

endmodule
