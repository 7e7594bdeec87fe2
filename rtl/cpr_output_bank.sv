// Output register of one subcarrier.
module cpr_output_bank (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         partition_valid,
  input  logic [127:0] partition_data,
  output logic         sym_out_valid,
  output logic [127:0] sym_out_data
);

  logic data_clk;

  // VALID
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      sym_out_valid <= 1'b0;
    end else begin
      sym_out_valid <= partition_valid;
    end
  end

  // DATA
  cpr_clock_gate u_data_gate (
    .clk        (core_clk),
    .enable     (partition_valid || core_reset),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    sym_out_data <= partition_data;
  end

endmodule
