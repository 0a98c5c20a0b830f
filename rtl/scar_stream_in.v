// Input registers of the sample stream and the stimulator markers.
module scar_stream_in (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [127:0] smp_in_data,
  input  wire         smp_in_valid,
  input  wire         smp_in_sof,
  input  wire         stim_pulse,
  input  wire         stim_train_end,
  output reg  [127:0] beat_data,
  output reg          beat_valid,
  output reg          beat_sof,
  output reg          marker_pulse,
  output reg          marker_train_end
);

  // DATA
  // The stream may carry anything between beats, and these registers fan out to every frame-buffer
  // register, so they load only with a beat.
  wire data_clk;

  scar_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (smp_in_valid),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always @(posedge data_clk) begin
    beat_data <= smp_in_data;
  end

  // CONTROLS AND MARKERS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid       <= 1'b0;
      beat_sof         <= 1'b0;
      marker_pulse     <= 1'b0;
      marker_train_end <= 1'b0;
    end else begin
      beat_valid       <= smp_in_valid;
      beat_sof         <= smp_in_sof;
      marker_pulse     <= stim_pulse;
      marker_train_end <= stim_train_end;
    end
  end

endmodule
