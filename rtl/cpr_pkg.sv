// Design-wide sizes of the carrier recovery pipeline.
package cpr_pkg;

  // TEST PHASES
  localparam int TEST_PHASES = 6;                      // 6 to 12 allowed; 6 comes nearest 26,000 placed cells
  localparam int HALF_PHASES = TEST_PHASES / 2;
  localparam int ESTIMATE_STEPS = 4 * TEST_PHASES;     // estimate grid over a full turn
  localparam int INDEX_BITS = 4;
  localparam int ESTIMATE_BITS = $clog2(ESTIMATE_STEPS);

  // WIDTHS
  localparam int SCALED_BITS = 10;                     // symbol after the gain stage
  localparam int ROTATED_BITS = 11;                    // after frequency derotation
  localparam int LATTICE_BITS = 7;                     // test-phase coordinate modulo two lattice units
  localparam int SCORE_BITS = 9;                       // D4 score, 0 to 256
  localparam int PAIR_BITS = 10;
  localparam int WINDOW_BITS = 13;
  localparam int WINDOW_PAIRS = 8;
  localparam int COEFF_BITS = 9;                       // sine and cosine table entries
  localparam int PHASE_BITS = 16;

endpackage
