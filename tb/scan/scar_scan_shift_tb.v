`timescale 1ns / 10ps

module scar_scan_shift_tb;

  localparam CHAINS = 16;
  localparam MAX_LENGTH = 4096;
  localparam PATTERN_BITS = 64;
  localparam MARGIN = 8;
  localparam PERIOD = 40.0;

  // PORTS
  reg          clk = 1'b0;
  reg          pclk = 1'b0;
  reg  [15:0]  scan_in = 16'd0;
  wire [15:0]  scan_out;
  wire [127:0] cln_out_data;
  wire         cln_out_valid;
  wire         cln_out_sof;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         irq;

  scar dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .pclk           (pclk),
    .presetn        (1'b1),
    .smp_in_data    (128'd0),
    .smp_in_valid   (1'b0),
    .smp_in_sof     (1'b0),
    .cln_out_data   (cln_out_data),
    .cln_out_valid  (cln_out_valid),
    .cln_out_sof    (cln_out_sof),
    .cln_out_ready  (1'b0),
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
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // PATTERN
  // Each chain gets its own pseudo-random word, so a flop stitched into the wrong chain shows up.
  // The first pattern bit is 1 and the chain holds zeros before it, which marks the arrival.
  function pattern_bit;
    input integer chain_index;
    input integer position;
    reg [15:0] lfsr;
    integer step;
    begin
      lfsr = 16'hace1 ^ (chain_index * 16'h1f35) ^ 16'h0001;
      for (step = 0; step < position; step = step + 1) begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      end
      pattern_bit = (position == 0) ? 1'b1 : lfsr[0];
    end
  endfunction

  reg [PATTERN_BITS-1:0] pattern [0:CHAINS-1];

  // Bit driven into a chain at a given shift step: a flush of zeros, the pattern, then zeros again
  function input_bit;
    input integer chain_index;
    input integer step;
    input integer flush_steps;
    begin
      if (step >= flush_steps && step < flush_steps + PATTERN_BITS) begin
        input_bit = pattern[chain_index][step - flush_steps];
      end else begin
        input_bit = 1'b0;
      end
    end
  endfunction

  integer expected_length [0:CHAINS-1];
  integer measured_length [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer chain;
  integer position;
  integer longest;
  integer length_value;
  integer step;
  integer flush_steps;
  integer total_steps;
  integer failed_chains;
  reg [8*24-1:0] option;
  reg expected_bit;
  reg observed_bit;

  initial begin
    // CHAIN LENGTHS
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $sformat(option, "chain%0d=%%d", chain);
      if (!$value$plusargs(option, length_value)) begin
        $display("SCAN FAIL: no expected length for chain %0d (+chain%0d=LENGTH)", chain, chain);
        $finish;
      end
      if (length_value < 1 || length_value > MAX_LENGTH) begin
        $display("SCAN FAIL: chain %0d length %0d out of range", chain, length_value);
        $finish;
      end
      expected_length[chain] = length_value;
      measured_length[chain] = -1;
      mismatches[chain] = 0;
      if (length_value > longest) begin
        longest = length_value;
      end
      for (position = 0; position < PATTERN_BITS; position = position + 1) begin
        pattern[chain][position] = pattern_bit(chain, position);
      end
    end
    flush_steps = longest + MARGIN;
    total_steps = flush_steps + longest + PATTERN_BITS + MARGIN;
    $display("scan: %0d shift steps at %0.1f ns, %0d pattern bits a chain", total_steps, PERIOD, PATTERN_BITS);

    // SHIFT
    // Both clocks run at the shift period in step. scan_in changes half a period and scan_out is sampled
    // a quarter period before the rising edges, so the sample at step k shows the chain after k edges.
    for (step = 0; step < total_steps; step = step + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        scan_in[chain] = input_bit(chain, step, flush_steps);
      end
      #(PERIOD / 4);

      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        observed_bit = scan_out[chain];
        if (step >= expected_length[chain]) begin
          expected_bit = input_bit(chain, step - expected_length[chain], flush_steps);
          if (observed_bit !== expected_bit) begin
            if (mismatches[chain] == 0) begin
              $display("scan: chain %0d step %0d: scan_out %b, expected %b", chain, step, observed_bit, expected_bit);
            end
            mismatches[chain] = mismatches[chain] + 1;
          end
        end
        if (step >= flush_steps && measured_length[chain] < 0 && observed_bit === 1'b1) begin
          measured_length[chain] = step - flush_steps;
        end
      end
      #(PERIOD / 4);

      clk = 1'b1;
      pclk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      pclk = 1'b0;
    end

    // RESULT
    failed_chains = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d clock %0s length %0d measured %0d mismatches %0d",
               chain, (chain == CHAINS - 1) ? "pclk" : "clk", expected_length[chain],
               measured_length[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || measured_length[chain] != expected_length[chain]) begin
        failed_chains = failed_chains + 1;
      end
    end
    if (failed_chains == 0) begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed_chains, CHAINS);
    end
    $finish;
  end

endmodule
