// Proof environment of the coefficient store: one reset from the start, functional mode, every other input free.
module scar_bist_proof_coef_store (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire         stall,
  input  wire         enable,
  input  wire         slot_active,
  input  wire [2:0]   slot_phase,
  input  wire [6:0]   slot_channel,
  input  wire         proc_start,
  output wire [127:0] coef_words,
  input  wire         refit_start,
  input  wire         refit_done,
  input  wire         coef_write_valid,
  input  wire [6:0]   coef_write_channel,
  input  wire [127:0] coef_write_data,
  output wire         coef_write_ready,
  output wire         coef_write_done,
  input  wire         coef_rd_req,
  input  wire [8:0]   coef_rd_index,
  output wire         coef_rd_ack,
  output wire [31:0]  coef_rd_data,
  output wire         active_set,
  output wire [1:0]   set_valid,
  input  wire         bist_start,
  output wire         bist_done,
  output wire         bist_fail,
  output wire         bist_record
);

  scar_coef_store u_store (.*);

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
