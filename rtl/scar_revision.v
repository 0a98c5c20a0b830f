// Revision number from kit tie cells, so that a metal-only change can set any value.
module scar_revision #(
  parameter [7:0] VALUE = 8'd2
) (
  output wire [7:0] revision
);

  // One tie-high and one tie-low for each bit, both kept. The bit is wired to the cell that gives VALUE, and
  // the other stays unloaded beside it. The tie outputs are kept nets, so that synthesis folds no constant
  // into the read data and rewiring the two cells alone changes the bit.
  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : bits
      (* keep *) wire high;
      (* keep *) wire low;

      (* keep *) sg13g2_tiehi u_high (
        .L_HI (high)
      );

      (* keep *) sg13g2_tielo u_low (
        .L_LO (low)
      );

      assign revision[bit_index] = VALUE[bit_index] ? high : low;
    end
  endgenerate

endmodule
