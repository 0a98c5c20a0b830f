// APB3 slave in the pclk domain with the pclk half of the register handshake and the interrupt output.
module scar_apb_bridge (
  input  wire        pclk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [11:0] apb_paddr,
  input  wire [31:0] apb_pwdata,
  output wire [31:0] apb_prdata,
  output wire        apb_pready,
  output wire        apb_pslverr,
  output wire        irq,
  output wire        bridge_req,
  output wire [9:0]  bridge_addr,
  output wire        bridge_write,
  output wire [31:0] bridge_wdata,
  input  wire        bridge_ack,
  input  wire [31:0] bridge_rdata,
  input  wire        bridge_error,
  input  wire        core_rst_n,
  input  wire        core_irq
);

  // SYNCHRONIZERS
  wire ack_sync;
  wire core_up_sync;
  wire irq_sync;

  // The acknowledge reads as high until its true level has passed both stages, so that after an APB reset
  // no request starts while the core may still acknowledge the interrupted one.
  scar_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (bridge_ack),
    .q     (ack_sync)
  );

  scar_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_reset_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (core_rst_n),
    .q     (core_up_sync)
  );

  scar_sync #(
    .RESET_VALUE (1'b0)
  ) u_irq_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (core_irq),
    .q     (irq_sync)
  );

  // TRANSFER CONTROL
  reg req_q;
  reg pready_q;
  reg pslverr_q;
  reg irq_q;

  wire transfer_end = apb_psel & apb_penable & pready_q;
  wire start_ready = apb_psel & ~transfer_end & ~req_q & ~ack_sync;
  wire issue = start_ready & core_up_sync;
  wire respond = req_q & ack_sync;
  wire refuse = (start_ready | (req_q & ~ack_sync)) & ~core_up_sync;
  wire complete = respond | refuse;

  always @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      irq_q <= 1'b0;
    end else begin
      req_q <= issue | (req_q & ~complete);
      pready_q <= complete;
      pslverr_q <= refuse | (respond & bridge_error);
      irq_q <= irq_sync;
    end
  end

  // HELD REQUEST
  wire request_clk;
  reg [9:0] addr_q;
  reg write_q;
  reg [31:0] wdata_q;

  scar_clock_gate u_request_gate (
    .clk     (pclk),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  // No reset: an APB reset must not change a request that the core may be capturing at that moment
  always @(posedge request_clk) begin
    addr_q <= apb_paddr[11:2];
    write_q <= apb_pwrite;
    wdata_q <= apb_pwdata;
  end

  // READ DATA
  wire response_clk;
  reg [31:0] prdata_q;

  // Also open during reset, so that a simulation without a falling reset edge still clears the read data
  scar_clock_gate u_response_gate (
    .clk     (pclk),
    .enable  (complete | ~rst_n),
    .scan_en (scan_en),
    .gclk    (response_clk)
  );

  always @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      prdata_q <= 32'd0;
    end else begin
      prdata_q <= bridge_rdata & {32{respond}};
    end
  end

  // OUTPUTS
  assign apb_prdata = prdata_q;
  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;
  assign irq = irq_q;
  assign bridge_req = req_q;
  assign bridge_addr = addr_q;
  assign bridge_write = write_q;
  assign bridge_wdata = wdata_q;

endmodule
