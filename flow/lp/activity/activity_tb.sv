// Workload dump for synthesis
`timescale 1ns/1ps
module activity_tb;

  string file;
  string scope;

  lec_cluster_tb bench ();

  // Dump the ports of one level from time zero, so that synthesis can run the design from its reset
  initial begin
    if (!$value$plusargs("dump=%s", file)) $fatal(1, "activity: no +dump=FILE");
    if (!$value$plusargs("level=%s", scope)) $fatal(1, "activity: no +level=tile|cluster");
    $dumpfile(file);
    if (scope == "tile") $dumpvars(1, bench.dut.u_tile_0);
    else if (scope == "cluster") $dumpvars(1, bench.dut);
    else $fatal(1, "activity: unknown level %s", scope);
  end

endmodule
