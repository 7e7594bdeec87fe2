// Test-phase rotations of symbols 0 and 2 and their D4 scores.
module cpr_test_phase_array
  import cpr_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    test_enable,
  input  logic                                    rst,
  input  logic                                    valid_p3,
  input  logic                                    valid_p4,
  input  logic                                    valid_p5,
  input  logic [3:0][ROTATED_BITS-1:0]            rotated0,
  input  logic [3:0][ROTATED_BITS-1:0]            rotated2,
  output logic [TEST_PHASES-1:0][SCORE_BITS-1:0]  score0,
  output logic [TEST_PHASES-1:0][SCORE_BITS-1:0]  score2
);

  localparam int SUM_BITS = LATTICE_BITS + 8;     // rotation sum kept modulo 2^15

  logic stage4_clk;
  logic stage5_clk;
  logic stage6_clk;

  logic [1:0][3:0][ROTATED_BITS-1:0]                    rotated;
  logic [1:0][TEST_PHASES-1:0][3:0][LATTICE_BITS-1:0]   lattice;
  logic [1:0][TEST_PHASES-1:0][3:0][LATTICE_BITS-1:0]   lattice_p4;
  logic [1:0][TEST_PHASES-1:0][SCORE_BITS-1:0]          score;

  // STAGE GATES
  cpr_clock_gate u_gate_p4 (
    .clk        (clk),
    .enable     (valid_p3 | rst),
    .test_enable(test_enable),
    .gated_clk  (stage4_clk)
  );

  cpr_clock_gate u_gate_p5 (
    .clk        (clk),
    .enable     (valid_p4 | rst),
    .test_enable(test_enable),
    .gated_clk  (stage5_clk)
  );

  cpr_clock_gate u_gate_p6 (
    .clk        (clk),
    .enable     (valid_p5 | rst),
    .test_enable(test_enable),
    .gated_clk  (stage6_clk)
  );

  assign rotated[0] = rotated0;
  assign rotated[1] = rotated2;

  // CONSTANT ROTATIONS
  // Only bits 14:8 of each rotation sum are kept, so the products are taken modulo 2^15
  // and the adders stop at bit 14.
  for (genvar s = 0; s < 2; s++) begin : g_symbol
    for (genvar k = 0; k < TEST_PHASES; k++) begin : g_phase
      localparam logic signed [SUM_BITS-1:0] TEST_COS = SUM_BITS'(cpr_tables_pkg::tc(k));
      localparam logic signed [SUM_BITS-1:0] TEST_SIN = SUM_BITS'(cpr_tables_pkg::ts(k));

      for (genvar p = 0; p < 2; p++) begin : g_polarization
        logic signed [SUM_BITS-1:0] in_phase;
        logic signed [SUM_BITS-1:0] quadrature;

        assign in_phase = SUM_BITS'($signed(rotated[s][2 * p]));
        assign quadrature = SUM_BITS'($signed(rotated[s][2 * p + 1]));
        assign lattice[s][k][2 * p] = LATTICE_BITS'((in_phase * TEST_COS + quadrature * TEST_SIN + SUM_BITS'(128)) >>> 8);
        assign lattice[s][k][2 * p + 1] = LATTICE_BITS'((quadrature * TEST_COS - in_phase * TEST_SIN + SUM_BITS'(128)) >>> 8);
      end
    end
  end

  // P4 REGISTER
  always_ff @(posedge stage4_clk) begin
    lattice_p4 <= lattice;
  end

  // D4 SCORES
  for (genvar s = 0; s < 2; s++) begin : g_score_symbol
    for (genvar k = 0; k < TEST_PHASES; k++) begin : g_score_phase
      cpr_d4_score u_d4_score (
        .stage5_clk(stage5_clk),
        .stage6_clk(stage6_clk),
        .lattice   (lattice_p4[s][k]),
        .score     (score[s][k])
      );
    end
  end

  assign score0 = score[0];
  assign score2 = score[1];

endmodule
