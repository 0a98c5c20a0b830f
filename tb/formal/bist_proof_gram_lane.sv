// Proof environment of a Gram lane: one reset from the start, functional mode, every other input free.
module scar_bist_proof_gram_lane (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire         stall,
  input  wire         slot_active,
  input  wire [2:0]   slot_phase,
  input  wire [143:0] bcast_x,
  input  wire [6:0]   bcast_channel,
  input  wire         acc_enable,
  input  wire         acc_first,
  input  wire [2:0]   acc_shift,
  input  wire         sum_read,
  input  wire [8:0]   sum_address,
  output wire [55:0]  sum_data,
  output wire         busy,
  input  wire         bist_start,
  output wire         bist_done,
  output wire         bist_fail,
  output wire         bist_record
);

  scar_gram_lane u_lane (.*);

  // RESET AND MODE
  reg reset_released = 1'b0;

  always @($global_clock) begin
    reset_released <= reset_released | rst_n;
  end

  always @* begin
    if ($initstate) begin
      assume (!rst_n);
    end
    if (reset_released) begin
      assume (rst_n);
    end
`ifndef ALL_MODES
    assume (!test_mode);
    assume (!scan_en);
`endif
  end

endmodule
