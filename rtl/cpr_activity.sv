// Partition reset register, valid pipeline and root clock gate.
module cpr_activity (
  input  logic        core_clk,
  input  logic        core_srst_n,
  input  logic        sym_in_valid,
  input  logic        scan_en,
  output logic        rst,
  output logic        valid_p0,
  output logic        root_clk,
  output logic [18:0] valid
);

  logic [18:1] valid_stage;    // valid of the cycle held in P1 to P18
  logic        root_enable;

  // FREE BRANCH
  always_ff @(posedge core_clk) begin
    rst <= !core_srst_n;
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      valid_p0 <= 1'b0;
    end else begin
      valid_p0 <= sym_in_valid & core_srst_n;
    end
  end

  // ROOT GATE
  // The enable is taken from registers only, so no port delay reaches the clock gate.
  assign root_enable = rst | valid_p0 | (|valid_stage);

  cpr_clock_gate u_root_gate (
    .clk        (core_clk),
    .enable     (root_enable),
    .test_enable(scan_en),
    .gated_clk  (root_clk)
  );

  // VALID PIPELINE
  always_ff @(posedge root_clk) begin
    if (rst) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[17:1], valid_p0};
    end
  end

  assign valid = {valid_stage, valid_p0};

endmodule
