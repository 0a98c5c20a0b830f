// Single-port 512 x 64 RAM of the kit with its own self-test unit on the BIST port.
module scar_sram_512x64 (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire        men,
  input  wire        wen,
  input  wire        ren,
  input  wire [8:0]  addr,
  input  wire [63:0] din,
  output wire [63:0] dout,
  input  wire        bist_start,
  output wire        bist_hold,      // to the D inputs of the functional enable registers
  output wire        bist_capture,   // opens the read capture register's clock gate
  input  wire [63:0] bist_captured,
  output wire        bist_done,
  output wire        bist_fail,
  output wire        bist_record
);

  // SELF-TEST UNIT
  wire        bist_en;
  wire        bist_men;
  wire        bist_wen;
  wire        bist_ren;
  wire [8:0]  bist_addr;
  wire [63:0] bist_din;

  scar_bist_unit u_bist (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .start     (bist_start),
    .hold      (bist_hold),
    .capture   (bist_capture),
    .captured  (bist_captured),
    .done      (bist_done),
    .fail      (bist_fail),
    .record    (bist_record),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  // RAM
  // A_DLY must be tied high, as the RAM's datasheet requires. A_BIST_CLK is on the net of A_CLK, because the
  // macro clocks from A_BIST_CLK in BIST mode while its timing model times A_DOUT from A_CLK alone. The BIST
  // bit mask follows the write enable, so every self-test write is a whole word, as with the functional mask
  // tied high, without a tie cell on each of its 64 pins.
  RM_IHPSG13_1P_512x64_c2_bm_bist u_ram (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{bist_wen}})
  );

endmodule
