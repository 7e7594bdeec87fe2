// Derotation of all four symbols by their frequency phase plus the phase estimate.
module cpr_output_derotator
  import cpr_pkg::*;
(
  input  logic                       clk,
  input  logic                       test_enable,
  input  logic                       rst,
  // The valid bits of P0 to P12 and P18 are not used here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [18:0]                valid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0][PHASE_BITS-1:0] phase_p13,
  input  logic [5:0]                 estimate,        // quadrant in 5:4, index in 3:0
  input  logic [127:0]               read_data_p15,
  output logic [127:0]               out_data
);

  localparam int PRODUCT_BITS = 16;    // 8-bit coordinate times 9-bit coefficient, at most 32640 in magnitude
  localparam int SUM_BITS = 17;

  // The angle table is indexed by the estimate register as it stands, so no
  // multiply by TEST_PHASES is needed. Entries with an index of TEST_PHASES or
  // more are never addressed.
  function automatic logic [63:0][PHASE_BITS-1:0] angle_by_estimate();
    logic [63:0][PHASE_BITS-1:0] table_entries;
    table_entries = '0;
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      for (int index = 0; index < TEST_PHASES; index++) begin
        table_entries[16 * quadrant + index] = cpr_tables_pkg::angle(quadrant * TEST_PHASES + index);
      end
    end
    return table_entries;
  endfunction

  localparam logic [63:0][PHASE_BITS-1:0] ANGLE_BY_ESTIMATE = angle_by_estimate();

  function automatic logic [PRODUCT_BITS-1:0] multiply(input logic signed [7:0] coordinate, input logic signed [COEFF_BITS-1:0] coefficient);
    logic signed [PRODUCT_BITS-1:0] product;
    product = coordinate * coefficient;
    return product;
  endfunction

  function automatic logic [7:0] round_saturate(input logic signed [SUM_BITS-1:0] sum);
    logic signed [SUM_BITS-1:0] rounded;
    rounded = (sum + SUM_BITS'(128)) >>> 8;
    if (rounded > 127) begin
      return 8'h7f;
    end else if (rounded < -128) begin
      return 8'h80;
    end
    return rounded[7:0];
  endfunction

  logic [18:14]                           stage_clk;
  logic [PHASE_BITS-1:0]                  angle;
  logic [3:0][PHASE_BITS-1:0]             theta_p14;
  logic [3:0][COEFF_BITS-1:0]             cosine_lookup;
  logic [3:0][COEFF_BITS-1:0]             sine_lookup;
  logic [3:0][COEFF_BITS-1:0]             cosine_p15;
  logic [3:0][COEFF_BITS-1:0]             sine_p15;
  logic [3:0][COEFF_BITS-1:0]             cosine_p16;
  logic [3:0][COEFF_BITS-1:0]             sine_p16;
  logic [3:0][3:0][7:0]                   symbol_p16;     // [symbol][coordinate]
  logic signed [PRODUCT_BITS-1:0]         product_p17 [4][2][4];    // [symbol][polarization][term]
  logic [3:0][3:0][7:0]                   rotated;

  // STAGE GATES
  for (genvar stage = 14; stage <= 18; stage++) begin : g_gate
    cpr_clock_gate u_gate (
      .clk        (clk),
      .enable     (valid[stage-1] | rst),
      .test_enable(test_enable),
      .gated_clk  (stage_clk[stage])
    );
  end

  // P14 TOTAL PHASE
  assign angle = ANGLE_BY_ESTIMATE[estimate];

  always_ff @(posedge stage_clk[14]) begin
    for (int symbol = 0; symbol < 4; symbol++) begin
      theta_p14[symbol] <= phase_p13[symbol] + angle;
    end
  end

  // P15 SINE AND COSINE
  for (genvar symbol = 0; symbol < 4; symbol++) begin : g_sincos
    logic [9:0] table_index;

    assign table_index = theta_p14[symbol][15:6] + 10'(theta_p14[symbol][5]);

    cpr_sincos u_sincos (
      .index (table_index),
      .cosine(cosine_lookup[symbol]),
      .sine  (sine_lookup[symbol])
    );
  end

  always_ff @(posedge stage_clk[15]) begin
    cosine_p15 <= cosine_lookup;
    sine_p15 <= sine_lookup;
  end

  // P16 OPERANDS
  // The memory read data is registered before the multipliers because the
  // macro's access time would otherwise share a cycle with them.
  always_ff @(posedge stage_clk[16]) begin
    symbol_p16 <= read_data_p15;
    cosine_p16 <= cosine_p15;
    sine_p16 <= sine_p15;
  end

  // P17 PRODUCTS
  always_ff @(posedge stage_clk[17]) begin
    for (int symbol = 0; symbol < 4; symbol++) begin
      for (int polarization = 0; polarization < 2; polarization++) begin
        product_p17[symbol][polarization][0] <= multiply(symbol_p16[symbol][2 * polarization], cosine_p16[symbol]);
        product_p17[symbol][polarization][1] <= multiply(symbol_p16[symbol][2 * polarization + 1], sine_p16[symbol]);
        product_p17[symbol][polarization][2] <= multiply(symbol_p16[symbol][2 * polarization + 1], cosine_p16[symbol]);
        product_p17[symbol][polarization][3] <= multiply(symbol_p16[symbol][2 * polarization], sine_p16[symbol]);
      end
    end
  end

  // P18 SUMS, ROUNDING AND SATURATION
  always_comb begin
    for (int symbol = 0; symbol < 4; symbol++) begin
      for (int polarization = 0; polarization < 2; polarization++) begin
        rotated[symbol][2 * polarization] = round_saturate(product_p17[symbol][polarization][0] + product_p17[symbol][polarization][1]);
        rotated[symbol][2 * polarization + 1] = round_saturate(product_p17[symbol][polarization][2] - product_p17[symbol][polarization][3]);
      end
    end
  end

  always_ff @(posedge stage_clk[18]) begin
    out_data <= rotated;
  end

endmodule
