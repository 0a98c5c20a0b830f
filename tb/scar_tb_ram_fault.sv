// PLANTED RAM FAULTS
// Compiled beside the bench for the planted runs alone, because the sign-off's bench may not bind into the design.
// The RAM instances keep their names in the netlists, so each instance finds its RAM from its own path there too.
bind SRAM_1P_behavioral_bm_bist scar_tb_ram_fault u_planted_fault (
  .clock         (CLK_MUX),
  .bist_enable   (A_BIST_EN),
  .bist_men      (A_BIST_MEN),
  .bist_wen      (A_BIST_WEN),
  .bist_ren      (A_BIST_REN),
  .bist_bm       (A_BIST_BM),
  .function_men  (A_MEN),
  .function_wen  (A_WEN),
  .function_ren  (A_REN)
);

module scar_tb_ram_fault (
  input wire clock,
  input wire bist_enable,
  input wire bist_men,
  input wire bist_wen,
  input wire bist_ren,
  input wire [63:0] bist_bm,
  input wire function_men,
  input wire function_wen,
  input wire function_ren
);

`include "scar_tb_faults.svh"

  string fault_name = "";
  string path;
  int ram = -1;
  planted_fault_t faults [0:1];
  bit armed [0:1] = '{1'b0, 1'b0};
  logic held [0:1] = '{1'bx, 1'bx};    // cell level after the last edge, for transitions and coupling
  logic [63:0] shadow [0:1];           // both words of a decoder fault after the last edge

  // RAM NUMBER
  // Bank r of Gram lane r is RAM r, and the coefficient RAM is RAM 11. A flat netlist keeps the hierarchical
  // name in one escaped identifier, which holds the same text.
  function automatic int find(input string text, input string part, input int from);
    for (int position = from; position + part.len() <= text.len(); position++)
      if (text.substr(position, position + part.len() - 1) == part)
        return position;
    return -1;
  endfunction

  function automatic int ram_of_path(input string text);
    int position;
    int number;
    int digits;
    if (find(text, "u_coef_store", 0) >= 0)
      return 11;
    position = find(text, "g_lane[", 0);
    if (position < 0 || find(text, "u_gram_lane", position) < 0)
      return -1;
    position += 7;
    number = 0;
    digits = 0;
    while (position < text.len() && text.getc(position) >= "0" && text.getc(position) <= "9") begin
      number = 10 * number + (text.getc(position) - "0");
      position++;
      digits++;
    end
    return (digits > 0 && text.getc(position) == "]") ? number : -1;
  endfunction

  // PLAN
  initial begin
    path = $sformatf("%m");
    ram = ram_of_path(path);
    void'($value$plusargs("fault=%s", fault_name));
    for (int index = 0; index < 2; index++) begin
      if (planted_fault(fault_name, index, faults[index]) && faults[index].ram == ram) begin
        armed[index] = 1'b1;
        $display("planted fault %s (kind %0d) in RAM %0d at address %0d, bit %0d, other address %0d: %s", fault_name,
                 faults[index].kind, ram, faults[index].address, faults[index].bit_index, faults[index].other, path);
      end
    end
    if (ram < 0)
      $display("BENCH FAIL fault: no RAM number in the instance path %s", path);
  end

  // FAULT BEHAVIOUR
  // The core's array is changed at the falling edge, after the access of the rising edge is performed and before
  // the next one, so the kit's model itself stays as it is.
  always @(negedge clock) begin
    for (int index = 0; index < 2; index++) begin
      if (armed[index]) begin
        case (faults[index].kind)
          FAULT_STUCK0, FAULT_STUCK1: begin
            i_SRAM_1P_behavioral_bm_bist.memory[faults[index].address][faults[index].bit_index]
              <= (faults[index].kind == FAULT_STUCK1);
          end

          FAULT_RISE, FAULT_FALL: begin
            logic level;
            level = i_SRAM_1P_behavioral_bm_bist.memory[faults[index].address][faults[index].bit_index];
            if (faults[index].kind == FAULT_RISE && held[index] === 1'b0 && level === 1'b1
                || faults[index].kind == FAULT_FALL && held[index] === 1'b1 && level === 1'b0)
              i_SRAM_1P_behavioral_bm_bist.memory[faults[index].address][faults[index].bit_index] <= held[index];
            else
              held[index] = level;
          end

          FAULT_DECODER: begin
            logic [63:0] low;
            logic [63:0] high;
            low = i_SRAM_1P_behavioral_bm_bist.memory[faults[index].address];
            high = i_SRAM_1P_behavioral_bm_bist.memory[faults[index].other];
            if (low !== shadow[0]) begin
              i_SRAM_1P_behavioral_bm_bist.memory[faults[index].other] <= low;
              high = low;
            end else if (high !== shadow[1]) begin
              i_SRAM_1P_behavioral_bm_bist.memory[faults[index].address] <= high;
              low = high;
            end
            shadow[0] = low;
            shadow[1] = high;
          end

          FAULT_COUPLING: begin
            logic level;
            level = i_SRAM_1P_behavioral_bm_bist.memory[faults[index].address][faults[index].bit_index];
            if (held[index] === 1'b0 && level === 1'b1)
              i_SRAM_1P_behavioral_bm_bist.memory[faults[index].other][faults[index].bit_index] <= 1'b1;
            held[index] = level;
          end

          default: ;
        endcase
      end
    end
  end

  // RAM PORT RULES
  // At every RAM and in every netlist: no access of either port at the edge before, at or after a change of
  // A_BIST_EN, A_BIST_MEN, A_BIST_WEN and A_BIST_REN low while A_BIST_EN is, and each test's 10,240 operations,
  // half of them writes, while A_BIST_EN is high for 10,244 edges. Every self-test write has A_BIST_BM all ones.
  // The planted runs put no core reset into a test, the one case that the rule leaves out.
  bit enable_previous = 1'b0;
  bit access_previous = 1'b0;
  int quiet_edges = 0;
  int enable_edges = 0;
  int writes = 0;
  int reads = 0;
  int tests = 0;

  always @(posedge clock) begin
    bit enable;
    bit access;
    enable = bist_enable === 1'b1;
    if (enable)
      access = bist_men === 1'b1 && (bist_wen === 1'b1 || bist_ren === 1'b1);
    else
      access = function_men === 1'b1 && (function_wen === 1'b1 || function_ren === 1'b1);
    if (enable != enable_previous) begin
      if (access_previous)
        $display("BENCH FAIL RAM %0d: access at the edge before A_BIST_EN changed to %b (%0.3f ns)", ram, enable,
                 $realtime);
      quiet_edges = 2;
    end
    if (quiet_edges > 0) begin
      if (access)
        $display("BENCH FAIL RAM %0d: access at an edge next to a change of A_BIST_EN (%0.3f ns)", ram, $realtime);
      quiet_edges--;
    end
    if (!enable && (bist_men === 1'b1 || bist_wen === 1'b1 || bist_ren === 1'b1))
      $display("BENCH FAIL RAM %0d: A_BIST_MEN %b, A_BIST_WEN %b, A_BIST_REN %b with A_BIST_EN low (%0.3f ns)", ram,
               bist_men, bist_wen, bist_ren, $realtime);
    if (enable && access && bist_wen === 1'b1 && bist_bm !== {64{1'b1}})
      $display("BENCH FAIL RAM %0d: a self-test write with A_BIST_BM 0x%016h (%0.3f ns)", ram, bist_bm, $realtime);
    if (enable) begin
      enable_edges++;
      if (access && bist_wen === 1'b1)
        writes++;
      else if (access)
        reads++;
    end else if (enable_previous) begin
      tests++;
      if (enable_edges != 10244 || writes != 5120 || reads != 5120)
        $display("BENCH FAIL RAM %0d: test %0d had A_BIST_EN high for %0d edges with %0d writes and %0d reads", ram,
                 tests, enable_edges, writes, reads);
      else if (tests == 1)
        $display("RAM %0d: A_BIST_EN high for %0d edges, %0d writes and %0d reads", ram, enable_edges, writes, reads);
      enable_edges = 0;
      writes = 0;
      reads = 0;
    end
    enable_previous = enable;
    access_previous = access;
  end

endmodule
