// Value dump of the top's stress workload over a window of the run, for the drop analysis.
`timescale 1ns/1ps
module activity_top_tb;

  gtl_top_tb bench ();

  // Only the nets of the top and of each tile are dumped, not the insides of
  // the cell models, which would take gigabytes.
  real   from_ns;
  real   length_ns;
  string dump;

  initial begin
    if (!$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("length_ns=%f", length_ns)
        || !$value$plusargs("dump=%s", dump)) begin
      $fatal(1, "needs +from_ns, +length_ns and +dump");
    end
    $dumpfile(dump);
    #(from_ns);
    $dumpvars(1, bench.dut);
    $dumpvars(1, bench.dut.u_tile_0);
    $dumpvars(1, bench.dut.u_tile_1);
    $dumpvars(1, bench.dut.u_tile_2);
    $dumpvars(1, bench.dut.u_tile_3);
    $dumpvars(1, bench.dut.u_tile_4);
    $dumpvars(1, bench.dut.u_tile_5);
    $dumpvars(1, bench.dut.u_tile_6);
    $dumpvars(1, bench.dut.u_tile_7);
    #(length_ns);
    $dumpoff;
  end

endmodule
