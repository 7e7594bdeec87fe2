// Ring history window beside the shift register window, on the same inputs.
module ring_equiv
  import cpr_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    valid_p6,
  input  logic                                    valid_p10,
  input  logic [TEST_PHASES-1:0][SCORE_BITS-1:0]  score0,
  input  logic [TEST_PHASES-1:0][SCORE_BITS-1:0]  score2
);

  localparam int RESET_EDGES = 8;
  localparam int POINTER_BITS = $clog2(WINDOW_PAIRS);

  logic [INDEX_BITS-1:0]  shift_index;
  logic                   shift_valid;
  logic [INDEX_BITS-1:0]  ring_index;
  logic                   ring_valid;
  logic [3:0]             edges = '0;          // edges since the start, held at RESET_EDGES
  logic [3:0]             reset_edges = '0;    // edges of the reset now running, held at RESET_EDGES

  // WINDOWS
  // Every register of both starts unknown. The scan test enable is held low, as in the
  // functional mode.
  cpr_window_min_shift u_shift (
    .clk      (clk),
    .rst      (rst),
    .valid_p6 (valid_p6),
    .valid_p10(valid_p10),
    .score0   (score0),
    .score2   (score2),
    .min_index(shift_index),
    .min_valid(shift_valid)
  );

  cpr_window_min u_ring (
    .clk        (clk),
    .test_enable(1'b0),
    .rst        (rst),
    .valid_p6   (valid_p6),
    .valid_p10  (valid_p10),
    .score0     (score0),
    .score2     (score2),
    .min_index  (ring_index),
    .min_valid  (ring_valid)
  );

  // RESET
  // Both windows start in reset. A later reset also lasts RESET_EDGES edges or more, as the
  // minimum length of the core reset holds the partition's reset for at least 10. A shorter
  // one leaves old pairs in the shift register, whereas one edge clears the ring.
  always_ff @(posedge clk) begin
    if (edges < RESET_EDGES) begin
      edges <= edges + 4'd1;
    end
    if (!rst) begin
      reset_edges <= '0;
    end else if (reset_edges < RESET_EDGES) begin
      reset_edges <= reset_edges + 4'd1;
    end
  end

  // The checks are immediate, so they hold in every step of the solver and not only at
  // clock edges, which the induction needs while the clock is stopped.
  always_comb begin
    if (edges < RESET_EDGES || (reset_edges != 0 && reset_edges < RESET_EDGES)) begin
      assume (rst);
    end
  end

  // OUTPUTS AND WINDOW SUMS
  always_comb begin
    if (edges == RESET_EDGES) begin
      assert (ring_index == shift_index);
      assert (ring_valid == shift_valid);
      for (int k = 0; k < TEST_PHASES; k++) begin
        assert (u_ring.window_sum[k] == u_shift.window_sum[k]);
      end
    end
  end

  // STATE MAPPING
  // Shift register entry j is the ring entry j + 1 behind the pointer. In a reset that has
  // not yet run its length, the ring is already empty and only the entries shifted in since
  // are zero in the shift register. These make the proof inductive in a few steps.
  always_comb begin
    assert (edges <= RESET_EDGES);
    assert (reset_edges <= RESET_EDGES);
    if (edges < RESET_EDGES) begin
      assert (reset_edges == edges);
    end

    if (reset_edges != 0) begin
      assert (u_ring.pointer == '0);
      for (int j = 0; j < WINDOW_PAIRS; j++) begin
        assert (u_ring.history[j] == '0);
        for (int k = 0; k < TEST_PHASES; k++) begin
          if (j < reset_edges) begin
            assert (u_shift.history[k][j] == '0);
          end
        end
      end
    end

    if (edges == RESET_EDGES) begin
      assert (u_ring.previous_score2 == u_shift.previous_score2);
      assert (u_ring.window_valid == u_shift.window_valid);
      if (reset_edges == 0 || reset_edges == RESET_EDGES) begin
        for (int j = 0; j < WINDOW_PAIRS; j++) begin
          for (int k = 0; k < TEST_PHASES; k++) begin
            assert (u_ring.history[POINTER_BITS'(u_ring.pointer - POINTER_BITS'(j + 1))][k] == u_shift.history[k][j]);
          end
        end
      end
    end
  end

endmodule
