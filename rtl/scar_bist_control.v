// Memory self-test controller: starts the twelve RAM units together and collects their results.
module scar_bist_control (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        start_request,
  output wire        start,
  input  wire [11:0] unit_done,
  input  wire [11:0] unit_fail,
  input  wire [11:0] unit_record,
  output wire        busy,
  output wire        finish,
  output wire [11:0] ram_fail,
  output wire [3:0]  first_ram,
  output wire [14:0] first_record,
  output wire [13:0] cycles
);

  // CLOCK GATE
  // The gate also opens during reset and one cycle after, through a register, so that the reset reaches no gate
  reg  busy_q;
  reg  reset_q;
  wire control_clk;
  wire in_reset = reset_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_q <= 1'b1;
    end else begin
      reset_q <= 1'b0;
    end
  end

  scar_clock_gate u_control_gate (
    .clk     (clk),
    .enable  (start_request | busy_q | in_reset),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  // UNIT LINES
  // The units finish together, so their done lines meet in one register. The record line of the lowest
  // failing RAM is chosen by the registered fail lines, which settle before the records are sent.
  reg        all_done_q;
  reg [11:0] fail_line_q;
  reg        record_line_q;
  reg        record_delay_q;
  reg        selected_record;
  reg  [3:0] lowest_index;
  integer    ram;

  always @(*) begin
    selected_record = 1'b0;
    lowest_index    = 4'd0;
    for (ram = 11; ram >= 0; ram = ram - 1) begin
      if (fail_line_q[ram]) begin
        selected_record = unit_record[ram];
        lowest_index    = ram[3:0];
      end
    end
  end

  always @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      all_done_q     <= 1'b0;
      fail_line_q    <= 12'd0;
      record_line_q  <= 1'b0;
      record_delay_q <= 1'b0;
    end else begin
      all_done_q     <= &unit_done;
      fail_line_q    <= unit_fail;
      record_line_q  <= selected_record;
      record_delay_q <= record_line_q;
    end
  end

  // SEQUENCE
  // The units keep done from the last test until their start arrives, so done counts only after it has
  // been seen low. The record shifts in at every edge of the test, and its last bit arrives with the end.
  reg        start_q;
  reg        armed_q;
  reg  [3:0] count_q;
  reg [14:0] record_q;
  reg [13:0] cycles_q;
  wire       transfer = busy_q & armed_q & all_done_q;
  wire       last     = transfer & (count_q == 4'd15);

  always @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q  <= 1'b0;
      busy_q   <= 1'b0;
      armed_q  <= 1'b0;
      count_q  <= 4'd0;
      record_q <= 15'd0;
      cycles_q <= 14'd0;
    end else begin
      start_q  <= start_request;
      record_q <= {record_delay_q, record_q[14:1]};
      if (start_request) begin
        busy_q   <= 1'b1;
        armed_q  <= 1'b0;
        count_q  <= 4'd0;
        cycles_q <= 14'd0;
      end else begin
        if (busy_q) begin
          cycles_q <= cycles_q + 14'd1;
        end
        if (~all_done_q) begin
          armed_q <= 1'b1;
        end
        if (transfer) begin
          count_q <= count_q + 4'd1;
        end
        if (last) begin
          busy_q <= 1'b0;
        end
      end
    end
  end

  // OUTPUTS
  assign start        = start_q;
  assign busy         = busy_q;
  assign finish       = last;
  assign ram_fail     = fail_line_q;
  assign first_ram    = lowest_index;
  assign first_record = record_q;
  assign cycles       = cycles_q;

endmodule
