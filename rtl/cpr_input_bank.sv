// Input register of one subcarrier with its acceptance condition.
module cpr_input_bank (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         ready,
  input  logic         run,
  input  logic         subcarrier_enable,
  input  logic         sym_in_valid,
  input  logic [127:0] sym_in_data,
  output logic         bank_valid,
  output logic [127:0] bank_data
);

  logic accept;
  logic data_clk;

  assign accept = sym_in_valid && ready && run && subcarrier_enable && !core_reset;

  // VALID
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      bank_valid <= 1'b0;
    end else begin
      bank_valid <= accept;
    end
  end

  // DATA
  cpr_clock_gate u_data_gate (
    .clk        (core_clk),
    .enable     (accept || core_reset),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    bank_data <= sym_in_data;
  end

endmodule
