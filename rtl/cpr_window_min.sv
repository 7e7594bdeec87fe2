// Window sums of the pair scores over 32 symbols and their minimum over the test phases.
module cpr_window_min
  import cpr_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    valid_p6,
  input  logic                                    valid_p10,
  input  logic [TEST_PHASES-1:0][SCORE_BITS-1:0]  score0,
  input  logic [TEST_PHASES-1:0][SCORE_BITS-1:0]  score2,
  output logic [INDEX_BITS-1:0]                   min_index,
  output logic                                    min_valid
);

  logic [TEST_PHASES-1:0][SCORE_BITS-1:0]                   previous_score2;
  logic [TEST_PHASES-1:0][PAIR_BITS-1:0]                    pair;
  logic [TEST_PHASES-1:0][WINDOW_PAIRS-1:0][PAIR_BITS-1:0]  history;
  logic [TEST_PHASES-1:0][WINDOW_BITS-1:0]                  window_sum;
  logic                                                     window_valid;   // valid of the cycle in P11

  logic [TEST_PHASES-1:0][TEST_PHASES-1:0]                  not_above;
  logic [TEST_PHASES-1:0]                                   is_minimum;
  logic [INDEX_BITS-1:0]                                    minimum_index;

  // PAIR SCORES
  // An invalid cycle in P6 enters the window as a zero score.
  for (genvar k = 0; k < TEST_PHASES; k++) begin : g_pair
    assign pair[k] = PAIR_BITS'(previous_score2[k]) + (valid_p6 ? PAIR_BITS'(score0[k]) : PAIR_BITS'(0));
  end

  // P7 WINDOW
  always_ff @(posedge clk) begin
    if (rst) begin
      previous_score2 <= '0;
      window_sum <= '0;
      window_valid <= 1'b0;
    end else begin
      for (int k = 0; k < TEST_PHASES; k++) begin
        previous_score2[k] <= valid_p6 ? score2[k] : '0;
        window_sum[k] <= window_sum[k] + WINDOW_BITS'(pair[k]) - WINDOW_BITS'(history[k][WINDOW_PAIRS-1]);
      end
      window_valid <= valid_p10;
    end
  end

  // PAIR HISTORY
  // The history is cleared by shifting in zeros rather than by a reset term on every flop.
  // A core reset lasts more than eight cycles and keeps the root gate open, so the history
  // is empty when the reset ends.
  always_ff @(posedge clk) begin
    for (int k = 0; k < TEST_PHASES; k++) begin
      history[k] <= {history[k][WINDOW_PAIRS-2:0], rst ? PAIR_BITS'(0) : pair[k]};
    end
  end

  // MINIMUM
  // Every pair of sums is compared in parallel, with ties going to the lower index,
  // to keep the stage at one comparator and an AND tree for any TEST_PHASES.
  always_comb begin
    for (int k = 0; k < TEST_PHASES; k++) begin
      for (int j = 0; j < TEST_PHASES; j++) begin
        if (j > k) begin
          not_above[k][j] = window_sum[k] <= window_sum[j];
        end else if (j < k) begin
          not_above[k][j] = !(window_sum[j] <= window_sum[k]);
        end else begin
          not_above[k][j] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    minimum_index = '0;
    for (int k = 0; k < TEST_PHASES; k++) begin
      is_minimum[k] = &not_above[k];
      if (is_minimum[k]) begin
        minimum_index = minimum_index | INDEX_BITS'(k);
      end
    end
  end

  // P8 REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      min_index <= '0;
      min_valid <= 1'b0;
    end else begin
      min_index <= minimum_index;
      min_valid <= window_valid;
    end
  end

endmodule
