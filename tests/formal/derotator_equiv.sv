// Output derotator of release 1.3 beside release 1.2's, on the same inputs.
module derotator_equiv
  import cpr_pkg::*;
(
  input  logic                       clk,
  input  logic                       test_enable,
  input  logic                       rst,
  input  logic [18:0]                valid,
  input  logic [3:0][PHASE_BITS-1:0] phase_p13,
  input  logic [5:0]                 estimate,
  input  logic [127:0]               read_data_p15
);

  localparam int RESET_EDGES = 5;

  logic [127:0]  products_out;
  logic [127:0]  rounded_out;
  logic [2:0]    edges = '0;    // edges since the start, held at RESET_EDGES

  // DEROTATORS
  // Every register of both starts unknown. Valid, the scan test enable and the data inputs
  // are free on every step, so any pattern of stalls and both modes are covered.
  cpr_output_derotator_products u_products (
    .clk          (clk),
    .test_enable  (test_enable),
    .rst          (rst),
    .valid        (valid),
    .phase_p13    (phase_p13),
    .estimate     (estimate),
    .read_data_p15(read_data_p15),
    .out_data     (products_out)
  );

  cpr_output_derotator u_rounded (
    .clk          (clk),
    .test_enable  (test_enable),
    .rst          (rst),
    .valid        (valid),
    .phase_p13    (phase_p13),
    .estimate     (estimate),
    .read_data_p15(read_data_p15),
    .out_data     (rounded_out)
  );

  // RESET
  // The data path has no reset. The reset only opens the five stage gates, so after
  // RESET_EDGES edges every stage of both holds values computed from the same inputs.
  // A later reset or none changes nothing in either, and is left free.
  always_ff @(posedge clk) begin
    if (edges < RESET_EDGES) begin
      edges <= edges + 3'd1;
    end
  end

  // The checks are immediate, so they hold in every step of the solver and not only at
  // clock edges, which the induction needs while the clock or a stage gate is stopped.
  always_comb begin
    if (edges < RESET_EDGES) begin
      assume (rst);
    end
  end

  // STAGES P14 TO P16
  // The same registers in both, so they must match after the reset has filled them, with
  // stage 13 + n filled on reset edge n. The solver's clock latches of the stage gates
  // must match as well.
`ifdef CHECK_STAGES
  always_comb begin
    assert (edges <= RESET_EDGES);
    if (edges >= 1) begin
      assert (u_rounded.stage_clk == u_products.stage_clk);
      assert (u_rounded.theta_p14 == u_products.theta_p14);
    end
    if (edges >= 2) begin
      assert (u_rounded.cosine_p15 == u_products.cosine_p15);
      assert (u_rounded.sine_p15 == u_products.sine_p15);
    end
    if (edges >= 3) begin
      assert (u_rounded.symbol_p16 == u_products.symbol_p16);
      assert (u_rounded.cosine_p16 == u_products.cosine_p16);
      assert (u_rounded.sine_p16 == u_products.sine_p16);
    end
  end

  for (genvar stage = 14; stage <= 18; stage++) begin : g_latch
    always_comb begin
      if (edges >= 1) begin
        assert (u_rounded.g_gate[stage].u_gate.u_icg.enable_latch == u_products.g_gate[stage].u_gate.u_icg.enable_latch);
      end
    end
  end
`endif

  // OUTPUTS
  // At P17 one holds the products and the other the rounded sums, so the two are matched
  // by what P18 would load from them, the saturated coordinates.
`ifdef CHECK_OUTPUTS
  always_comb begin
    assert (edges <= RESET_EDGES);
    if (edges >= 4) begin
      assert (u_rounded.rotated == u_products.rotated);
    end
    if (edges == RESET_EDGES) begin
      assert (rounded_out == products_out);
    end
  end
`endif

endmodule
