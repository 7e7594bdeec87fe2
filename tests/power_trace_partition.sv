// Runs the top-level testbench and dumps the activity of the first partition for power.
module power_trace;

  marfa_cpr_tb bench ();

  initial begin
    string path;
    if (!$value$plusargs("vcd=%s", path)) path = "partition.vcd";
    $dumpfile(path);
    $dumpvars(0, bench.dut.u_sc0);
  end

endmodule
