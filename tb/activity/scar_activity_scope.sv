// Names of every signal under the top, dumped at time 0, after which the run ends.
`timescale 1ns/1ps
module scar_activity_scope;

  string path;

  initial begin
    if (!$value$plusargs("scope_dump=%s", path)) begin
      $fatal(1, "scar_activity_scope: no +scope_dump=FILE");
    end
    $dumpfile(path);
    $dumpvars(0, scar_tb.dut);
    #1ps;
    $finish;
  end

endmodule
