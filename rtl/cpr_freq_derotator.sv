// Frequency phase, gain stage and frequency derotation of symbols 0 and 2.
module cpr_freq_derotator
  import cpr_pkg::*;
(
  input  logic                          clk,
  input  logic                          test_enable,
  input  logic                          rst,
  input  logic                          valid_p0,
  input  logic                          valid_p1,
  input  logic                          valid_p2,
  input  logic [PHASE_BITS-1:0]         freq_word,
  input  logic [7:0]                    gain,
  input  logic [31:0]                   symbol0,
  input  logic [31:0]                   symbol2,
  output logic [3:0][ROTATED_BITS-1:0]  rotated0,
  output logic [3:0][ROTATED_BITS-1:0]  rotated2,
  output logic [PHASE_BITS-1:0]         phase0_p1,
  output logic [PHASE_BITS-1:0]         freq_word_p1
);

  localparam int TABLE_BITS = 10;
  localparam int PRODUCT_BITS = 20;

  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;

  logic [PHASE_BITS-3:0]                  accumulator;   // phase of symbol 0 of the next valid cycle, bits 15:2
  logic [PHASE_BITS-1:0]                  phase0;
  logic [1:0][TABLE_BITS-1:0]             table_index;
  logic [1:0][3:0][7:0]                   symbol;
  logic [1:0][3:0][SCALED_BITS-1:0]       scaled;
  logic [1:0][COEFF_BITS-1:0]             cosine;
  logic [1:0][COEFF_BITS-1:0]             sine;
  logic [1:0][3:0][ROTATED_BITS-1:0]      rotated;

  logic [PHASE_BITS-3:0]                  phase0_high_p1;
  logic [1:0][TABLE_BITS-1:0]             table_index_p1;
  logic [1:0][3:0][SCALED_BITS-1:0]       scaled_p1;
  logic [1:0][COEFF_BITS-1:0]             cosine_p2;
  logic [1:0][COEFF_BITS-1:0]             sine_p2;
  logic [1:0][3:0][SCALED_BITS-1:0]       scaled_p2;
  logic [1:0][3:0][ROTATED_BITS-1:0]      rotated_p3;

  // STAGE GATES
  cpr_clock_gate u_gate_p1 (
    .clk        (clk),
    .enable     (valid_p0 | rst),
    .test_enable(test_enable),
    .gated_clk  (stage1_clk)
  );

  cpr_clock_gate u_gate_p2 (
    .clk        (clk),
    .enable     (valid_p1 | rst),
    .test_enable(test_enable),
    .gated_clk  (stage2_clk)
  );

  cpr_clock_gate u_gate_p3 (
    .clk        (clk),
    .enable     (valid_p2 | rst),
    .test_enable(test_enable),
    .gated_clk  (stage3_clk)
  );

  // PHASE ACCUMULATOR
  // The P1 gate opens only for a valid cycle or reset, so a gap leaves the phase unchanged.
  // The phase starts at zero and advances by four frequency words, so its two low bits
  // are always zero and are not stored.
  always_ff @(posedge stage1_clk) begin
    if (rst) begin
      accumulator <= '0;
    end else begin
      accumulator <= accumulator + freq_word[PHASE_BITS-3:0];
    end
  end

  assign phase0 = {accumulator, 2'b00};

  // TABLE INDICES
  assign table_index[0] = TABLE_BITS'((phase0 + PHASE_BITS'(32)) >> 6);
  assign table_index[1] = TABLE_BITS'((phase0 + {freq_word[PHASE_BITS-2:0], 1'b0} + PHASE_BITS'(32)) >> 6);

  // GAIN STAGE
  assign symbol[0] = symbol0;
  assign symbol[1] = symbol2;

  for (genvar s = 0; s < 2; s++) begin : g_gain_symbol
    for (genvar i = 0; i < 4; i++) begin : g_gain_coordinate
      logic signed [16:0] coordinate;

      assign coordinate = 17'($signed(symbol[s][i]));
      assign scaled[s][i] = SCALED_BITS'((coordinate * $signed({9'd0, gain}) + 17'sd32) >>> 6);
    end
  end

  // P1 REGISTER
  always_ff @(posedge stage1_clk) begin
    phase0_high_p1 <= accumulator;
    freq_word_p1 <= freq_word;
    table_index_p1 <= table_index;
    scaled_p1 <= scaled;
  end

  // SINE AND COSINE
  for (genvar s = 0; s < 2; s++) begin : g_table
    cpr_sincos u_sincos (
      .index (table_index_p1[s]),
      .cosine(cosine[s]),
      .sine  (sine[s])
    );
  end

  // P2 REGISTER
  always_ff @(posedge stage2_clk) begin
    cosine_p2 <= cosine;
    sine_p2 <= sine;
    scaled_p2 <= scaled_p1;
  end

  // FREQUENCY DEROTATION
  for (genvar s = 0; s < 2; s++) begin : g_rotate_symbol
    for (genvar p = 0; p < 2; p++) begin : g_rotate_polarization
      logic signed [PRODUCT_BITS-1:0] in_phase;
      logic signed [PRODUCT_BITS-1:0] quadrature;
      logic signed [PRODUCT_BITS-1:0] rotation_cos;
      logic signed [PRODUCT_BITS-1:0] rotation_sin;

      assign in_phase = PRODUCT_BITS'($signed(scaled_p2[s][2 * p]));
      assign quadrature = PRODUCT_BITS'($signed(scaled_p2[s][2 * p + 1]));
      assign rotation_cos = PRODUCT_BITS'($signed(cosine_p2[s]));
      assign rotation_sin = PRODUCT_BITS'($signed(sine_p2[s]));
      assign rotated[s][2 * p] = ROTATED_BITS'((in_phase * rotation_cos + quadrature * rotation_sin + PRODUCT_BITS'(128)) >>> 8);
      assign rotated[s][2 * p + 1] = ROTATED_BITS'((quadrature * rotation_cos - in_phase * rotation_sin + PRODUCT_BITS'(128)) >>> 8);
    end
  end

  // P3 REGISTER
  always_ff @(posedge stage3_clk) begin
    rotated_p3 <= rotated;
  end

  assign phase0_p1 = {phase0_high_p1, 2'b00};
  assign rotated0 = rotated_p3[0];
  assign rotated2 = rotated_p3[1];

endmodule
