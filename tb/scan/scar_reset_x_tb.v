`timescale 1ns / 1fs

module scar_reset_x_tb;

  localparam CLK_PERIOD = 7.8125;
  localparam PCLK_PERIOD = 20.0;
  localparam PCLK_PHASE = 3.3;
  localparam RESET_CLK_CYCLES = 32;
  localparam RESET_PCLK_CYCLES = 8;
  localparam RUN_CLK_CYCLES = 256;
  localparam SAMPLE_STEP = 0.5;
  localparam OUTPUTS = 21;

  // PORTS
  reg          clk = 1'b0;
  reg          pclk = 1'b0;
  reg          rst_n = 1'b1;
  reg          presetn = 1'b1;
  reg          clocks_on = 1'b0;
  wire [127:0] cln_out_data;
  wire         cln_out_valid;
  wire         cln_out_sof;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         irq;
  wire [15:0]  scan_out;

  // Idle inputs: no beats, no markers, no APB access, functional mode
  scar dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .smp_in_data    (128'd0),
    .smp_in_valid   (1'b0),
    .smp_in_sof     (1'b0),
    .cln_out_data   (cln_out_data),
    .cln_out_valid  (cln_out_valid),
    .cln_out_sof    (cln_out_sof),
    .cln_out_ready  (1'b1),
    .stim_pulse     (1'b0),
    .stim_train_end (1'b0),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (12'd0),
    .apb_pwdata     (32'd0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .irq            (irq),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // CLOCKS
  always begin
    #(CLK_PERIOD / 2);
    if (clocks_on) begin
      clk = ~clk;
    end
  end

  initial begin
    #(PCLK_PHASE);
    forever begin
      #(PCLK_PERIOD / 2);
      if (clocks_on) begin
        pclk = ~pclk;
      end
    end
  end

  integer clk_edges = 0;
  integer pclk_edges = 0;

  always @(posedge clk) begin
    clk_edges = clk_edges + 1;
  end

  always @(posedge pclk) begin
    pclk_edges = pclk_edges + 1;
  end

  // CONTROL OUTPUTS
  // Bits 0 to 4 are driven from reset registers and must be known from the assertion of reset on.
  // scan_out comes from the last flop of each chain and must be known once reset is released.
  wire [OUTPUTS-1:0] watched = {scan_out, irq, apb_pslverr, apb_pready, cln_out_sof, cln_out_valid};
  localparam [OUTPUTS-1:0] RESET_DRIVEN = 21'h1f;

  function [8*16-1:0] output_name;
    input integer index;
    begin
      case (index)
        0: output_name = "cln_out_valid";
        1: output_name = "cln_out_sof";
        2: output_name = "apb_pready";
        3: output_name = "apb_pslverr";
        4: output_name = "irq";
        default: $sformat(output_name, "scan_out[%0d]", index - 5);
      endcase
    end
  endfunction

  function known;
    input value;
    begin
      known = (value === 1'b0) || (value === 1'b1);
    end
  endfunction

  integer unknown_samples [0:OUTPUTS-1];
  real first_unknown [0:OUTPUTS-1];
  integer index;
  integer sample_index;
  integer unknown_at_start;
  integer failures;
  reg in_reset;
  reg released;
  real assert_time;
  real release_time;
  integer clk_edges_at_release;
  integer pclk_edges_at_release;

  initial begin
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      unknown_samples[index] = 0;
      first_unknown[index] = -1.0;
    end
    in_reset = 1'b0;
    released = 1'b0;
  end

  // Every register starts unknown, so before reset the outputs must show it
  initial begin
    #1;
    unknown_at_start = 0;
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      if (!known(watched[index])) begin
        unknown_at_start = unknown_at_start + 1;
      end
    end
    $display("reset: %0d of %0d control outputs unknown before reset", unknown_at_start, OUTPUTS);
  end

  // Samples fall between the clock edges of both domains
  initial begin
    #0.1;
    forever begin
      #(SAMPLE_STEP);
      if (in_reset || released) begin
        for (sample_index = 0; sample_index < OUTPUTS; sample_index = sample_index + 1) begin
          if ((released || RESET_DRIVEN[sample_index]) && !known(watched[sample_index])) begin
            if (unknown_samples[sample_index] == 0) begin
              first_unknown[sample_index] = $realtime;
              $display("reset: %0s is %b at %0.3f ns (%0s)", output_name(sample_index), watched[sample_index],
                       $realtime, released ? "after release" : "in reset");
            end
            unknown_samples[sample_index] = unknown_samples[sample_index] + 1;
          end
        end
      end
    end
  end

  // RESET SEQUENCE
  // Both resets assert together, with the clocks still, and release after the minimum length: 32 clk and
  // 8 pclk cycles, in edges and in time. Both ends lie on falling clk edges and miss every pclk edge.
  initial begin
    #(CLK_PERIOD);
    rst_n = 1'b0;
    presetn = 1'b0;
    assert_time = $realtime;
    #1;
    in_reset = 1'b1;
    clocks_on = 1'b1;
    wait (clk_edges >= RESET_CLK_CYCLES && pclk_edges >= RESET_PCLK_CYCLES);
    while ($realtime - assert_time < RESET_CLK_CYCLES * CLK_PERIOD ||
           $realtime - assert_time < RESET_PCLK_CYCLES * PCLK_PERIOD) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    presetn = 1'b1;
    release_time = $realtime;
    clk_edges_at_release = clk_edges;
    pclk_edges_at_release = pclk_edges;
    in_reset = 1'b0;
    released = 1'b1;
    $display("reset: asserted at %0.4f ns, released at %0.4f ns after %0d clk and %0d pclk edges",
             assert_time, release_time, clk_edges, pclk_edges);

    repeat (RUN_CLK_CYCLES) begin
      @(posedge clk);
    end
    #(SAMPLE_STEP);

    // RESULT
    failures = 0;
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      if (unknown_samples[index] != 0) begin
        failures = failures + 1;
        $display("reset: %0s unknown in %0d samples from %0.3f ns", output_name(index), unknown_samples[index],
                 first_unknown[index]);
      end
    end
    $display("reset: checked until %0.3f ns, %0d clk and %0d pclk cycles after release", $realtime,
             clk_edges - clk_edges_at_release, pclk_edges - pclk_edges_at_release);
    if (unknown_at_start == 0) begin
      $display("RESET FAIL: no control output was unknown before reset, so the run did not start from X");
    end else if (failures != 0) begin
      $display("RESET FAIL: %0d of %0d control outputs unknown", failures, OUTPUTS);
    end else begin
      $display("RESET PASS: %0d control outputs known", OUTPUTS);
    end
    $finish;
  end

endmodule
