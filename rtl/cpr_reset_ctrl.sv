// Core reset synchronizer and the pipeline that delivers it to the partitions and the top.
module cpr_reset_ctrl (
  input  logic core_clk,
  input  logic core_rst_n,
  output logic core_srst_n,    // to every partition
  output logic core_reset      // the top's own reset, level with the partitions' internal one
);

  logic synced_rst_n;
  logic pipe_rst_n;

  // SYNCHRONIZER
  cpr_reset_sync u_reset_sync (
    .clk        (core_clk),
    .async_rst_n(core_rst_n),
    .sync_rst_n (synced_rst_n)
  );

  // PIPELINE
  always_ff @(posedge core_clk) begin
    pipe_rst_n <= synced_rst_n;
    core_srst_n <= pipe_rst_n;
  end

  // Each partition registers core_srst_n once more, so the top takes its reset from a register at the same depth.
  always_ff @(posedge core_clk) begin
    core_reset <= !core_srst_n;
  end

endmodule
