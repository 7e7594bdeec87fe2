// Runs the top-level testbench and dumps the activity of partition u_sc0 for power.
module power_trace;

  marfa_cpr_tb bench ();

  initial begin
    string path;
    if (!$value$plusargs("vcd=%s", path)) path = "activity.vcd";
    $dumpfile(path);
    $dumpvars(0, bench.dut.u_sc0);
  end

endmodule
