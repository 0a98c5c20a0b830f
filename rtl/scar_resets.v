// Reset synchronizers of the core and APB domains.
module scar_resets (
  input  wire clk,
  input  wire rst_n,
  input  wire pclk,
  input  wire presetn,
  input  wire test_mode,
  output wire core_rst_n,
  output wire apb_rst_n
);

  scar_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  scar_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

endmodule
