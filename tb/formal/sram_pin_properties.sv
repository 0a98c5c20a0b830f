// Proof stand-in for the kit's 512 x 64 RAM that checks the self-test's rules at its pins.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  // READ DATA
  // No property depends on the array, so the output takes any value in any step.
  (* anyseq *) wire [63:0] read_data;

  assign A_DOUT = read_data;

  // BLOCK SIGNALS
  // These are not pins of the RAM. The proof script connects them to the block's test_mode and to the self-test
  // unit's start and done after flattening.
  wire test_mode;
  wire unit_start;
  wire unit_done;

  // CLOCK AND MODE
  always @* begin
    bist_clock_on_ram_clock: assert (A_BIST_CLK == A_CLK);
    if (test_mode) begin
      bist_enable_low_in_test_mode: assert (!A_BIST_EN);
    end
  end

  // The rules below hold in functional mode alone, because test_mode may drop A_BIST_EN in the middle of a test.
`ifndef ALL_MODES
  // PIN HISTORY
  // Bit 0 holds what the RAM sampled at the last rising edge, bit 3 what it sampled three edges before.
  wire      functional_access = A_MEN & (A_WEN | A_REN);
  wire      bist_access       = A_BIST_MEN & (A_BIST_WEN | A_BIST_REN);
  reg [3:0] edges       = 4'd0;
  reg [3:0] bist_enable = 4'd0;
  reg [3:0] access      = 4'd0;

  always @(posedge A_CLK) begin
    edges       <= {edges[2:0], 1'b1};
    bist_enable <= {bist_enable[2:0], A_BIST_EN};
    access      <= {access[2:0], functional_access | bist_access};
  end

  // A change of A_BIST_EN between the edges of bits 3 and 2 allows no access at any of the four edges.
  always @* begin
    if (edges[3] && (bist_enable[3] != bist_enable[2])) begin
      no_access_near_enable_change: assert (access == 4'd0);
    end
  end

  // IDLE UNIT
  // A test runs from the edge that samples the unit's start high to the edge that samples its done rising.
  // A start that the unit ignores keeps the test open until the next done, which only narrows the check.
  reg       testing       = 1'b0;
  reg       done_sampled  = 1'b0;
  reg       idle_sampled  = 1'b0;
  reg [2:0] bist_controls = 3'd0;

  always @(posedge A_CLK) begin
    done_sampled  <= unit_done;
    idle_sampled  <= ~testing;
    bist_controls <= {A_BIST_MEN, A_BIST_WEN, A_BIST_REN};
    if (unit_start) begin
      testing <= 1'b1;
    end else if (unit_done & ~done_sampled) begin
      testing <= 1'b0;
    end
  end

  always @* begin
    if (edges[0] && idle_sampled) begin
      bist_controls_low_while_idle: assert (bist_controls == 3'd0);
    end
  end
`endif

endmodule
