// Runs the top-level testbench and dumps the activity of the whole subsystem for power.
module power_trace;

  marfa_cpr_tb bench ();

  initial begin
    string path;
    if (!$value$plusargs("vcd=%s", path)) path = "activity.vcd";
    $dumpfile(path);
    $dumpvars(0, bench.dut);
  end

endmodule
