// Phase estimate unwrap over a full turn and the phasor report of its step.
module cpr_unwrap
  import cpr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic [INDEX_BITS-1:0]   min_index,
  input  logic                    min_valid,
  output logic [5:0]              estimate,       // quadrant in 5:4, index in 3:0
  output logic                    phasor_valid,
  output logic [7:0]              phasor_re,
  output logic [7:0]              phasor_im
);

  logic [1:0]                 quadrant;
  logic [INDEX_BITS-1:0]      index;
  logic signed [INDEX_BITS:0] step;
  logic                       estimate_valid;   // valid of the cycle in P9
  logic                       report_valid;     // valid of the cycle in P10

  logic signed [INDEX_BITS:0] difference;
  logic signed [INDEX_BITS:0] next_step;
  logic [1:0]                 next_quadrant;
  logic                       both_valid;

  // SHORTER WAY ROUND A QUARTER TURN
  // The new index always equals the minimum, so only the quadrant depends on the
  // old estimate, and a difference of exactly half a quarter turn steps down.
  assign difference = $signed({1'b0, min_index}) - $signed({1'b0, index});

  always_comb begin
    if (difference >= (INDEX_BITS + 1)'(TEST_PHASES - HALF_PHASES)) begin
      next_step = difference - (INDEX_BITS + 1)'(TEST_PHASES);
      next_quadrant = quadrant - 2'd1;
    end else if (difference < -(INDEX_BITS + 1)'(HALF_PHASES)) begin
      next_step = difference + (INDEX_BITS + 1)'(TEST_PHASES);
      next_quadrant = quadrant + 2'd1;
    end else begin
      next_step = difference;
      next_quadrant = quadrant;
    end
  end

  // P9 ESTIMATE
  always_ff @(posedge clk) begin
    if (rst) begin
      quadrant <= '0;
      index <= '0;
      step <= '0;
      estimate_valid <= 1'b0;
    end else begin
      if (min_valid) begin
        quadrant <= next_quadrant;
        index <= min_index;
        step <= next_step;
      end
      estimate_valid <= min_valid;
    end
  end

  assign estimate = {quadrant, index};

  // P10 PHASOR REPORT
  assign both_valid = estimate_valid & report_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      report_valid <= 1'b0;
      phasor_valid <= 1'b0;
      phasor_re <= '0;
      phasor_im <= '0;
    end else begin
      report_valid <= estimate_valid;
      phasor_valid <= both_valid;
      phasor_re <= both_valid ? cpr_tables_pkg::ph_re(int'(step)) : '0;
      phasor_im <= both_valid ? cpr_tables_pkg::ph_im(int'(step)) : '0;
    end
  end

endmodule
